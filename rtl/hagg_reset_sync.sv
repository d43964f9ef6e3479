module hagg_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] sync_stage;
  logic [1:0] align_stage;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Two plain flops follow, so that assertion also reaches the logic on a clock edge
  // and is timed. Without them, skew on the raw assertion can reset half of a transfer.
  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], sync_stage[1]};
  end

  // tester controls the reset in scan mode
  assign rst_n = scan_mode ? rst_n_async : align_stage[1];

endmodule
