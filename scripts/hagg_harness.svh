  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [1:0]   in_valid = 2'b00;
  logic         in_ready;
  logic [63:0]  in_key0 = '0;
  logic [31:0]  in_value0 = '0;
  logic [63:0]  in_key1 = '0;
  logic [31:0]  in_value1 = '0;
  logic [1:0]   out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_entry0;
  logic [127:0] out_entry1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  hagg dut (.*);

  // core_clk 943 ps, cfg_clk 5 ns
  initial forever begin
    #471 core_clk = 1'b1;
    #472 core_clk = 1'b0;
  end

  initial forever begin
    #2500 cfg_clk = ~cfg_clk;
  end
