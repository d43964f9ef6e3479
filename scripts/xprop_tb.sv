`timescale 1ps/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 24;
  localparam int WATCH_CYCLES = 800;
  localparam int BEATS = 64;

  logic         watching = 1'b0;
  int           watched = 0;
  int           unknown = 0;
  int           sent = 0;

  `include "hagg_harness.svh"

  // control outputs, sampled away from both clock edges
  always @(negedge core_clk) begin
    if (watching) begin
      watched++;
      if ($isunknown({in_ready, out_valid, reg_ack})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("xprop: unknown control output at %0t: in_ready=%b out_valid=%b reg_ack=%b",
                 $time, in_ready, out_valid, reg_ack);
        end
      end
    end
  end

  // a few beats once the tables are cleared
  always @(posedge core_clk) begin
    if (in_valid[0] && in_ready === 1'b1) begin
      sent++;
    end
  end

  always @(negedge core_clk) begin
    if (watching && in_ready === 1'b1 && sent < BEATS) begin
      in_valid  <= 2'b11;
      in_key0   <= {32'(sent), 32'h5a5a_0000};
      in_value0 <= 32'(sent);
      in_key1   <= {32'(sent), 32'h0000_a5a5};
      in_value1 <= -32'(sent);
    end else if (sent >= BEATS) begin
      in_valid <= 2'b00;
    end
  end

  task automatic wait_ack(input logic level);
    fork
      wait (reg_ack === level);
      #200ns;
    join_any
    disable fork;
  endtask

  task automatic register_read(input logic [7:0] address);
    @(negedge cfg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait_ack(1'b1);
    @(negedge cfg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    watching = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (400) @(negedge core_clk);
    register_read(8'h03);
    register_read(8'h04);
    repeat (WATCH_CYCLES - 400) @(negedge core_clk);
    if (sent == 0) begin
      $error("xprop: the engine took no beat");
    end
    $display("xprop: %0d cycles watched, %0d with an unknown control output, %0d beats sent",
             watched, unknown, sent);
    $finish;
  end

endmodule
