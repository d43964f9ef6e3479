module hagg_bucket_sweep_bus #(
  parameter int WAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sweep_read,
  input  logic [WAYS-1:0][63:0] read_key,
  input  logic [WAYS-1:0][63:0] read_accumulator,
  input  logic [WAYS-1:0]       read_valid,
  output logic                  sw_valid,
  output logic [WAYS-1:0]       sw_mask,
  output logic [128*WAYS-1:0]   sw_data
);

  logic            capture;
  logic [WAYS-1:0] keep;
  logic            bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture  <= 1'b0;
      sw_valid <= 1'b0;
    end else begin
      capture  <= sweep_read;
      sw_valid <= capture;
    end
  end

  // The bus loads a set, or zeros in the cycle after one and in reset, so that it reads zero
  // whenever no set is shown. Empty ways are zeroed too.
  assign keep = read_valid & {WAYS{capture && rst_n}};

  hagg_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (capture || sw_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    sw_mask <= keep;
    for (int way = 0; way < WAYS; way++) begin
      sw_data[128*way +: 128] <= {read_accumulator[way], read_key[way]} & {128{keep[way]}};
    end
  end

endmodule
