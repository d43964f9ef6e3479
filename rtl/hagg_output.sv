module hagg_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   beat_valid,
  input  logic [127:0] beat_entry0,
  input  logic [127:0] beat_entry1,
  output logic         beat_ready,
  output logic [1:0]   out_valid,
  input  logic         out_ready,
  output logic [127:0] out_entry0,
  output logic [127:0] out_entry1,
  output logic [1:0]   transferred,
  output logic         empty
);

  logic [1:0]   skid_valid;
  logic [127:0] skid_entry0;
  logic [127:0] skid_entry1;
  logic         accept;
  logic         port_free;
  logic         port_load;
  logic         skid_load;
  logic [1:0]   skid_clk;
  logic [1:0]   port_clk;

  // The merge sees a ready taken from flops alone. out_ready reaches only the
  // port and skid loads, because the port registers must change on the edge
  // that takes their beat.
  assign beat_ready = !skid_valid[0];
  assign accept     = beat_ready && beat_valid[0];
  assign port_free  = !out_valid[0] || out_ready;
  assign port_load  = port_free && (skid_valid[0] || accept);
  assign skid_load  = accept && !port_free;

  // clock gates, one per lane and register
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    hagg_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load && beat_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[lane])
    );

    hagg_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_load && (skid_valid[0] ? skid_valid[lane] : beat_valid[lane])),
      .test_enable (scan_en),
      .gated_clk   (port_clk[lane])
    );
  end

  // entries
  always_ff @(posedge skid_clk[0]) begin
    skid_entry0 <= beat_entry0;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_entry1 <= beat_entry1;
  end

  always_ff @(posedge port_clk[0]) begin
    out_entry0 <= skid_valid[0] ? skid_entry0 : beat_entry0;
  end

  always_ff @(posedge port_clk[1]) begin
    out_entry1 <= skid_valid[0] ? skid_entry1 : beat_entry1;
  end

  // valid bits and the entries that left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid  <= '0;
      out_valid   <= '0;
      transferred <= '0;
    end else begin
      if (skid_load) begin
        skid_valid <= beat_valid;
      end else if (port_free) begin
        skid_valid <= '0;
      end

      if (port_free) begin
        out_valid <= skid_valid[0] ? skid_valid : (accept ? beat_valid : 2'b00);
      end

      transferred <= out_ready ? 2'(out_valid[0]) + 2'(out_valid[1]) : 2'd0;
    end
  end

  assign empty = !out_valid[0] && !skid_valid[0];

  lane1_with_lane0 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) out_valid != 2'b10 && skid_valid != 2'b10 && !(beat_valid == 2'b10));

endmodule
