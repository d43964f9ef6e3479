module hagg_bucket_latency_check (
  input logic clk,
  input logic rst_n,
  input logic lk_valid,
  input logic take,
  input logic table_read,
  input logic stall,
  input logic write_enable
);

  localparam int CAPACITY = 3;
  localparam int LIMIT = 6;
  localparam int READ_TO_WRITE = 3;

  logic [4:0]            now;
  logic [CAPACITY-1:0][4:0] stamp;
  logic [CAPACITY-1:0][4:0] shifted;
  logic [2:0]            count;
  logic [2:0]            resident;
  logic                  backlog;
  logic [4:0]            latency;

  // arrival cycles of the tuples in the landing queue, head first
  assign resident = count - 3'(take);

  always_comb begin
    shifted = stamp;
    if (take) begin
      for (int i = 0; i < CAPACITY - 1; i++) begin
        shifted[i] = stamp[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stamp <= shifted;
    if (lk_valid) begin
      stamp[resident] <= now;
    end
  end

  // A tuple that finds the queue behind a stall waits for that stall too. The mark stays until
  // the queue has emptied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now     <= 5'd0;
      count   <= 3'd0;
      backlog <= 1'b0;
    end else begin
      now     <= now + 5'd1;
      count   <= resident + 3'(lk_valid);
      backlog <= (backlog || stall) && resident != 3'd0;
    end
  end

  // port cycle to write-back cycle, both counted
  assign latency = now - stamp[0] + 5'(READ_TO_WRITE + 1);

  insert_latency: assert property (@(posedge clk) disable iff (!rst_n)
    table_read && !backlog |-> latency <= 5'(LIMIT));

  write_slot: assert property (@(posedge clk) disable iff (!rst_n)
    write_enable |-> $past(table_read, READ_TO_WRITE));

endmodule
