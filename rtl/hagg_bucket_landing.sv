module hagg_bucket_landing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lk_valid,
  input  logic [63:0] lk_key,
  input  logic [31:0] lk_value,
  input  logic [7:0]  lk_set,
  input  logic        take,
  output logic        head_valid,
  output logic [63:0] head_key,
  output logic [31:0] head_value,
  output logic [7:0]  head_set,
  output logic        lk_credit
);

  // The feed keeps at most three tuples outstanding, so the port register and two slots hold
  // every tuple that can be on its way.
  localparam int DEPTH = 2;
  localparam int CAPACITY = DEPTH + 1;

  logic        in_valid;
  logic [63:0] in_key;
  logic [31:0] in_value;
  logic [7:0]  in_set;

  logic [103:0]     slot_data [DEPTH];
  logic [95:0]      queue_head;
  logic [7:0]       second_set;
  logic [7:0]       queue_set;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [1:0]       count;
  logic             direct;
  logic             push;
  logic             pop;
  logic             hold;
  logic             port_clk;

  // A tuple leaves the port register in the cycle after it lands, to the table or into the
  // queue. Only with the queue full does it stay, and then the link has no credit left.
  assign direct = take && count == 2'd0;
  assign pop    = take && count != 2'd0;
  assign push   = in_valid && !direct && (count != 2'(DEPTH) || pop);
  assign hold   = in_valid && !direct && !push;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lk_valid || hold;
    end
  end

  hagg_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_key   <= lk_key;
    in_value <= lk_value;
    in_set   <= lk_set;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic         slot_clk;
    logic [103:0] data;

    hagg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= {in_set, in_value, in_key};
    end

    assign slot_data[i] = data;
  end

  // queue head
  assign head_valid = in_valid || count != 2'd0;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_head = queue_head | (slot_data[i][95:0] & {96{read_slot[i]}});
    end
  end

  always_comb begin
    if (count != 2'd0) begin
      {head_value, head_key} = queue_head;
    end else begin
      {head_value, head_key} = {in_value, in_key};
    end
  end

  // The set of the queue head has its own register, so that the macro address waits for no
  // slot select.
  always_comb begin
    second_set = '0;
    for (int i = 0; i < DEPTH; i++) begin
      second_set = second_set | (slot_data[i][103:96] & {8{read_slot[(i+DEPTH-1)%DEPTH]}});
    end
  end

  always_ff @(posedge clk) begin
    if (count == 2'd0 || (pop && count == 2'd1)) begin
      queue_set <= in_set;
    end else if (pop) begin
      queue_set <= second_set;
    end
  end

  assign head_set = (count != 2'd0) ? queue_set : in_set;

  // one-hot pointers and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      count      <= 2'd0;
      lk_credit  <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count     <= count + 2'(push) - 2'(pop);
      lk_credit <= take;
    end
  end

  landing_room: assert property (@(posedge clk) disable iff (!rst_n)
    lk_valid |-> 4'(in_valid) + 4'(count) - 4'(take) < 4'(CAPACITY));

endmodule
