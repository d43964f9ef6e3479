`timescale 1ns/1ps

module hagg_tb;

  import hagg_tb_pkg::*;
  import hagg_scoreboard_pkg::*;
  import hagg_tests_pkg::*;

  hagg_tb_if ports ();

  hagg dut (
    .core_clk   (ports.core_clk),
    .cfg_clk    (ports.cfg_clk),
    .core_rst_n (ports.core_rst_n),
    .cfg_rst_n  (ports.cfg_rst_n),
    .in_valid   (ports.in_valid),
    .in_ready   (ports.in_ready),
    .in_key0    (ports.in_key0),
    .in_value0  (ports.in_value0),
    .in_key1    (ports.in_key1),
    .in_value1  (ports.in_value1),
    .out_valid  (ports.out_valid),
    .out_ready  (ports.out_ready),
    .out_entry0 (ports.out_entry0),
    .out_entry1 (ports.out_entry1),
    .reg_req    (ports.reg_req),
    .reg_write  (ports.reg_write),
    .reg_addr   (ports.reg_addr),
    .reg_wdata  (ports.reg_wdata),
    .reg_ack    (ports.reg_ack),
    .reg_rdata  (ports.reg_rdata),
    .scan_en    (ports.scan_en),
    .scan_mode  (ports.scan_mode),
    .scan_in    (ports.scan_in),
    .scan_out   (ports.scan_out)
  );

  hagg_tests tests;

  // core_clk in whole picoseconds
  initial begin
    int  period_ps;
    int  high_ps;
    real requested;

    if ($value$plusargs("period_ns=%f", requested)) begin
      core_period = requested;
    end
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    ports.core_clk = 1'b0;
    forever begin
      #((period_ps - high_ps) * 0.001);
      ports.core_clk = 1'b1;
      #(high_ps * 0.001);
      ports.core_clk = 1'b0;
    end
  end

  // cfg_clk at its own phase
  initial begin
    int phase_seed;

    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    ports.cfg_clk = 1'b0;
    #(0.313 + (phase_seed % 13) * 0.357);
    forever begin
      #(cfg_period / 2.0);
      ports.cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      ports.cfg_clk = 1'b0;
    end
  end

  always @(posedge ports.core_clk) begin
    cycle++;
  end

  initial begin
    string test;
    string case_names;
    int    seed;
    real   requested;

    cycle = 0;
    errors = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case=%s", case_names)) begin
      case_names = "";
    end
    if ($value$plusargs("period_ns=%f", requested)) begin
      core_period = requested;
    end
    void'($urandom(seed));
    $display("hagg_tb: test %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns", test, seed, core_period, cfg_period);

    board = new();
    tests = new(ports, test, case_names);
    tests.run();
  end

endmodule
