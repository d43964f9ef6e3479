`timescale 1ns/1ps

package hagg_host_pkg;

  import hagg_tb_pkg::*;
  import hagg_scoreboard_pkg::*;

  class hagg_host;

    virtual hagg_tb_if vif;

    // resets at the last cfg_clk edge
    bit   reset_at_edge;
    bit   reset_acted;
    int   cfg_reset_edges;
    int   core_reset_edges;
    int   cfg_resets;
    logic ack_before;

    // last transfer
    realtime req_time;
    realtime ack_time;
    longint  tuples_at_req;
    longint  tuples_at_ack;
    longint  entries_at_req;
    longint  entries_at_ack;

    function new(virtual hagg_tb_if vif);
      this.vif = vif;
      reset_at_edge = 1;
      reset_acted = 0;
      cfg_reset_edges = 0;
      core_reset_edges = 0;
      cfg_resets = 0;
      ack_before = 1'b0;
      req_time = 0;
      ack_time = 0;
      tuples_at_req = 0;
      tuples_at_ack = 0;
      entries_at_req = 0;
      entries_at_ack = 0;
    endfunction

    task run();
      vif.reg_req = 1'b0;
      vif.reg_write = 1'b0;
      vif.reg_addr = '0;
      vif.reg_wdata = '0;
      fork
        count_resets();
        watch_edges();
        watch_ack();
      join_none
    endtask

    task count_resets();
      forever begin
        @(negedge vif.cfg_rst_n);
        cfg_resets++;
      end
    endtask

    task watch_edges();
      forever begin
        @(posedge vif.cfg_clk);
        reset_at_edge = !vif.cfg_rst_n || !vif.core_rst_n;
        cfg_reset_edges = vif.cfg_rst_n ? 0 : cfg_reset_edges + 1;
        core_reset_edges = vif.core_rst_n ? 0 : core_reset_edges + 1;
      end
    endtask

    // an acknowledge may not rise on an edge with either domain in reset, and one that was already
    // high gets three edges to fall, the time a core reset needs to cross into cfg_clk
    task watch_ack();
      forever begin
        @(negedge vif.cfg_clk);
        if (cfg_reset_edges > 0) begin
          reset_acted = 1;
        end
        if (cfg_reset_edges > 0 || core_reset_edges >= 3) begin
          if (vif.reg_ack === 1'b0) begin
            pass("resets");
          end else begin
            if (cfg_reset_edges > 0) begin
              fail("resets", $sformatf("reg_ack is %b at cfg_clk edge %0d of a cfg_rst_n reset", vif.reg_ack,
                                       cfg_reset_edges));
            end else begin
              fail("resets", $sformatf("reg_ack is %b at cfg_clk edge %0d of a core_rst_n reset", vif.reg_ack,
                                       core_reset_edges));
            end
          end
        end else if ($isunknown(vif.reg_ack)) begin
          if (reset_acted) begin
            fail("registers", $sformatf("reg_ack is %b", vif.reg_ack));
          end
        end else if (vif.reg_ack && ack_before === 1'b0) begin
          if (reset_at_edge) begin
            fail("resets", "reg_ack rose on a cfg_clk edge with a domain in reset");
          end
          if (vif.reg_req !== 1'b1) begin
            fail("registers", "reg_ack rose with no request");
          end
        end
        ack_before = vif.reg_ack;
      end
    endtask

    // four-phase transfer
    task transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                  output bit aborted, input bit at_once = 0);
      int resets_before;
      int waited;

      aborted = 0;
      rdata = '0;

      waited = 0;
      while (vif.reg_ack !== 1'b0 || !vif.cfg_rst_n) begin
        @(negedge vif.cfg_clk);
        waited++;
        if (waited == 2000) begin
          fail("watchdog", "register port never became free");
          return;
        end
      end

      if (!at_once) begin
        @(posedge vif.cfg_clk);
        #1.0;
      end
      resets_before = cfg_resets;
      vif.reg_write = write;
      vif.reg_addr = addr;
      vif.reg_wdata = write ? wdata : $urandom;
      vif.reg_req = 1'b1;
      req_time = $realtime;
      tuples_at_req = board.tuples;
      entries_at_req = board.entries;

      waited = 0;
      forever begin
        @(negedge vif.cfg_clk);
        if (cfg_resets != resets_before) begin
          aborted = 1;
          break;
        end
        if (vif.reg_ack === 1'b1) begin
          rdata = vif.reg_rdata;
          ack_time = $realtime;
          tuples_at_ack = board.tuples;
          entries_at_ack = board.entries;
          if (!write && $isunknown(rdata)) begin
            fail("registers", $sformatf("read of 0x%02h returned %h", addr, rdata));
          end
          break;
        end
        waited++;
        if (waited == 2000) begin
          fail("watchdog", $sformatf("no acknowledge for a transfer to 0x%02h (write %b)", addr, write));
          vif.reg_req = 1'b0;
          return;
        end
      end

      if (aborted) begin
        vif.reg_req = 1'b0;
        return;
      end

      @(posedge vif.cfg_clk);
      #1.0;
      vif.reg_req = 1'b0;

      waited = 0;
      while (vif.reg_ack !== 1'b0 && vif.cfg_rst_n) begin
        @(negedge vif.cfg_clk);
        waited++;
        if (waited == 2000) begin
          fail("watchdog", "reg_ack did not fall after the request");
          return;
        end
      end
    endtask

    task wait_cfg_reset_end();
      while (!vif.cfg_rst_n) begin
        @(posedge vif.cfg_rst_n);
      end
    endtask

    // repeated after a cfg reset
    task write(input logic [7:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit aborted;
      do begin
        wait_cfg_reset_end();
        transfer(1'b1, addr, data, unused, aborted);
      end while (aborted);
    endtask

    task read(input logic [7:0] addr, output logic [31:0] data);
      bit aborted;
      do begin
        wait_cfg_reset_end();
        transfer(1'b0, addr, '0, data, aborted);
      end while (aborted);
    endtask

    task expect_value(input logic [7:0] addr, input logic [31:0] expected, input string family, input string where);
      logic [31:0] data;
      read(addr, data);
      if (data === expected) begin
        pass(family);
      end else begin
        fail(family, $sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", where, addr, data, expected));
      end
    endtask

  endclass

endpackage
