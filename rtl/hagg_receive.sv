module hagg_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pq_valid,
  input  logic [127:0] pq_entry,
  output logic         pq_credit,
  input  logic         take,
  output logic         has_entry,
  output logic [127:0] head_entry
);

  logic [127:0] entry [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;

  // entry storage
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] stored;

    hagg_clock_gate u_gate (
      .clk         (clk),
      .enable      (pq_valid && write_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= pq_entry;
    end

    assign entry[slot] = stored;
  end

  // pointers, fill and the credit for each entry taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      pq_credit     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(pq_valid);
      read_pointer  <= read_pointer + 2'(take);
      count         <= count + 3'(pq_valid) - 3'(take);
      pq_credit     <= take;
    end
  end

  assign has_entry  = count != 3'd0;
  assign head_entry = entry[read_pointer];

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pq_valid && count == 3'd4));
  no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take && count == 3'd0));

endmodule
