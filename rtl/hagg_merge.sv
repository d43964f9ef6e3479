module hagg_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        pq_valid,
  input  logic [3:0][127:0] pq_entry,
  output logic [3:0]        pq_credit,
  input  logic              spill_has_one,
  input  logic              spill_has_two,
  input  logic [127:0]      spill_first,
  input  logic [127:0]      spill_second,
  output logic              spill_take_one,
  output logic              spill_take_two,
  input  logic              beat_ready,
  output logic [1:0]        beat_valid,
  output logic [127:0]      beat_entry0,
  output logic [127:0]      beat_entry1,
  output logic              empty
);

  // sources 0 to 3 are the partitions, source 4 the spill buffer
  logic [4:0]        has_one;
  logic [4:0][127:0] head_entry;
  logic [4:0]        take;
  logic              spill_second_select;
  logic [2:0]        pointer;
  logic              first_found;
  logic              second_found;
  logic [4:0]        rotated;
  logic [4:0]        first_step;
  logic [4:0]        rest;
  logic [4:0]        second_step;
  logic [4:0]        first_hot;
  logic [4:0]        second_hot;
  logic [3:0]        last_hot;

  for (genvar partition = 0; partition < 4; partition++) begin : g_receive
    hagg_receive u_receive (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .pq_valid     (pq_valid[partition]),
      .pq_entry     (pq_entry[partition]),
      .pq_credit    (pq_credit[partition]),
      .take         (take[partition]),
      .has_entry    (has_one[partition]),
      .head_entry   (head_entry[partition])
    );
  end

  assign has_one[4]    = spill_has_one;
  assign head_entry[4] = spill_first;

  // sources in round-robin order from the pointer
  always_comb begin
    case (pointer)
      3'd1:    rotated = {has_one[0], has_one[4:1]};
      3'd2:    rotated = {has_one[1:0], has_one[4:2]};
      3'd3:    rotated = {has_one[2:0], has_one[4:3]};
      3'd4:    rotated = {has_one[3:0], has_one[4]};
      default: rotated = has_one;
    endcase
  end

  // first two sources with an entry, turned back to source order
  assign first_step   = rotated & (~rotated + 5'd1);
  assign rest         = rotated & ~first_step;
  assign second_step  = rest & (~rest + 5'd1);
  assign first_found  = rotated != 5'd0;
  assign second_found = rest != 5'd0;

  always_comb begin
    case (pointer)
      3'd1: begin
        first_hot  = {first_step[3:0], first_step[4]};
        second_hot = {second_step[3:0], second_step[4]};
      end
      3'd2: begin
        first_hot  = {first_step[2:0], first_step[4:3]};
        second_hot = {second_step[2:0], second_step[4:3]};
      end
      3'd3: begin
        first_hot  = {first_step[1:0], first_step[4:2]};
        second_hot = {second_step[1:0], second_step[4:2]};
      end
      3'd4: begin
        first_hot  = {first_step[0], first_step[4:1]};
        second_hot = {second_step[0], second_step[4:1]};
      end
      default: begin
        first_hot  = first_step;
        second_hot = second_step;
      end
    endcase
  end

  // A partition makes at most one partial every other cycle, so it gives one
  // entry per beat. The spill buffer alone can give two, when no other source
  // has an entry.
  assign spill_second_select = !second_found && first_hot[4] && spill_has_two;
  assign take                = beat_ready ? first_hot | second_hot : 5'd0;
  assign spill_take_one      = take[4];
  assign spill_take_two      = beat_ready && spill_second_select;

  always_comb begin
    beat_entry0 = '0;
    beat_entry1 = spill_second_select ? spill_second : '0;
    for (int index = 0; index < 5; index++) begin
      beat_entry0 = beat_entry0 | ({128{first_hot[index]}} & head_entry[index]);
      beat_entry1 = beat_entry1 | ({128{second_hot[index]}} & head_entry[index]);
    end
  end

  assign beat_valid[0] = first_found;
  assign beat_valid[1] = second_found || spill_second_select;

  // the pointer moves past the last source served, to 0 after the spill buffer
  assign last_hot = second_found ? second_hot[3:0] : first_hot[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (beat_ready && first_found) begin
      pointer <= {last_hot[3], last_hot[2] | last_hot[1], last_hot[2] | last_hot[0]};
    end
  end

  assign empty = !(|has_one);

  pointer_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pointer <= 3'd4);

endmodule
