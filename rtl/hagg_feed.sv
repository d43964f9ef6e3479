module hagg_feed (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase,
  input  logic         fifo_empty,
  input  logic [103:0] fifo_head,
  output logic         fifo_pop,
  output logic         lk_valid,
  output logic [63:0]  lk_key,
  output logic [31:0]  lk_value,
  output logic [7:0]   lk_set,
  input  logic         lk_credit,
  output logic         idle
);

  // a tuple is outstanding from its cycle in lk_valid (t) to t+3, because the
  // partition reads it from its input register at t+1, pulses lk_credit at t+2
  // and credit_q holds that at t+3, so one tuple per two cycles keeps at most
  // LIMIT = 2 outstanding and a third means the landing queue is backing up
  localparam int LIMIT = 2;

  logic       link_clk;
  logic       credit_q;
  logic       hold;
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;

  // decide in phase 0, so that the partition's input register holds the
  // tuple in its read slot
  assign fifo_pop = ~phase & ~fifo_empty & ~hold;

  // outstanding stays at or below LIMIT + 1, the three places of the
  // landing queue, so two bits are enough
  assign outstanding_next = outstanding + {1'b0, fifo_pop} - {1'b0, credit_q};

  // after a stall, sending waits until every tuple is back, so that new
  // tuples find the landing queue empty and are read at once
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_q    <= 1'b0;
      outstanding <= 2'd0;
      hold        <= 1'b0;
      lk_valid    <= 1'b0;
    end else begin
      credit_q    <= lk_credit;
      outstanding <= outstanding_next;
      hold        <= outstanding_next > 2'(LIMIT) | (hold & outstanding_next != 2'd0);
      lk_valid    <= fifo_pop;
    end
  end

  // link register
  hagg_clock_gate u_link_gate (
    .clk         (core_clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    lk_key   <= fifo_head[63:0];
    lk_value <= fifo_head[95:64];
    lk_set   <= fifo_head[103:96];
  end

  assign idle = outstanding == 2'd0;

  // checks
  send_in_phase_one : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !lk_valid || phase);

  send_with_credit : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !fifo_pop || outstanding <= 2'(LIMIT));

  credit_for_tuple : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !credit_q || outstanding != 2'd0);

endmodule
