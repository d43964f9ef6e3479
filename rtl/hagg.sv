module hagg (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic [1:0]   in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_key0,
  input  logic [31:0]  in_value0,
  input  logic [63:0]  in_key1,
  input  logic [31:0]  in_value1,
  output logic [1:0]   out_valid,
  input  logic         out_ready,
  output logic [127:0] out_entry0,
  output logic [127:0] out_entry1,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic              core_reset_n;
  logic              cfg_reset_n;
  logic              core_alive;

  logic              accept_enable;
  logic [1:0]        accepted;
  logic              drained;

  logic [3:0]        lk_valid;
  logic [3:0][63:0]  lk_key;
  logic [3:0][31:0]  lk_value;
  logic [3:0][7:0]   lk_set;
  logic [3:0]        lk_credit;
  logic [3:0]        pq_valid;
  logic [3:0][127:0] pq_entry;
  logic [3:0]        pq_credit;
  logic [3:0]        sw_start;
  logic [3:0]        sw_credit;
  logic [3:0]        sw_valid;
  logic [3:0][3:0]   sw_mask;
  logic [3:0][511:0] sw_data;
  logic [3:0]        gather_valid;
  logic [3:0][3:0]   gather_mask;
  logic [3:0][511:0] gather_data;
  logic [3:0]        sw_done;
  logic [3:0]        st_ready;
  logic [3:0]        st_idle;
  logic [3:0][10:0]  st_fill;
  logic [3:0][16:0]  st_heat;
  logic [3:0]        st_hit;
  logic [3:0]        st_alloc;

  logic              spill_has_one;
  logic              spill_has_two;
  logic [127:0]      spill_first;
  logic [127:0]      spill_second;
  logic              spill_take_one;
  logic              spill_take_two;
  logic              spill_space;
  logic              spill_empty;
  logic              reserve;
  logic              merge_empty;
  logic              beat_ready;
  logic [1:0]        beat_valid;
  logic [127:0]      beat_entry0;
  logic [127:0]      beat_entry1;
  logic [1:0]        transferred;
  logic              output_empty;

  logic              sweep_active;
  logic [1:0]        sweep_partition;
  logic              flush_busy;
  logic              flush_write;
  logic [10:0]       watermark;
  logic [23:0]       interval;
  logic [3:0][10:0]  fill;
  logic [3:0][16:0]  heat;

  logic              request;
  logic              request_write;
  logic [7:0]        request_addr;
  logic [23:0]       request_wdata;
  logic              acknowledge;
  logic [31:0]       holding;

  logic [7:0]        reg_wdata_unused;
  logic [15:0]       scan_in_unused;

  // resets
  // The core reset leaves its synchronizer on one net to the feed, the partitions
  // and the top registers. No branch gets a flop of its own, because the feed and
  // the partitions must leave reset on the same edge to agree on the read slots.
  // The shortest resets are 8 core_clk and 4 cfg_clk cycles. A core reset of that
  // length holds the register acknowledge low for longer than a cfg_clk period,
  // so the cfg side always sees it fall.
  hagg_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  hagg_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (cfg_reset_n)
  );

  // the core reset as seen by the register port, so that no acknowledge rises during it
  hagg_reset_sync u_core_reset_cfg (
    .clk         (cfg_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_alive)
  );

  // tuple input
  hagg_input u_input (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_key0       (in_key0),
    .in_value0     (in_value0),
    .in_key1       (in_key1),
    .in_value1     (in_value1),
    .accept_enable (accept_enable),
    .accepted      (accepted),
    .drained       (drained),
    .lk_valid      (lk_valid),
    .lk_key        (lk_key),
    .lk_value      (lk_value),
    .lk_set        (lk_set),
    .lk_credit     (lk_credit)
  );

  // partitions
  hagg_bucket u_bucket0 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0 +: 4]),
    .scan_out  (scan_out[0 +: 4]),
    .lk_valid  (lk_valid[0]),
    .lk_key    (lk_key[0]),
    .lk_value  (lk_value[0]),
    .lk_set    (lk_set[0]),
    .lk_credit (lk_credit[0]),
    .pq_valid  (pq_valid[0]),
    .pq_entry  (pq_entry[0]),
    .pq_credit (pq_credit[0]),
    .sw_start  (sw_start[0]),
    .sw_credit (sw_credit[0]),
    .sw_valid  (sw_valid[0]),
    .sw_mask   (sw_mask[0]),
    .sw_data   (sw_data[0]),
    .sw_done   (sw_done[0]),
    .st_ready  (st_ready[0]),
    .st_idle   (st_idle[0]),
    .st_fill   (st_fill[0]),
    .st_heat   (st_heat[0]),
    .st_hit    (st_hit[0]),
    .st_alloc  (st_alloc[0])
  );

  hagg_bucket u_bucket1 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4 +: 4]),
    .scan_out  (scan_out[4 +: 4]),
    .lk_valid  (lk_valid[1]),
    .lk_key    (lk_key[1]),
    .lk_value  (lk_value[1]),
    .lk_set    (lk_set[1]),
    .lk_credit (lk_credit[1]),
    .pq_valid  (pq_valid[1]),
    .pq_entry  (pq_entry[1]),
    .pq_credit (pq_credit[1]),
    .sw_start  (sw_start[1]),
    .sw_credit (sw_credit[1]),
    .sw_valid  (sw_valid[1]),
    .sw_mask   (sw_mask[1]),
    .sw_data   (sw_data[1]),
    .sw_done   (sw_done[1]),
    .st_ready  (st_ready[1]),
    .st_idle   (st_idle[1]),
    .st_fill   (st_fill[1]),
    .st_heat   (st_heat[1]),
    .st_hit    (st_hit[1]),
    .st_alloc  (st_alloc[1])
  );

  hagg_bucket u_bucket2 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[8 +: 4]),
    .scan_out  (scan_out[8 +: 4]),
    .lk_valid  (lk_valid[2]),
    .lk_key    (lk_key[2]),
    .lk_value  (lk_value[2]),
    .lk_set    (lk_set[2]),
    .lk_credit (lk_credit[2]),
    .pq_valid  (pq_valid[2]),
    .pq_entry  (pq_entry[2]),
    .pq_credit (pq_credit[2]),
    .sw_start  (sw_start[2]),
    .sw_credit (sw_credit[2]),
    .sw_valid  (sw_valid[2]),
    .sw_mask   (sw_mask[2]),
    .sw_data   (sw_data[2]),
    .sw_done   (sw_done[2]),
    .st_ready  (st_ready[2]),
    .st_idle   (st_idle[2]),
    .st_fill   (st_fill[2]),
    .st_heat   (st_heat[2]),
    .st_hit    (st_hit[2]),
    .st_alloc  (st_alloc[2])
  );

  hagg_bucket u_bucket3 (
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[12 +: 4]),
    .scan_out  (scan_out[12 +: 4]),
    .lk_valid  (lk_valid[3]),
    .lk_key    (lk_key[3]),
    .lk_value  (lk_value[3]),
    .lk_set    (lk_set[3]),
    .lk_credit (lk_credit[3]),
    .pq_valid  (pq_valid[3]),
    .pq_entry  (pq_entry[3]),
    .pq_credit (pq_credit[3]),
    .sw_start  (sw_start[3]),
    .sw_credit (sw_credit[3]),
    .sw_valid  (sw_valid[3]),
    .sw_mask   (sw_mask[3]),
    .sw_data   (sw_data[3]),
    .sw_done   (sw_done[3]),
    .st_ready  (st_ready[3]),
    .st_idle   (st_idle[3]),
    .st_fill   (st_fill[3]),
    .st_heat   (st_heat[3]),
    .st_hit    (st_hit[3]),
    .st_alloc  (st_alloc[3])
  );

  // The top chains are stitched after placement, so their ports are open here.
  assign scan_in_unused  = scan_in[31:16];
  assign scan_out[31:16] = '0;

  // partials and the spill buffer toward the output
  hagg_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .pq_valid       (pq_valid),
    .pq_entry       (pq_entry),
    .pq_credit      (pq_credit),
    .spill_has_one  (spill_has_one),
    .spill_has_two  (spill_has_two),
    .spill_first    (spill_first),
    .spill_second   (spill_second),
    .spill_take_one (spill_take_one),
    .spill_take_two (spill_take_two),
    .beat_ready     (beat_ready),
    .beat_valid     (beat_valid),
    .beat_entry0    (beat_entry0),
    .beat_entry1    (beat_entry1),
    .empty          (merge_empty)
  );

  hagg_output u_output (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_entry0 (beat_entry0),
    .beat_entry1 (beat_entry1),
    .beat_ready  (beat_ready),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_entry0  (out_entry0),
    .out_entry1  (out_entry1),
    .transferred (transferred),
    .empty       (output_empty)
  );

  // sweep and spill buffer
  hagg_sweep u_sweep (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .st_fill         (st_fill),
    .st_heat         (st_heat),
    .st_idle         (st_idle),
    .sw_done         (sw_done),
    .watermark       (watermark),
    .interval        (interval),
    .accepted        (accepted),
    .flush_write     (flush_write),
    .drained         (drained),
    .queues_empty    (merge_empty && spill_empty && output_empty),
    .spill_space     (spill_space),
    .sw_start        (sw_start),
    .sw_credit       (sw_credit),
    .reserve         (reserve),
    .sweep_active    (sweep_active),
    .sweep_partition (sweep_partition),
    .flush_busy      (flush_busy),
    .fill            (fill),
    .heat            (heat)
  );

  // sweep bus gather
  // The buses are ORed from west to east, one stage under each partition, so that only one
  // 517-bit bus runs along the strip rather than four.
  assign gather_valid[0] = sw_valid[0];
  assign gather_mask[0]  = sw_mask[0];
  assign gather_data[0]  = sw_data[0];

  for (genvar partition = 1; partition < 4; partition++) begin : g_gather
    hagg_sweep_gather u_gather (
      .west_valid (gather_valid[partition-1]),
      .west_mask  (gather_mask[partition-1]),
      .west_data  (gather_data[partition-1]),
      .sw_valid   (sw_valid[partition]),
      .sw_mask    (sw_mask[partition]),
      .sw_data    (sw_data[partition]),
      .east_valid (gather_valid[partition]),
      .east_mask  (gather_mask[partition]),
      .east_data  (gather_data[partition])
    );
  end

  hagg_spill u_spill (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .gather_valid (gather_valid[3]),
    .gather_mask  (gather_mask[3]),
    .gather_data  (gather_data[3]),
    .reserve      (reserve),
    .space        (spill_space),
    .has_one      (spill_has_one),
    .has_two      (spill_has_two),
    .first_entry  (spill_first),
    .second_entry (spill_second),
    .take_one     (spill_take_one),
    .take_two     (spill_take_two),
    .empty        (spill_empty)
  );

  // register port, one handshake between the clocks
  // bits above 23 hold no field
  assign reg_wdata_unused = reg_wdata[31:24];

  hagg_reg_port u_reg_port (
    .clk           (cfg_clk),
    .rst_n         (cfg_reset_n),
    .core_alive    (core_alive),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata[23:0]),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .holding       (holding)
  );

  hagg_csr u_csr (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .holding         (holding),
    .st_ready        (st_ready),
    .st_hit          (st_hit),
    .st_alloc        (st_alloc),
    .accepted        (accepted),
    .transferred     (transferred),
    .sw_start        (sw_start),
    .flush_busy      (flush_busy),
    .sweep_active    (sweep_active),
    .sweep_partition (sweep_partition),
    .fill            (fill),
    .heat            (heat),
    .watermark       (watermark),
    .interval        (interval),
    .flush_write     (flush_write),
    .accept_enable   (accept_enable)
  );

  // sweep buses quiet but the victim's
  for (genvar partition = 0; partition < 4; partition++) begin : g_bus_check
    quiet_bus : assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
      (sweep_active && sweep_partition == 2'(partition)) || (!sw_valid[partition] && sw_mask[partition] == 4'd0 && sw_data[partition] == '0));
  end

endmodule
