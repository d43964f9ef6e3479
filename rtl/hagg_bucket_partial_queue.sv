module hagg_bucket_partial_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         push,
  input  logic [127:0] entry,
  input  logic         pq_credit,
  output logic [2:0]   count,
  output logic         pq_valid,
  output logic [127:0] pq_entry
);

  localparam int DEPTH = 4;

  logic [127:0] slot_data [DEPTH];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   credits;
  logic         pq_credit_q;
  logic         send;
  logic         output_clk;

  // The entry is written whenever a partial may follow and kept only on push. This keeps the
  // late overflow result off the clock gate enables, and the reservation at issue keeps the
  // slot at the write pointer free.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic         slot_clk;
    logic [127:0] data;

    hagg_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= entry;
    end

    assign slot_data[i] = data;
  end

  assign send = count != 3'd0 && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_credit_q <= 1'b0;
      write_ptr   <= 2'd0;
      read_ptr    <= 2'd0;
      count       <= 3'd0;
      credits     <= 3'(DEPTH);
      pq_valid    <= 1'b0;
    end else begin
      pq_credit_q <= pq_credit;
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (send) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count    <= count + 3'(push) - 3'(send);
      credits  <= credits + 3'(pq_credit_q) - 3'(send);
      pq_valid <= send;
    end
  end

  // output register
  hagg_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pq_entry <= slot_data[read_ptr];
  end

  partial_room: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count < 3'(DEPTH));

  load_room: assert property (@(posedge clk) disable iff (!rst_n)
    load |-> count < 3'(DEPTH));

  credit_limit: assert property (@(posedge clk) disable iff (!rst_n)
    pq_credit_q |-> credits < 3'(DEPTH));

endmodule
