`timescale 1ns/1ps

package hagg_sink_pkg;

  import hagg_tb_pkg::*;
  import hagg_scoreboard_pkg::*;

  class hagg_sink;

    virtual hagg_tb_if vif;

    ready_mode_t mode;
    int          ready_percent;
    int          stall_left;
    int          run_left;

    longint received;

    logic [1:0]   valid_sample;
    logic [127:0] entry0_sample;
    logic [127:0] entry1_sample;

    // refused beat
    bit           waiting;
    logic [1:0]   waiting_valid;
    logic [127:0] waiting_entry0;
    logic [127:0] waiting_entry1;

    int reset_edges;

    function new(virtual hagg_tb_if vif);
      this.vif = vif;
      mode = READY_HIGH;
      ready_percent = 50;
      stall_left = 0;
      run_left = 0;
      received = 0;
      valid_sample = 2'b00;
      entry0_sample = '0;
      entry1_sample = '0;
      waiting = 0;
      waiting_valid = 2'b00;
      waiting_entry0 = '0;
      waiting_entry1 = '0;
      reset_edges = 0;
    endfunction

    task run();
      vif.out_ready = 1'b0;
      fork
        sample();
        take();
      join_none
    endtask

    task sample();
      forever begin
        @(negedge vif.core_clk);
        valid_sample = vif.out_valid;
        entry0_sample = vif.out_entry0;
        entry1_sample = vif.out_entry1;

        if (reset_edges > 0 || !vif.core_rst_n) begin
          waiting = 0;
        end else if ($isunknown(vif.out_valid)) begin
          fail("protocol", $sformatf("out_valid is %b", vif.out_valid));
          valid_sample = 2'b00;
        end else begin
          if (vif.out_valid == 2'b10) begin
            fail("protocol", "out_valid is 2'b10");
          end
          if (vif.out_valid[0] && $isunknown(vif.out_entry0) || vif.out_valid[1] && $isunknown(vif.out_entry1)) begin
            fail("protocol", "a valid output entry has unknown bits");
          end
          if (waiting) begin
            if (vif.out_valid == waiting_valid && vif.out_entry0 == waiting_entry0
                && (!waiting_valid[1] || vif.out_entry1 == waiting_entry1)) begin
              pass("protocol");
            end else begin
              fail("protocol", $sformatf("refused beat changed from %b %h %h to %b %h %h", waiting_valid,
                                         waiting_entry0, waiting_entry1, vif.out_valid, vif.out_entry0,
                                         vif.out_entry1));
            end
          end
        end
      end
    endtask

    function logic next_ready();
      case (mode)
        READY_HIGH: return 1'b1;
        READY_LOW: return 1'b0;
        READY_RANDOM: return $urandom_range(99) < ready_percent;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
          end
          if (run_left > 0) begin
            run_left--;
            return $urandom_range(99) < 90;
          end
          stall_left = $urandom_range(200, 20);
          run_left = $urandom_range(150, 10);
          return 1'b0;
        end
      endcase
    endfunction

    task take();
      forever begin
        @(posedge vif.core_clk);
        reset_edges = vif.core_rst_n ? 0 : reset_edges + 1;
        waiting = 0;
        if (valid_sample[0] && vif.out_ready && !vif.core_rst_n) begin
          waiting = 0;
        end else if (valid_sample[0] && vif.out_ready) begin
          board.receive(entry_t'(entry0_sample));
          received++;
          if (valid_sample[1]) begin
            board.receive(entry_t'(entry1_sample));
            received++;
          end
        end else if (valid_sample[0] && reset_edges == 0) begin
          waiting = 1;
          waiting_valid = valid_sample;
          waiting_entry0 = entry0_sample;
          waiting_entry1 = entry1_sample;
        end
        #(core_period * 0.2);
        vif.out_ready <= next_ready();
      end
    endtask

  endclass

endpackage
