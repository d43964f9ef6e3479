module hagg_sweep (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][10:0] st_fill,
  input  logic [3:0][16:0] st_heat,
  input  logic [3:0]       st_idle,
  input  logic [3:0]       sw_done,
  input  logic [10:0]      watermark,
  input  logic [23:0]      interval,
  input  logic [1:0]       accepted,
  input  logic             flush_write,
  input  logic             drained,
  input  logic             queues_empty,
  input  logic             spill_space,
  output logic [3:0]       sw_start,
  output logic [3:0]       sw_credit,
  output logic             reserve,
  output logic             sweep_active,
  output logic [1:0]       sweep_partition,
  output logic             flush_busy,
  output logic [3:0][10:0] fill,
  output logic [3:0][16:0] heat
);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_SETTLE,
    FLUSH_DRAIN,
    FLUSH_SWEEP,
    FLUSH_EMPTY
  } flush_state_t;

  flush_state_t    flush_state;
  logic [2:0]      settle_count;
  logic [3:0]      idle;
  logic [3:0]      done;
  logic [3:0]      nonzero;
  logic [3:0]      over_watermark;
  logic [5:0]      heat_order;
  logic [3:0][3:0] preferred;
  logic [3:0]      coldest_over;
  logic [3:0]      coldest_nonzero;
  logic [3:0]      lowest_nonzero;
  logic [23:0]     tuple_count;
  logic [24:0]     tuple_sum;
  logic            interval_due;
  logic            decide;
  logic            flush_go;
  logic            watermark_go;
  logic            interval_go;
  logic            start;
  logic [3:0]      victim;
  logic [1:0]      victim_index;
  logic [8:0]      credits_left;
  logic            rearm_wait;
  logic            swept_empty;

  // partition status, as seen at the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      heat <= '0;
      idle <= '0;
      done <= '0;
    end else begin
      fill <= st_fill;
      heat <= st_heat;
      idle <= st_idle;
      done <= sw_done;
    end
  end

  // Candidates and heat order are registered once more, so the decision below is
  // a few gates deep. The re-arm test reads the same registers to stay in step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonzero        <= '0;
      over_watermark <= '0;
      heat_order     <= '0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        nonzero[partition]        <= fill[partition] != 11'd0;
        over_watermark[partition] <= watermark != 11'd0 && fill[partition] >= watermark;
      end
      heat_order[0] <= (heat[0] <= heat[1]);
      heat_order[1] <= (heat[0] <= heat[2]);
      heat_order[2] <= (heat[0] <= heat[3]);
      heat_order[3] <= (heat[1] <= heat[2]);
      heat_order[4] <= (heat[1] <= heat[3]);
      heat_order[5] <= (heat[2] <= heat[3]);
    end
  end

  // victim choice, ties to the lower index
  assign preferred[0] = {heat_order[2], heat_order[1], heat_order[0], 1'b1};
  assign preferred[1] = {heat_order[4], heat_order[3], 1'b1, !heat_order[0]};
  assign preferred[2] = {heat_order[5], 1'b1, !heat_order[3], !heat_order[1]};
  assign preferred[3] = {1'b1, !heat_order[5], !heat_order[4], !heat_order[2]};

  always_comb begin
    for (int first = 0; first < 4; first++) begin
      coldest_over[first]    = over_watermark[first];
      coldest_nonzero[first] = nonzero[first];
      lowest_nonzero[first]  = nonzero[first];
      for (int second = 0; second < 4; second++) begin
        coldest_over[first]    = coldest_over[first] && (!over_watermark[second] || preferred[first][second]);
        coldest_nonzero[first] = coldest_nonzero[first] && (!nonzero[second] || preferred[first][second]);
        if (second < first) begin
          lowest_nonzero[first] = lowest_nonzero[first] && !nonzero[second];
        end
      end
    end
  end

  // triggers in order of priority
  assign decide       = !sweep_active && !rearm_wait;
  assign flush_go     = flush_state == FLUSH_SWEEP && |nonzero;
  assign watermark_go = !flush_busy && |over_watermark;
  assign interval_go  = !flush_busy && interval_due && |nonzero;
  assign start        = decide && (flush_go || watermark_go || interval_go);

  always_comb begin
    if (flush_go) begin
      victim = lowest_nonzero;
    end else if (watermark_go) begin
      victim = coldest_over;
    end else begin
      victim = coldest_nonzero;
    end
  end

  assign victim_index = {victim[3] | victim[2], victim[3] | victim[1]};

  // interval count, saturating
  assign tuple_sum = {1'b0, tuple_count} + 25'(accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tuple_count  <= '0;
      interval_due <= 1'b0;
    end else begin
      if (start && !flush_go && !watermark_go) begin
        tuple_count <= 24'(accepted);
      end else begin
        tuple_count <= tuple_sum[24] ? '1 : tuple_sum[23:0];
      end
      interval_due <= interval != 24'd0 && tuple_count >= interval;
    end
  end

  // sweep and credits
  assign reserve = sweep_active && credits_left != 9'd0 && spill_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_start        <= '0;
      sw_credit       <= '0;
      sweep_active    <= 1'b0;
      sweep_partition <= '0;
      credits_left    <= '0;
      rearm_wait      <= 1'b0;
      swept_empty     <= 1'b0;
    end else begin
      sw_start  <= start ? victim : 4'd0;
      sw_credit <= reserve ? 4'(1) << sweep_partition : 4'd0;

      if (start) begin
        sweep_active    <= 1'b1;
        sweep_partition <= victim_index;
        credits_left    <= 9'd256;
      end else begin
        if (done[sweep_partition]) begin
          sweep_active <= 1'b0;
        end
        credits_left <= credits_left - 9'(reserve);
      end

      // no trigger until the swept partition is seen empty
      if (start) begin
        rearm_wait  <= 1'b1;
        swept_empty <= 1'b0;
      end else if (rearm_wait) begin
        if (!nonzero[sweep_partition]) begin
          swept_empty <= 1'b1;
        end
        if (!sweep_active && (swept_empty || !nonzero[sweep_partition])) begin
          rearm_wait <= 1'b0;
        end
      end
    end
  end

  // flush
  // in_ready may stay high for four cycles after accept_enable falls, and drained
  // shows the last tuple taken a cycle late, so drained is first read eight
  // cycles after the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state  <= FLUSH_IDLE;
      settle_count <= '0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          settle_count <= '0;
          if (flush_write) begin
            flush_state <= FLUSH_SETTLE;
          end
        end
        FLUSH_SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'd7) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (!sweep_active && drained && &idle) begin
            flush_state <= FLUSH_SWEEP;
          end
        end
        FLUSH_SWEEP: begin
          if (decide && !(|nonzero)) begin
            flush_state <= FLUSH_EMPTY;
          end
        end
        default: begin
          if (queues_empty && &idle) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = flush_state != FLUSH_IDLE;

  one_victim : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (sw_start & (sw_start - 4'd1)) == 4'd0 && (sw_credit & (sw_credit - 4'd1)) == 4'd0);
  one_sweep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|sw_start && $past(sweep_active)));
  credits_used : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sweep_active && done[sweep_partition] && credits_left != 9'd0));
  done_from_victim : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (done & ~(4'(1) << sweep_partition)) == 4'd0);
  never_empty_victim : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(start && !(|(victim & nonzero))));

endmodule
