`timescale 1ps/1ps

module insert_latency_port_probe (
  input logic        clk,
  input logic        lk_valid,
  input logic [7:0]  lk_set,
  input logic [63:0] lk_key,
  input logic        take,
  input logic        stall
);

  always @(posedge clk) begin
    if (lk_valid) begin
      $display("A %0t %m %0d %h", $time, lk_set, lk_key);
    end
    if (take) begin
      $display("T %0t %m", $time);
    end
    if (stall) begin
      $display("S %0t %m", $time);
    end
  end

endmodule

module insert_latency_write_probe (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  always @(posedge clk) begin
    if (ce && we) begin
      $display("W %0t %m %0d", $time, addr);
    end
  end

endmodule

bind hagg_bucket insert_latency_port_probe port_probe (
  .clk      (core_clk),
  .lk_valid (lk_valid),
  .lk_set   (lk_set),
  .lk_key   (lk_key),
  .take     (take),
  .stall    (stall)
);

bind fakeram_256x64 insert_latency_write_probe write_probe (
  .clk  (clk),
  .ce   (ce_in),
  .we   (we_in),
  .addr (addr_in)
);

module insert_latency_tb;

  localparam int KEYS = 6144;

  logic [63:0]  pool [KEYS];
  logic         sending = 1'b0;
  int           uniform_cycles;
  int           stall_cycles;
  int           drain_cycles;

  `include "hagg_harness.svh"

  // two tuples a beat whenever the engine takes one
  always @(posedge core_clk) begin
    if (!sending) begin
      in_valid <= 2'b00;
    end else if (!in_valid[0] || in_ready) begin
      in_valid  <= 2'b11;
      in_key0   <= pool[$urandom_range(KEYS - 1)];
      in_value0 <= $urandom;
      in_key1   <= pool[$urandom_range(KEYS - 1)];
      in_value1 <= $urandom;
    end
  end

  initial begin
    if (!$value$plusargs("uniform=%d", uniform_cycles)) uniform_cycles = 3000;
    if (!$value$plusargs("stall=%d", stall_cycles)) stall_cycles = 400;
    if (!$value$plusargs("drain=%d", drain_cycles)) drain_cycles = 1500;
    foreach (pool[i]) begin
      pool[i] = {$urandom, $urandom};
    end

    repeat (24) @(posedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait (in_ready);
    @(negedge core_clk);
    sending = 1'b1;
    $display("P %0t uniform", $time);

    repeat (uniform_cycles) @(negedge core_clk);
    out_ready = 1'b0;
    $display("P %0t stall", $time);

    repeat (stall_cycles) @(negedge core_clk);
    out_ready = 1'b1;
    $display("P %0t release", $time);

    repeat (drain_cycles) @(negedge core_clk);
    sending = 1'b0;
    repeat (200) @(negedge core_clk);
    $display("P %0t end", $time);
    $finish;
  end

endmodule
