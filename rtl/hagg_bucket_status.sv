module hagg_bucket_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit,
  input  logic        allocate,
  input  logic        heat_up,
  input  logic        sweep_finish,
  input  logic        idle,
  output logic [10:0] st_fill,
  output logic [16:0] st_heat,
  output logic        st_hit,
  output logic        st_alloc,
  output logic        st_idle
);

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_finish) begin
      st_fill <= 11'd0;
      st_heat <= 17'd0;
    end else begin
      st_fill <= st_fill + 11'(allocate);
      st_heat <= st_heat + 17'(heat_up);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_hit   <= 1'b0;
      st_alloc <= 1'b0;
      st_idle  <= 1'b0;
    end else begin
      st_hit   <= hit;
      st_alloc <= allocate;
      st_idle  <= idle;
    end
  end

endmodule
