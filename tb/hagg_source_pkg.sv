`timescale 1ns/1ps

package hagg_source_pkg;

  import hagg_tb_pkg::*;
  import hagg_scoreboard_pkg::*;

  class hagg_source;

    virtual hagg_tb_if vif;

    beat_t beats [$];
    beat_t current;
    bit    holding;

    // idle share between beats
    int idle_percent;

    // tuples taken over the run
    longint accepted;

    // input closed by the test
    bit    closed;
    string closed_reason;

    logic ready_sample;

    function new(virtual hagg_tb_if vif);
      this.vif = vif;
      holding = 0;
      idle_percent = 0;
      accepted = 0;
      closed = 0;
      closed_reason = "";
      ready_sample = 0;
    endfunction

    task run();
      vif.in_valid = 2'b00;
      vif.in_key0 = '0;
      vif.in_value0 = '0;
      vif.in_key1 = '0;
      vif.in_value1 = '0;
      fork
        sample();
        drive();
      join_none
    endtask

    task sample();
      forever begin
        @(negedge vif.core_clk);
        ready_sample = vif.in_ready;
        if (holding && vif.core_rst_n && $isunknown(vif.in_ready)) begin
          fail("protocol", "in_ready is unknown");
        end
      end
    endtask

    function void present();
      if (beats.size() == 0 || ($urandom_range(99) < idle_percent)) begin
        vif.in_valid <= 2'b00;
        return;
      end
      current = beats.pop_front();
      holding = 1;
      vif.in_valid <= (current.lanes == 2) ? 2'b11 : 2'b01;
      vif.in_key0 <= current.key[0];
      vif.in_value0 <= current.value[0];
      vif.in_key1 <= (current.lanes == 2) ? current.key[1] : random_key();
      vif.in_value1 <= (current.lanes == 2) ? current.value[1] : $urandom;
    endfunction

    // a beat taken on an edge in core reset is lost, and is left to the reset checks
    task drive();
      forever begin
        @(posedge vif.core_clk);
        if (holding && ready_sample === 1'b1 && !vif.core_rst_n) begin
          holding = 0;
        end else if (holding && ready_sample === 1'b1) begin
          if (closed) begin
            fail("protocol", $sformatf("in_ready took a beat %s", closed_reason));
          end
          board.accept(current.key[0], current.value[0]);
          accepted++;
          if (current.lanes == 2) begin
            board.accept(current.key[1], current.value[1]);
            accepted++;
          end
          holding = 0;
        end
        if (!holding) begin
          #(core_period * 0.2);
          present();
        end
      end
    endtask

    function void push(beat_t beat);
      beats.push_back(beat);
    endfunction

    function int queued();
      return beats.size() + holding;
    endfunction

    function void drop_queue();
      beats.delete();
    endfunction

    task wait_empty(int limit_cycles = 100000);
      int waited = 0;
      while (queued() > 0) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited == limit_cycles) begin
          fail("watchdog", $sformatf("%0d beats were not taken in %0d cycles", queued(), limit_cycles));
          return;
        end
      end
    endtask

  endclass

endpackage
