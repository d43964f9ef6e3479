module hagg_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_alive,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [23:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [23:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] holding
);

  logic acknowledge_sync;
  logic take;
  logic finish;
  logic restart;
  logic request_intact;
  logic request_clk;
  logic rdata_clk;

  hagg_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A new request is taken only once the core has dropped its acknowledge, so the
  // core never sees the address or data change under a request it may still run.
  assign take   = reg_req && !request && !reg_ack && !acknowledge_sync;

  // A core reset during a request may clear what the core has just written, so such a
  // request is not acknowledged. It is dropped once the core answers and taken again, and
  // the core runs it a second time on the values after its reset.
  assign finish  = request && acknowledge_sync && core_alive && request_intact;
  assign restart = request && acknowledge_sync && core_alive && !request_intact;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request        <= 1'b0;
      request_intact <= 1'b0;
      reg_ack        <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (finish || restart) begin
        request <= 1'b0;
      end

      if (take) begin
        request_intact <= 1'b1;
      end else if (!core_alive) begin
        request_intact <= 1'b0;
      end

      if (!core_alive) begin
        reg_ack <= 1'b0;
      end else if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req && !acknowledge_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The request fields have no reset, so that a cfg reset cannot change what a
  // request already seen by the core carries.
  hagg_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // read data, taken from the core holding register after its acknowledge
  hagg_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (!rst_n || (finish && !request_write)),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= holding;
    end
  end

endmodule
