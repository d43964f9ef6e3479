module hagg_bucket_table #(
  parameter int WAYS = 4
) (
  input  logic                  clk,
  input  logic                  phase,
  input  logic                  table_read,
  input  logic [7:0]            head_set,
  input  logic                  sweep_read,
  input  logic                  clear_write,
  input  logic [7:0]            sweep_set,
  input  logic                  write_enable,
  input  logic [7:0]            write_set,
  input  logic [WAYS-1:0]       write_way,
  input  logic                  write_allocate,
  input  logic [63:0]           write_key,
  input  logic [63:0]           write_accumulator,
  input  logic [31:0]           write_valid_word,
  output logic [WAYS-1:0][63:0] read_key,
  output logic [WAYS-1:0][63:0] read_accumulator,
  output logic [8*WAYS-1:0]     read_valid_word
);

  logic       read;
  logic       sequenced;
  logic [7:0] address;

  // upper byte is spare with three ways
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] valid_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read      = table_read || sweep_read;
  assign sequenced = sweep_read || clear_write;

  // write-back owns the odd cycles, so the phase picks its address ahead of the write flag
  always_comb begin
    if (sequenced) begin
      address = sweep_set;
    end else if (phase) begin
      address = write_set;
    end else begin
      address = head_set;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    hagg_sram_256x64 u_key (
      .clk   (clk),
      .ce    (read || (write_enable && write_allocate && write_way[way])),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_key),
      .rdata (read_key[way])
    );

    hagg_sram_256x64 u_accumulator (
      .clk   (clk),
      .ce    (read || (write_enable && write_way[way])),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_accumulator),
      .rdata (read_accumulator[way])
    );
  end

  hagg_sram_256x32 u_valid (
    .clk   (clk),
    .ce    (read || write_enable || clear_write),
    .we    (write_enable || clear_write),
    .addr  (address),
    .wdata (write_valid_word & {32{!clear_write}}),
    .rdata (valid_rdata)
  );

  assign read_valid_word = valid_rdata[8*WAYS-1:0];

endmodule
