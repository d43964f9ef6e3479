module hagg_bucket_accumulate #(
  parameter int WAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  accumulate_valid,
  input  logic                  accumulate_bypass,
  input  logic [63:0]           accumulate_key,
  input  logic [31:0]           accumulate_value,
  input  logic [7:0]            accumulate_set,
  input  logic [WAYS-1:0]       accumulate_hit_read,
  input  logic                  accumulate_hit_forward,
  input  logic [WAYS-1:0][63:0] accumulate_accumulator,
  input  logic [8*WAYS-1:0]     accumulate_valid_word,
  output logic                  write_enable,
  output logic [7:0]            write_set,
  output logic [WAYS-1:0]       write_way,
  output logic                  write_allocate,
  output logic [63:0]           write_key,
  output logic [63:0]           write_accumulator,
  output logic [8*WAYS-1:0]     write_valid_word,
  output logic                  partial,
  output logic                  partial_load,
  output logic [127:0]          partial_entry,
  output logic                  hit,
  output logic                  allocate,
  output logic                  heat_up
);

  logic                table_tuple;
  logic [WAYS-1:0]     hit_way;
  logic [63:0]         stored;
  logic [19:0]         stored_count;
  logic [43:0]         stored_sum;
  logic [43:0]         value_sum;
  logic [43:0]         new_sum;
  logic                sum_overflow;
  logic                count_overflow;
  logic                near_overflow;
  logic                overflow;
  logic [WAYS-1:0]     way_free;
  logic [WAYS-1:0]     free_way;
  logic                set_full;
  logic [WAYS-1:0]     target_way;
  logic [WAYS-1:0]     age_saturated;
  logic [8*WAYS-1:0]   next_valid_word;
  logic                write;
  logic                write_clk;

  assign table_tuple = accumulate_valid && !accumulate_bypass;

  // way select
  assign hit_way = accumulate_hit_read | ({WAYS{accumulate_hit_forward}} & write_way);
  assign hit     = (|accumulate_hit_read) || accumulate_hit_forward;

  always_comb begin
    stored = write_accumulator & {64{accumulate_hit_forward}};
    for (int way = 0; way < WAYS; way++) begin
      stored = stored | (accumulate_accumulator[way] & {64{accumulate_hit_read[way]}});
    end
  end

  assign {stored_count, stored_sum} = stored;

  // add and overflow test
  assign value_sum      = {{12{accumulate_value[31]}}, accumulate_value};
  assign new_sum        = stored_sum + value_sum;
  assign sum_overflow   = stored_sum[43] == value_sum[43] && new_sum[43] != stored_sum[43];
  assign count_overflow = &stored_count;
  assign overflow       = sum_overflow || count_overflow;

  // A 32-bit value can carry the sum out of range only where sum bits 43 to 31 are not all
  // equal. This early test gates the partial queue write, ahead of the carry.
  assign near_overflow = count_overflow || !(&stored_sum[43:31] || !(|stored_sum[43:31]));

  // free way and ages
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [6:0] age;

    assign age                = accumulate_valid_word[8*way +: 7];
    assign way_free[way]      = !accumulate_valid_word[8*way+7];
    assign age_saturated[way] = &age;

    always_comb begin
      if (target_way[way]) begin
        next_valid_word[8*way +: 8] = {1'b1, hit ? age + 7'(!age_saturated[way]) : 7'd0};
      end else begin
        next_valid_word[8*way +: 8] = accumulate_valid_word[8*way +: 8];
      end
    end
  end

  assign free_way   = way_free & (~way_free + WAYS'(1));
  assign set_full   = !(|way_free);
  assign target_way = hit ? hit_way : free_way;

  // outcome
  assign allocate     = table_tuple && !hit && !set_full;
  assign write        = table_tuple && (hit || !set_full);
  assign partial      = accumulate_valid && (accumulate_bypass || (hit && overflow) || (!hit && set_full));
  assign partial_load = accumulate_valid && (accumulate_bypass || (hit && near_overflow) || (!hit && set_full));
  assign heat_up      = hit && !(|(hit_way & age_saturated));

  assign partial_entry = hit ? {stored, accumulate_key} : {20'd1, value_sum, accumulate_key};

  // write stage, also the forwarding entry of the next tuple
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write;
    end
  end

  hagg_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set        <= accumulate_set;
    write_way        <= target_way;
    write_allocate   <= !hit;
    write_key        <= accumulate_key;
    write_valid_word <= next_valid_word;
    if (hit && !overflow) begin
      write_accumulator <= {stored_count + 20'd1, new_sum};
    end else begin
      write_accumulator <= {20'd1, value_sum};
    end
  end

  partial_covered: assert property (@(posedge clk) disable iff (!rst_n)
    partial |-> partial_load);

endmodule
