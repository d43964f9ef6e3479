module hagg_dispatch (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic              head_pair,
  input  logic [1:0][1:0]   head_partition,
  input  logic [1:0][103:0] head_tuple,
  output logic              head_take,
  input  logic [3:0]        fifo_pop,
  output logic [3:0]        fifo_empty,
  output logic [3:0][103:0] fifo_head,
  output logic              empty
);

  localparam int DEPTH = 8;

  logic [3:0][3:0]   room;
  logic [3:0][3:0]   room_kept;
  logic [3:0][3:0]   room_spent;
  logic [3:0]        lane0_hit;
  logic [3:0]        lane1_hit;
  logic [3:0]        fits;
  logic              issue_clk;
  logic [3:0]        issue_write0;
  logic [3:0]        issue_write1;
  logic [1:0][103:0] issue_tuple;

  // room check
  for (genvar part = 0; part < 4; part++) begin : g_room
    assign lane0_hit[part] = head_partition[0] == 2'(part);
    assign lane1_hit[part] = head_pair && head_partition[1] == 2'(part);
    assign fits[part]      = lane0_hit[part] & lane1_hit[part] ? room[part] >= 4'd2
                           : lane0_hit[part] | lane1_hit[part] ? room[part] != 4'd0
                           : 1'b1;

    // room is FIFO space not yet promised to a beat
    assign room_kept[part]  = room[part] + {3'b0, fifo_pop[part]};
    assign room_spent[part] = room_kept[part] - {3'b0, lane0_hit[part]} - {3'b0, lane1_hit[part]};

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        room[part] <= 4'(DEPTH);
      end else begin
        room[part] <= head_take ? room_spent[part] : room_kept[part];
      end
    end

    room_in_range : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
      room[part] <= 4'(DEPTH));
  end

  assign head_take = head_valid & (&fits);

  // issue register, with the crossbar selects already decoded
  hagg_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_tuple <= head_tuple;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_write0 <= 4'b0;
      issue_write1 <= 4'b0;
    end else begin
      issue_write0 <= head_take ? lane0_hit : 4'b0;
      issue_write1 <= head_take ? lane1_hit : 4'b0;
    end
  end

  // crossbar and FIFOs
  for (genvar part = 0; part < 4; part++) begin : g_fifo
    hagg_fifo u_fifo (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .write0   (issue_write0[part]),
      .write1   (issue_write1[part]),
      .data0    (issue_tuple[0]),
      .data1    (issue_tuple[1]),
      .pop      (fifo_pop[part]),
      .empty    (fifo_empty[part]),
      .head     (fifo_head[part])
    );
  end

  assign empty = issue_write0 == 4'b0 && issue_write1 == 4'b0 && (&fifo_empty);

endmodule
