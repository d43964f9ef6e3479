module hagg_bucket #(
  parameter int WAYS = 4
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,
  input  logic                lk_valid,
  input  logic [63:0]         lk_key,
  input  logic [31:0]         lk_value,
  input  logic [7:0]          lk_set,
  output logic                lk_credit,
  output logic                pq_valid,
  output logic [127:0]        pq_entry,
  input  logic                pq_credit,
  input  logic                sw_start,
  input  logic                sw_credit,
  output logic                sw_valid,
  output logic [WAYS-1:0]     sw_mask,
  output logic [128*WAYS-1:0] sw_data,
  output logic                sw_done,
  output logic                st_ready,
  output logic                st_idle,
  output logic [10:0]         st_fill,
  output logic [16:0]         st_heat,
  output logic                st_hit,
  output logic                st_alloc
);

  logic                  phase;
  logic                  take;
  logic                  bypass;
  logic                  table_read;
  logic                  sweep_read;
  logic                  clear_write;
  logic [7:0]            sweep_set;
  logic                  stall;
  logic                  sweep_finish;

  logic                  head_valid;
  logic [63:0]           head_key;
  logic [31:0]           head_value;
  logic [7:0]            head_set;

  logic [WAYS-1:0][63:0] read_key;
  logic [WAYS-1:0][63:0] read_accumulator;
  logic [8*WAYS-1:0]     read_valid_word;
  logic [WAYS-1:0]       read_valid;

  logic                  compare_valid;
  logic                  compare_bypass;
  logic                  accumulate_valid;
  logic                  accumulate_bypass;
  logic [63:0]           accumulate_key;
  logic [31:0]           accumulate_value;
  logic [7:0]            accumulate_set;
  logic [WAYS-1:0]       accumulate_hit_read;
  logic                  accumulate_hit_forward;
  logic [WAYS-1:0][63:0] accumulate_accumulator;
  logic [8*WAYS-1:0]     accumulate_valid_word;

  logic                  write_enable;
  logic [7:0]            write_set;
  logic [WAYS-1:0]       write_way;
  logic                  write_allocate;
  logic [63:0]           write_key;
  logic [63:0]           write_accumulator;
  logic [8*WAYS-1:0]     write_valid_word;

  logic                  partial;
  logic                  partial_load;
  logic [127:0]          partial_entry;
  logic [2:0]            partial_count;
  logic                  hit;
  logic                  allocate;
  logic                  heat_up;

  logic [1:0]            in_flight;
  logic                  table_in_flight;
  logic                  idle;

  assign scan_out = '0;

  // pipeline occupancy
  assign in_flight       = 2'(compare_valid) + 2'(accumulate_valid) + 2'(write_enable);
  assign table_in_flight = (compare_valid && !compare_bypass) || (accumulate_valid && !accumulate_bypass) ||
                           write_enable;
  assign idle            = !head_valid && in_flight == 2'd0 && partial_count == 3'd0 && !pq_valid;

  hagg_bucket_landing u_landing (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lk_valid   (lk_valid),
    .lk_key     (lk_key),
    .lk_value   (lk_value),
    .lk_set     (lk_set),
    .take       (take),
    .head_valid (head_valid),
    .head_key   (head_key),
    .head_value (head_value),
    .head_set   (head_set),
    .lk_credit  (lk_credit)
  );

  hagg_bucket_control u_control (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .sw_start        (sw_start),
    .sw_credit       (sw_credit),
    .head_valid      (head_valid),
    .in_flight       (in_flight),
    .table_in_flight (table_in_flight),
    .partial_count   (partial_count),
    .phase           (phase),
    .take            (take),
    .bypass          (bypass),
    .table_read      (table_read),
    .sweep_read      (sweep_read),
    .clear_write     (clear_write),
    .sweep_set       (sweep_set),
    .stall           (stall),
    .sweep_finish    (sweep_finish),
    .sw_done         (sw_done),
    .st_ready        (st_ready)
  );

  hagg_bucket_table #(
    .WAYS (WAYS)
  ) u_table (
    .clk               (core_clk),
    .phase             (phase),
    .table_read        (table_read),
    .head_set          (head_set),
    .sweep_read        (sweep_read),
    .clear_write       (clear_write),
    .sweep_set         (sweep_set),
    .write_enable      (write_enable),
    .write_set         (write_set),
    .write_way         (write_way),
    .write_allocate    (write_allocate),
    .write_key         (write_key),
    .write_accumulator (write_accumulator),
    .write_valid_word  (32'(write_valid_word)),
    .read_key          (read_key),
    .read_accumulator  (read_accumulator),
    .read_valid_word   (read_valid_word)
  );

  hagg_bucket_compare #(
    .WAYS (WAYS)
  ) u_compare (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .take                   (take),
    .bypass                 (bypass),
    .head_key               (head_key),
    .head_value             (head_value),
    .head_set               (head_set),
    .read_key               (read_key),
    .read_accumulator       (read_accumulator),
    .read_valid_word        (read_valid_word),
    .write_enable           (write_enable),
    .write_set              (write_set),
    .write_way              (write_way),
    .write_key              (write_key),
    .write_valid_word       (write_valid_word),
    .compare_valid          (compare_valid),
    .compare_bypass         (compare_bypass),
    .accumulate_valid       (accumulate_valid),
    .accumulate_bypass      (accumulate_bypass),
    .accumulate_key         (accumulate_key),
    .accumulate_value       (accumulate_value),
    .accumulate_set         (accumulate_set),
    .accumulate_hit_read    (accumulate_hit_read),
    .accumulate_hit_forward (accumulate_hit_forward),
    .accumulate_accumulator (accumulate_accumulator),
    .accumulate_valid_word  (accumulate_valid_word)
  );

  hagg_bucket_accumulate #(
    .WAYS (WAYS)
  ) u_accumulate (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .accumulate_valid       (accumulate_valid),
    .accumulate_bypass      (accumulate_bypass),
    .accumulate_key         (accumulate_key),
    .accumulate_value       (accumulate_value),
    .accumulate_set         (accumulate_set),
    .accumulate_hit_read    (accumulate_hit_read),
    .accumulate_hit_forward (accumulate_hit_forward),
    .accumulate_accumulator (accumulate_accumulator),
    .accumulate_valid_word  (accumulate_valid_word),
    .write_enable           (write_enable),
    .write_set              (write_set),
    .write_way              (write_way),
    .write_allocate         (write_allocate),
    .write_key              (write_key),
    .write_accumulator      (write_accumulator),
    .write_valid_word       (write_valid_word),
    .partial                (partial),
    .partial_load           (partial_load),
    .partial_entry          (partial_entry),
    .hit                    (hit),
    .allocate               (allocate),
    .heat_up                (heat_up)
  );

  hagg_bucket_partial_queue u_partial_queue (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (partial_load),
    .push      (partial),
    .entry     (partial_entry),
    .pq_credit (pq_credit),
    .count     (partial_count),
    .pq_valid  (pq_valid),
    .pq_entry  (pq_entry)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_read_valid
    assign read_valid[way] = read_valid_word[8*way+7];
  end

  hagg_bucket_sweep_bus #(
    .WAYS (WAYS)
  ) u_sweep_bus (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sweep_read       (sweep_read),
    .read_key         (read_key),
    .read_accumulator (read_accumulator),
    .read_valid       (read_valid),
    .sw_valid         (sw_valid),
    .sw_mask          (sw_mask),
    .sw_data          (sw_data)
  );

  hagg_bucket_status u_status (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .hit          (hit),
    .allocate     (allocate),
    .heat_up      (heat_up),
    .sweep_finish (sweep_finish),
    .idle         (idle),
    .st_fill      (st_fill),
    .st_heat      (st_heat),
    .st_hit       (st_hit),
    .st_alloc     (st_alloc),
    .st_idle      (st_idle)
  );

  hagg_bucket_latency_check u_latency_check (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .lk_valid     (lk_valid),
    .take         (take),
    .table_read   (table_read),
    .stall        (stall),
    .write_enable (write_enable)
  );

  // schedule
  link_phase: assert property (@(posedge core_clk) disable iff (!rst_n)
    lk_valid |-> phase);

  read_slot: assert property (@(posedge core_clk) disable iff (!rst_n)
    table_read |-> !phase);

  write_slot: assert property (@(posedge core_clk) disable iff (!rst_n)
    write_enable |-> phase);

  one_access: assert property (@(posedge core_clk) disable iff (!rst_n)
    $onehot0({table_read, sweep_read, write_enable, clear_write}));

endmodule
