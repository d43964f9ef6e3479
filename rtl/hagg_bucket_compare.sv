module hagg_bucket_compare #(
  parameter int WAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  take,
  input  logic                  bypass,
  input  logic [63:0]           head_key,
  input  logic [31:0]           head_value,
  input  logic [7:0]            head_set,
  input  logic [WAYS-1:0][63:0] read_key,
  input  logic [WAYS-1:0][63:0] read_accumulator,
  input  logic [8*WAYS-1:0]     read_valid_word,
  input  logic                  write_enable,
  input  logic [7:0]            write_set,
  input  logic [WAYS-1:0]       write_way,
  input  logic [63:0]           write_key,
  input  logic [8*WAYS-1:0]     write_valid_word,
  output logic                  compare_valid,
  output logic                  compare_bypass,
  output logic                  accumulate_valid,
  output logic                  accumulate_bypass,
  output logic [63:0]           accumulate_key,
  output logic [31:0]           accumulate_value,
  output logic [7:0]            accumulate_set,
  output logic [WAYS-1:0]       accumulate_hit_read,
  output logic                  accumulate_hit_forward,
  output logic [WAYS-1:0][63:0] accumulate_accumulator,
  output logic [8*WAYS-1:0]     accumulate_valid_word
);

  logic [63:0]         compare_key;
  logic [31:0]         compare_value;
  logic [7:0]          compare_set;
  logic                compare_table;
  logic                forward;
  logic                forward_key_match;
  logic [8*WAYS-1:0]   valid_word;
  logic [WAYS-1:0]     way_valid;
  logic [WAYS-1:0]     key_match;
  logic [WAYS-1:0]     hit_read;
  logic                hit_forward;
  logic                tuple_clk;
  logic                data_clk;
  logic                table_clk;

  // compare stage
  hagg_clock_gate u_tuple_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (tuple_clk)
  );

  always_ff @(posedge tuple_clk) begin
    compare_key   <= head_key;
    compare_value <= head_value;
    compare_set   <= head_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid  <= 1'b0;
      compare_bypass <= 1'b0;
    end else begin
      compare_valid  <= take;
      compare_bypass <= bypass;
    end
  end

  assign compare_table = compare_valid && !compare_bypass;

  // The tuple read two cycles earlier writes its set in this cycle, after this read. Its write
  // register replaces the stale way and the stale valid word, and is compared in parallel so
  // that the macro outputs see only the key compare.
  assign forward           = write_enable && write_set == compare_set;
  assign forward_key_match = write_key == compare_key;
  assign valid_word        = forward ? write_valid_word : read_valid_word;

  for (genvar way = 0; way < WAYS; way++) begin : g_match
    assign key_match[way] = read_key[way] == compare_key;
    assign way_valid[way] = valid_word[8*way+7];
  end

  assign hit_read    = key_match & way_valid & ~({WAYS{forward}} & write_way) & {WAYS{compare_table}};
  assign hit_forward = compare_table && forward && forward_key_match;

  // accumulate stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_valid       <= 1'b0;
      accumulate_bypass      <= 1'b0;
      accumulate_hit_read    <= '0;
      accumulate_hit_forward <= 1'b0;
    end else begin
      accumulate_valid       <= compare_valid;
      accumulate_bypass      <= compare_bypass;
      accumulate_hit_read    <= hit_read;
      accumulate_hit_forward <= hit_forward;
    end
  end

  hagg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    accumulate_key   <= compare_key;
    accumulate_value <= compare_value;
    accumulate_set   <= compare_set;
  end

  hagg_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (compare_table),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    accumulate_accumulator <= read_accumulator;
    accumulate_valid_word  <= valid_word;
  end

  hit_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({hit_read, hit_forward}));

endmodule
