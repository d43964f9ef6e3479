module hagg_spill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              gather_valid,
  input  logic [3:0]        gather_mask,
  input  logic [511:0]      gather_data,
  input  logic              reserve,
  output logic              space,
  output logic              has_one,
  output logic              has_two,
  output logic [127:0]      first_entry,
  output logic [127:0]      second_entry,
  input  logic              take_one,
  input  logic              take_two,
  output logic              empty
);

  logic         word_valid;
  logic [3:0]   word_mask;
  logic [511:0] word_data;
  logic         word_clk;
  logic         write;
  logic         zero_return;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   read_pointer_plus_one;
  logic [7:0]   count;
  logic [7:0]   free_words;
  logic [3:0]   mask_store [128];
  logic [3:0]   head_mask;
  logic         head_loaded;
  logic         read_enable;
  logic [511:0] read_word;
  logic [3:0]   offer_mask;
  logic [3:0]   first_way;
  logic [3:0]   rest_mask;
  logic [3:0]   second_way;
  logic         has_three;
  logic [3:0]   cleared;
  logic [3:0]   remaining;
  logic         advance;

  // gather register
  hagg_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (gather_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= gather_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_mask  <= '0;
    end else begin
      word_valid <= gather_valid;
      word_mask  <= gather_mask;
    end
  end

  // empty sets return their reservation
  assign write       = word_valid && word_mask != 4'd0;
  assign zero_return = word_valid && word_mask == 4'd0;

  // The head word is read in every cycle while the buffer holds a word, because
  // the macro output is unknown in a cycle after a cycle without a read.
  assign read_enable = count != 8'd0;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    hagg_regfile_128x64 u_regfile (
      .clk   (clk),
      .wen   (write),
      .waddr (write_pointer),
      .wdata (word_data[64*bank +: 64]),
      .ren   (read_enable),
      .raddr (read_pointer),
      .rdata (read_word[64*bank +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (write) begin
      mask_store[write_pointer] <= word_mask;
    end
  end

  // head word offer
  assign offer_mask = head_loaded ? head_mask : 4'd0;
  assign first_way  = offer_mask & (~offer_mask + 4'd1);
  assign rest_mask  = offer_mask & ~first_way;
  assign second_way = rest_mask & (~rest_mask + 4'd1);
  assign has_one    = offer_mask != 4'd0;
  assign has_two    = rest_mask != 4'd0;
  assign has_three  = (rest_mask & ~second_way) != 4'd0;

  always_comb begin
    first_entry  = '0;
    second_entry = '0;
    for (int way = 0; way < 4; way++) begin
      first_entry  = first_entry | ({128{first_way[way]}} & read_word[128*way +: 128]);
      second_entry = second_entry | ({128{second_way[way]}} & read_word[128*way +: 128]);
    end
  end

  assign cleared   = (take_one ? first_way : 4'd0) | (take_two ? second_way : 4'd0);
  assign remaining = head_mask & ~cleared;
  assign advance   = take_one && (!has_two || (take_two && !has_three));

  // pointers and head word
  // The pointer to the next word is a register of its own, so that the mask read
  // for the next head starts at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer         <= '0;
      read_pointer          <= '0;
      read_pointer_plus_one <= 7'd1;
      count                 <= '0;
      head_loaded           <= 1'b0;
      head_mask             <= '0;
    end else begin
      write_pointer <= write_pointer + 7'(write);
      count         <= count + 8'(write) - 8'(advance);
      head_loaded   <= read_enable && !advance;
      if (advance) begin
        read_pointer          <= read_pointer_plus_one;
        read_pointer_plus_one <= read_pointer_plus_one + 7'd1;
      end
      if (count == 8'd0) begin
        head_mask <= word_mask;
      end else if (advance) begin
        head_mask <= count == 8'd1 ? word_mask : mask_store[read_pointer_plus_one];
      end else begin
        head_mask <= remaining;
      end
    end
  end

  // free words less reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_words <= 8'd128;
    end else begin
      free_words <= free_words - 8'(reserve) + 8'(advance) + 8'(zero_return);
    end
  end

  assign space = free_words != 8'd0;
  assign empty = count == 8'd0 && !word_valid;

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write && count == 8'd128));
  no_overreserve : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(reserve && free_words == 8'd0));
  free_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_words <= 8'd128);
  take_offered : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take_one && !has_one) && !(take_two && !has_two));

endmodule
