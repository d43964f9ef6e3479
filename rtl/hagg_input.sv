module hagg_input (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_key0,
  input  logic [31:0]      in_value0,
  input  logic [63:0]      in_key1,
  input  logic [31:0]      in_value1,
  input  logic             accept_enable,
  output logic [1:0]       accepted,
  output logic             drained,
  output logic [3:0]       lk_valid,
  output logic [3:0][63:0] lk_key,
  output logic [3:0][31:0] lk_value,
  output logic [3:0][7:0]  lk_set,
  input  logic [3:0]       lk_credit
);

  logic              head_valid;
  logic              head_pair;
  logic [1:0][1:0]   head_partition;
  logic [1:0][103:0] head_tuple;
  logic              head_take;
  logic              ingress_empty;
  logic              dispatch_empty;
  logic [3:0]        fifo_pop;
  logic [3:0]        fifo_empty;
  logic [3:0][103:0] fifo_head;
  logic [3:0]        feed_idle;
  logic              phase;
  logic [5:0]        in_flight;
  logic [5:0]        sent;

  hagg_ingress u_ingress (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_key0        (in_key0),
    .in_value0      (in_value0),
    .in_key1        (in_key1),
    .in_value1      (in_value1),
    .accept_enable  (accept_enable),
    .accepted       (accepted),
    .head_valid     (head_valid),
    .head_pair      (head_pair),
    .head_partition (head_partition),
    .head_tuple     (head_tuple),
    .head_take      (head_take),
    .empty          (ingress_empty)
  );

  hagg_dispatch u_dispatch (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_pair      (head_pair),
    .head_partition (head_partition),
    .head_tuple     (head_tuple),
    .head_take      (head_take),
    .fifo_pop       (fifo_pop),
    .fifo_empty     (fifo_empty),
    .fifo_head      (fifo_head),
    .empty          (dispatch_empty)
  );

  // read slot phase, the same flop as in every partition
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_feed
    hagg_feed u_feed (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .phase      (phase),
      .fifo_empty (fifo_empty[part]),
      .fifo_head  (fifo_head[part]),
      .fifo_pop   (fifo_pop[part]),
      .lk_valid   (lk_valid[part]),
      .lk_key     (lk_key[part]),
      .lk_value   (lk_value[part]),
      .lk_set     (lk_set[part]),
      .lk_credit  (lk_credit[part]),
      .idle       (feed_idle[part])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= ingress_empty & dispatch_empty & (&feed_idle);
    end
  end

  // tuples between the port and the links, for the checks alone
  assign sent = {5'b0, lk_valid[0]} + {5'b0, lk_valid[1]} + {5'b0, lk_valid[2]} + {5'b0, lk_valid[3]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
    end else begin
      in_flight <= in_flight + {4'b0, accepted} - sent;
    end
  end

  none_lost : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !drained || in_flight == 6'd0);

  none_doubled : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    sent <= in_flight + {4'b0, accepted});

endmodule
