`timescale 1ns/1ps

interface hagg_tb_if;

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [1:0]   in_valid;
  logic         in_ready;
  logic [63:0]  in_key0;
  logic [31:0]  in_value0;
  logic [63:0]  in_key1;
  logic [31:0]  in_value1;
  logic [1:0]   out_valid;
  logic         out_ready;
  logic [127:0] out_entry0;
  logic [127:0] out_entry1;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

endinterface
