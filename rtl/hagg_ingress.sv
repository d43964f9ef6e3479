module hagg_ingress (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        in_valid,
  output logic              in_ready,
  input  logic [63:0]       in_key0,
  input  logic [31:0]       in_value0,
  input  logic [63:0]       in_key1,
  input  logic [31:0]       in_value1,
  input  logic              accept_enable,
  output logic [1:0]        accepted,
  output logic              head_valid,
  output logic              head_pair,
  output logic [1:0][1:0]   head_partition,
  output logic [1:0][103:0] head_tuple,
  input  logic              head_take,
  output logic              empty
);

  localparam int SKID = 3;

  logic                        enable_q;
  logic                        ready_next;
  logic                        port_clk;
  logic                        port_taken;
  logic                        port_beat;
  logic [1:0]                  port_valid;
  logic [1:0][63:0]            port_key;
  logic [1:0][31:0]            port_value;
  logic [1:0][1:0]             port_partition;
  logic [1:0][7:0]             port_set;
  logic [1:0][103:0]           port_tuple;
  logic                        skid_push;
  logic                        skid_pop;
  logic [SKID-1:0]             skid_valid;
  logic [SKID-1:0]             skid_kept;
  logic [SKID-1:0]             skid_valid_next;
  logic [SKID-1:0]             skid_pair;
  logic [SKID-1:0][1:0][1:0]   skid_partition;
  logic [SKID-1:0][1:0][103:0] skid_tuple;

  // port register, no logic ahead of it
  hagg_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_valid    <= in_valid;
    port_key[0]   <= in_key0;
    port_value[0] <= in_value0;
    port_key[1]   <= in_key1;
    port_value[1] <= in_value1;
  end

  assign port_beat = port_taken & port_valid[0];

  // hash per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    hagg_hash u_hash (
      .key       (port_key[lane]),
      .partition (port_partition[lane]),
      .set       (port_set[lane])
    );

    assign port_tuple[lane] = {port_set[lane], port_value[lane], port_key[lane]};
  end

  // every beat passes through the skid, which shifts toward its head in
  // entry 0, so that the room check starts from flops (skid_valid is a
  // thermometer code of the entries in use)
  assign skid_pop        = head_take;
  assign skid_push       = port_beat;
  assign skid_kept       = skid_pop ? skid_valid >> 1 : skid_valid;
  assign skid_valid_next = skid_push ? {skid_kept[SKID-2:0], 1'b1} : skid_kept;

  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic              entry_clk;
    logic              load_port;
    logic              load_next;
    logic              stored_pair;
    logic [1:0][1:0]   stored_partition;
    logic [1:0][103:0] stored_tuple;

    if (entry == 0) begin : g_first
      assign load_port = skid_push & ~skid_kept[0];
    end else begin : g_later
      assign load_port = skid_push & skid_kept[entry-1] & ~skid_kept[entry];
    end

    if (entry == SKID - 1) begin : g_last
      assign load_next = 1'b0;

      always_ff @(posedge entry_clk) begin
        stored_pair      <= port_valid[1];
        stored_partition <= port_partition;
        stored_tuple     <= port_tuple;
      end
    end else begin : g_inner
      // the select is a flop, so head_take only reaches the gate
      assign load_next = skid_pop & skid_valid[entry+1];

      always_ff @(posedge entry_clk) begin
        stored_pair      <= skid_valid[entry+1] ? skid_pair[entry+1] : port_valid[1];
        stored_partition <= skid_valid[entry+1] ? skid_partition[entry+1] : port_partition;
        stored_tuple     <= skid_valid[entry+1] ? skid_tuple[entry+1] : port_tuple;
      end
    end

    hagg_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (load_port | load_next),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    assign skid_pair[entry]      = stored_pair;
    assign skid_partition[entry] = stored_partition;
    assign skid_tuple[entry]     = stored_tuple;
  end

  assign head_valid     = skid_valid[0];
  assign head_pair      = skid_pair[0];
  assign head_partition = skid_partition[0];
  assign head_tuple     = skid_tuple[0];

  // in_ready takes effect a cycle late, so the skid keeps room for the beat
  // that may be taken in this cycle and for one more
  assign ready_next = enable_q & ~skid_valid_next[SKID-1] & ~(in_ready & skid_valid_next[SKID-2]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_q   <= 1'b0;
      in_ready   <= 1'b0;
      port_taken <= 1'b0;
      skid_valid <= '0;
      accepted   <= 2'd0;
    end else begin
      enable_q   <= accept_enable;
      in_ready   <= ready_next;
      port_taken <= in_ready;
      skid_valid <= skid_valid_next;
      accepted   <= {port_beat & port_valid[1], port_beat & ~port_valid[1]};
    end
  end

  // empty also needs in_ready low in the next cycle, so that drained is
  // never high while a beat can be taken
  assign empty = ~in_ready & ~ready_next & ~port_beat & ~head_valid;

  // checks
  skid_no_overflow : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !skid_push || skid_pop || !skid_valid[SKID-1]);

  ready_follows_enable : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !in_ready || $past(enable_q));

endmodule
