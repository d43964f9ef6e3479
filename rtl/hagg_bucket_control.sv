module hagg_bucket_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sw_start,
  input  logic       sw_credit,
  input  logic       head_valid,
  input  logic [1:0] in_flight,
  input  logic       table_in_flight,
  input  logic [2:0] partial_count,
  output logic       phase,
  output logic       take,
  output logic       bypass,
  output logic       table_read,
  output logic       sweep_read,
  output logic       clear_write,
  output logic [7:0] sweep_set,
  output logic       stall,
  output logic       sweep_finish,
  output logic       sw_done,
  output logic       st_ready
);

  localparam int PARTIAL_ENTRIES = 4;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_RUN,
    STATE_DRAIN,
    STATE_READ,
    STATE_CLEAR
  } state_t;

  state_t     state;
  logic       sw_start_q;
  logic       sw_credit_q;
  logic [8:0] credits;
  logic [2:0] reserved;
  logic       reserve_ok;
  logic       bypassing;
  logic       last_set;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_start_q  <= 1'b0;
      sw_credit_q <= 1'b0;
    end else begin
      sw_start_q  <= sw_start;
      sw_credit_q <= sw_credit;
    end
  end

  // read slots on even cycles, write-back on odd cycles
  always_ff @(posedge clk) begin
    phase <= rst_n ? ~phase : 1'b0;
  end

  // every tuple in flight, and every partial not yet sent, holds a partial queue entry
  assign reserved   = 3'(in_flight) + partial_count;
  assign reserve_ok = reserved < 3'(PARTIAL_ENTRIES);

  assign bypassing  = state == STATE_DRAIN || state == STATE_READ || state == STATE_CLEAR;
  assign table_read = state == STATE_RUN && !phase && head_valid && reserve_ok;
  assign bypass     = bypassing && head_valid && reserve_ok;
  assign take       = table_read || bypass;

  assign stall = head_valid && (state == STATE_INIT || (!phase && state == STATE_RUN && !reserve_ok) ||
                                (bypassing && !reserve_ok));

  // set sequencer shared by the clear passes and the sweep reads
  assign last_set     = sweep_set == 8'hFF;
  assign clear_write  = state == STATE_INIT || state == STATE_CLEAR;
  assign sweep_read   = state == STATE_READ && credits != 9'd0;
  assign sweep_finish = state == STATE_CLEAR && last_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= STATE_INIT;
      sweep_set <= 8'd0;
    end else begin
      case (state)
        STATE_INIT: begin
          if (last_set) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (sw_start_q) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!table_in_flight) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (sweep_read && last_set) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          if (last_set) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          state <= STATE_INIT;
        end
      endcase
      if (clear_write || sweep_read) begin
        sweep_set <= sweep_set + 8'd1;
      end
    end
  end

  // sweep credits
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_finish) begin
      credits <= 9'd0;
    end else begin
      credits <= credits + 9'(sw_credit_q) - 9'(sweep_read);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_done  <= 1'b0;
      st_ready <= 1'b0;
    end else begin
      sw_done <= sweep_finish;
      if (state == STATE_INIT && last_set) begin
        st_ready <= 1'b1;
      end
    end
  end

  start_when_running: assert property (@(posedge clk) disable iff (!rst_n)
    sw_start_q |-> state == STATE_RUN);

endmodule
