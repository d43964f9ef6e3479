module hagg_fifo (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write0,
  input  logic         write1,
  input  logic [103:0] data0,
  input  logic [103:0] data1,
  input  logic         pop,
  output logic         empty,
  output logic [103:0] head
);

  localparam int DEPTH = 8;

  logic [2:0]              write_index;
  logic [2:0]              second_index;
  logic [2:0]              read_index;
  logic [3:0]              count;
  logic [DEPTH-1:0][103:0] entry;
  logic [1:0][103:0]       bank_data;

  // a second write lands behind the first, so lane order holds
  assign second_index = write_index + {2'b0, write0};

  // the two writes of a cycle land in entries of opposite parity, so each
  // half of the entries needs one select rather than one per entry
  assign bank_data[0] = write0 && !write_index[0] ? data0 : data1;
  assign bank_data[1] = write0 && write_index[0] ? data0 : data1;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic         load;
    logic [103:0] stored;

    assign load = write0 && write_index == 3'(index) || write1 && second_index == 3'(index);

    hagg_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_data[index % 2];
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      count       <= 4'd0;
    end else begin
      write_index <= write_index + {2'b0, write0} + {2'b0, write1};
      read_index  <= read_index + {2'b0, pop};
      count       <= count + {3'b0, write0} + {3'b0, write1} - {3'b0, pop};
    end
  end

  assign empty = count == 4'd0;
  assign head  = entry[read_index];

  // checks
  no_overflow : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    5'(count) + 5'(write0) + 5'(write1) - 5'(pop) <= 5'(DEPTH));

  no_underflow : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !pop || !empty);

endmodule
