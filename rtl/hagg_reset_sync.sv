module hagg_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] sync_stage;
  logic [1:0] align_stage;
  logic       test_reset_n;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Two plain flops delay the release, so that every unit, the partitions included, leaves
  // reset on one timed edge. Assertion passes at once, so that no port takes a transfer in
  // the cycles before the reset reaches the logic behind it.
  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], sync_stage[1]};
  end

  // tester controls the reset in scan mode
  // The gate is a cell of its own so that synthesis cannot merge the reset port into the
  // logic behind it. Its output is then constant in functional mode, and the port has no
  // timed path to the flops there.
  AND2x2_ASAP7_75t_L u_test_reset (
    .A (rst_n_async),
    .B (scan_mode),
    .Y (test_reset_n)
  );

  assign rst_n = test_reset_n | (sync_stage[1] & align_stage[1] & !scan_mode);

endmodule
