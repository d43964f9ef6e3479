module hagg_csr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             request_write,
  input  logic [7:0]       request_addr,
  input  logic [23:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      holding,
  input  logic [3:0]       st_ready,
  input  logic [3:0]       st_hit,
  input  logic [3:0]       st_alloc,
  input  logic [1:0]       accepted,
  input  logic [1:0]       transferred,
  input  logic [3:0]       sw_start,
  input  logic             flush_busy,
  input  logic             sweep_active,
  input  logic [1:0]       sweep_partition,
  input  logic [3:0][10:0] fill,
  input  logic [3:0][16:0] heat,
  output logic [10:0]      watermark,
  output logic [23:0]      interval,
  output logic             flush_write,
  output logic             accept_enable
);

  localparam logic [7:0] ADDR_CTRL           = 8'h00;
  localparam logic [7:0] ADDR_WATERMARK      = 8'h01;
  localparam logic [7:0] ADDR_SWEEP_INTERVAL = 8'h02;
  localparam logic [7:0] ADDR_STATUS         = 8'h03;
  localparam logic [7:0] ADDR_TUPLES_IN      = 8'h04;
  localparam logic [7:0] ADDR_PARTIALS_OUT   = 8'h05;
  localparam logic [7:0] ADDR_HITS           = 8'h06;
  localparam logic [7:0] ADDR_ALLOCS         = 8'h07;
  localparam logic [7:0] ADDR_SWEEPS         = 8'h08;

  logic        request_sync;
  logic        execute;
  logic        write_hit_ctrl;
  logic        write_hit_watermark;
  logic        write_hit_interval;
  logic        watermark_clk;
  logic        interval_clk;
  logic        holding_clk;
  logic        enable;
  logic [3:0]  ready;
  logic [3:0]  hit;
  logic [3:0]  alloc;
  logic [31:0] tuples_in;
  logic [31:0] partials_out;
  logic [31:0] hits;
  logic [31:0] allocs;
  logic [31:0] sweeps;
  logic [31:0] read_value;

  hagg_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // one execution per rising request, again after a core reset
  assign execute = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // configuration
  assign write_hit_ctrl      = execute && request_write && request_addr == ADDR_CTRL;
  assign write_hit_watermark = execute && request_write && request_addr == ADDR_WATERMARK;
  assign write_hit_interval  = execute && request_write && request_addr == ADDR_SWEEP_INTERVAL;
  assign flush_write         = write_hit_ctrl && request_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (write_hit_ctrl) begin
      enable <= request_wdata[0];
    end
  end

  hagg_clock_gate u_watermark_gate (
    .clk         (clk),
    .enable      (!rst_n || write_hit_watermark),
    .test_enable (scan_en),
    .gated_clk   (watermark_clk)
  );

  always_ff @(posedge watermark_clk) begin
    if (!rst_n) begin
      watermark <= '0;
    end else begin
      watermark <= request_wdata[10:0];
    end
  end

  hagg_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (!rst_n || write_hit_interval),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (!rst_n) begin
      interval <= '0;
    end else begin
      interval <= request_wdata[23:0];
    end
  end

  // partition events and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= '0;
      hit          <= '0;
      alloc        <= '0;
      tuples_in    <= '0;
      partials_out <= '0;
      hits         <= '0;
      allocs       <= '0;
      sweeps       <= '0;
    end else begin
      ready        <= st_ready;
      hit          <= st_hit;
      alloc        <= st_alloc;
      tuples_in    <= tuples_in + 32'(accepted);
      partials_out <= partials_out + 32'(transferred);
      hits         <= hits + 32'(hit[0]) + 32'(hit[1]) + 32'(hit[2]) + 32'(hit[3]);
      allocs       <= allocs + 32'(alloc[0]) + 32'(alloc[1]) + 32'(alloc[2]) + 32'(alloc[3]);
      sweeps       <= sweeps + 32'(|sw_start);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= enable && &ready && !flush_busy;
    end
  end

  // read path
  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_CTRL:           read_value[0] = enable;
      ADDR_WATERMARK:      read_value[10:0] = watermark;
      ADDR_SWEEP_INTERVAL: read_value[23:0] = interval;
      ADDR_STATUS:         read_value[5:0] = {sweep_partition, 1'b0, sweep_active, flush_busy, &ready};
      ADDR_TUPLES_IN:      read_value = tuples_in;
      ADDR_PARTIALS_OUT:   read_value = partials_out;
      ADDR_HITS:           read_value = hits;
      ADDR_ALLOCS:         read_value = allocs;
      ADDR_SWEEPS:         read_value = sweeps;
      8'h10, 8'h11, 8'h12, 8'h13: read_value[10:0] = fill[request_addr[1:0]];
      8'h14, 8'h15, 8'h16, 8'h17: read_value[16:0] = heat[request_addr[1:0]];
      default:             read_value = '0;
    endcase
  end

  // The holding register has no reset, so that a core reset between the
  // acknowledge and the cfg capture cannot clear the value on its way.
  hagg_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (execute && !request_write),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= read_value;
  end

endmodule
