`timescale 1ns/1ps

package hagg_tests_pkg;

  import hagg_tb_pkg::*;
  import hagg_table_pkg::*;
  import hagg_scoreboard_pkg::*;
  import hagg_source_pkg::*;
  import hagg_sink_pkg::*;
  import hagg_host_pkg::*;

  typedef enum int {FEED_UNIFORM, FEED_POOL, FEED_FULL_SETS, FEED_PARTITION, FEED_BALANCED} feed_t;

  class hagg_tests;

    virtual hagg_tb_if vif;
    hagg_source        source;
    hagg_sink          sink;
    hagg_host          host;

    string   test;
    string   case_names;
    realtime watchdog_ns;

    // configuration as written
    logic [31:0] ctrl_value;
    logic [31:0] watermark_value;
    logic [31:0] interval_value;
    int          sweeps_expected;
    int          last_swept;

    // core reset and clear pass
    int      core_reset_edges;
    int      cycles_since_release;
    bit      clearing;
    bit      core_ready;
    realtime core_release_time;
    realtime core_assert_time;
    bit      beat_at_ready;

    // last flush entry seen
    bit flush_drained;

    // tuple generators
    bit          feeding;
    logic [63:0] pool [$];
    int          hot_keys;
    int          two_lane_percent;
    int          new_key_percent;
    int          feed_partition;
    bit          balanced_upper;

    // output beats by source while watching, the spill buffer as source 4
    bit          watching;
    longint      out_beats;
    int          swept_partition;
    bit          stored_keys [logic [63:0]];
    longint      watched_beat [$];
    int          watched_source [$];

    function new(virtual hagg_tb_if vif, string test, string case_names);
      this.vif = vif;
      this.test = test;
      this.case_names = case_names;
      source = new(vif);
      sink = new(vif);
      host = new(vif);
      watchdog_ns = 100000.0;
      feeding = 0;
      hot_keys = 0;
      two_lane_percent = 100;
      new_key_percent = 50;
      feed_partition = 0;
      balanced_upper = 0;
      watching = 0;
      out_beats = 0;
      swept_partition = -1;
      core_reset_edges = 0;
      cycles_since_release = 0;
      clearing = 0;
      core_ready = 0;
      core_release_time = 0;
      core_assert_time = 0;
      beat_at_ready = 0;
      flush_drained = 0;
      config_reset_values();
    endfunction

    task run();
      vif.core_rst_n = 1'b1;
      vif.cfg_rst_n = 1'b1;
      vif.scan_en = 1'b0;
      vif.scan_mode = 1'b0;
      vif.scan_in = $urandom;
      source.run();
      sink.run();
      host.run();
      fork
        watch_core();
        watch_output();
        watchdog();
      join_none

      case (test)
        "workload": test_workload();
        "sweep": test_sweep();
        "hazards": test_hazards();
        "stalls": test_stalls();
        "watermark": test_watermark();
        "registers": test_registers();
        "resets": test_resets();
        "reset_transfers": test_reset_transfers();
        "mixed": test_mixed();
        "cases": test_cases();
        "count_overflow": test_count_overflow();
        default: fail("setup", $sformatf("no test named %s", test));
      endcase
      finish_run();
    endtask

    // the ports get one edge after core_rst_n falls, the time an asynchronously asserted reset needs
    // to reach the port registers, before in_ready and out_valid must be low
    task watch_core();
      forever begin
        @(posedge vif.core_clk);
        core_reset_edges = vif.core_rst_n ? 0 : core_reset_edges + 1;
        if (vif.core_rst_n && clearing) begin
          cycles_since_release++;
        end

        @(negedge vif.core_clk);
        if (core_reset_edges > 0) begin
          if (vif.in_ready !== 1'b0 || vif.out_valid !== 2'b00) begin
            fail("resets", $sformatf("in_ready %b and out_valid %b in core reset", vif.in_ready, vif.out_valid));
          end else begin
            pass("resets");
          end
          board.core_reset();
          clearing = 1;
          core_ready = 0;
          cycles_since_release = 0;
        end else if (clearing && vif.core_rst_n && vif.in_ready === 1'b1) begin
          check(cycles_since_release >= CLEAR_CYCLES, "resets",
                $sformatf("in_ready rose %0d cycles after the core reset", cycles_since_release));
          clearing = 0;
          core_ready = 1;
          beat_at_ready = source.holding;
        end
      end
    endtask

    task watch_output();
      forever begin
        @(posedge vif.core_clk);
        if (watching && vif.core_rst_n && sink.valid_sample[0] && vif.out_ready) begin
          out_beats++;
          note_source(entry_t'(sink.entry0_sample));
          if (sink.valid_sample[1]) begin
            note_source(entry_t'(sink.entry1_sample));
          end
        end
      end
    endtask

    function void note_source(entry_t entry);
      int partition = key_partition(entry.key);
      watched_beat.push_back(out_beats);
      watched_source.push_back((partition == swept_partition && stored_keys.exists(entry.key)) ? 4 : partition);
    endfunction

    task watchdog();
      #1.0;
      while ($realtime < watchdog_ns) begin
        #100.0;
      end
      fail("watchdog", $sformatf("the run did not end within %0.0f ns", watchdog_ns));
      finish_run();
    endtask

    // run control

    task finish_run();
      $display("SUMMARY model: %0d hits, %0d overflows, %0d allocations, %0d set-full partials",
               board.outcomes[OUTCOME_HIT], board.outcomes[OUTCOME_OVERFLOW], board.outcomes[OUTCOME_ALLOC],
               board.outcomes[OUTCOME_FULL]);
      summary();
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL %0d errors", errors);
        $fatal(1, "BENCH FAIL");
      end
    endtask

    task core_cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task power_up();
      int core_length = $urandom_range(24, 8);
      int cfg_length = $urandom_range(8, 4);
      #0.01;
      vif.core_rst_n = 1'b0;
      vif.cfg_rst_n = 1'b0;
      fork
        begin
          repeat (core_length) @(posedge vif.core_clk);
          #(core_period * 0.37);
          vif.core_rst_n = 1'b1;
          core_release_time = $realtime;
        end
        begin
          repeat (cfg_length) @(posedge vif.cfg_clk);
          #1.0;
          vif.cfg_rst_n = 1'b1;
        end
      join
    endtask

    task assert_core_reset();
      @(posedge vif.core_clk);
      #(core_period * $urandom_range(85, 15) / 100.0);
      vif.core_rst_n = 1'b0;
      core_assert_time = $realtime;
    endtask

    task release_core_reset(int cycles);
      repeat (cycles) @(posedge vif.core_clk);
      #(core_period * 0.3);
      vif.core_rst_n = 1'b1;
      core_release_time = $realtime;
    endtask

    task reset_core(int cycles);
      assert_core_reset();
      release_core_reset(cycles);
    endtask

    task assert_cfg_reset();
      @(posedge vif.cfg_clk);
      #(cfg_period * $urandom_range(90, 10) / 100.0);
      vif.cfg_rst_n = 1'b0;
    endtask

    // released where the host raises a request
    task release_cfg_reset(int cycles);
      repeat (cycles) @(posedge vif.cfg_clk);
      #1.0;
      vif.cfg_rst_n = 1'b1;
    endtask

    task reset_cfg(int cycles);
      assert_cfg_reset();
      release_cfg_reset(cycles);
    endtask

    task wait_ready();
      int waited = 0;
      while (!core_ready) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited == 5000) begin
          fail("watchdog", "in_ready did not rise after the core reset");
          return;
        end
      end
    endtask

    // configuration

    task write_ctrl(logic [31:0] value);
      host.write(REG_CTRL, value);
      ctrl_value = value & 32'h1;
    endtask

    task write_watermark(logic [31:0] value);
      host.write(REG_WATERMARK, value);
      watermark_value = value & 32'h7ff;
    endtask

    task write_interval(logic [31:0] value);
      host.write(REG_SWEEP_INTERVAL, value);
      interval_value = value & 32'hff_ffff;
    endtask

    function void config_reset_values();
      ctrl_value = 32'h1;
      watermark_value = '0;
      interval_value = '0;
      sweeps_expected = 0;
      last_swept = 0;
    endfunction

    // a counter against its exact value, or otherwise within what the bench saw around the transfer
    task read_count(input string where, input logic [7:0] addr, input bit exact, input longint expected,
                    output logic [31:0] data);
      longint low = 0;
      longint high = -1;

      host.read(addr, data);
      case (addr)
        REG_TUPLES_IN: begin
          low = host.tuples_at_req;
          high = host.tuples_at_ack;
        end
        REG_PARTIALS_OUT: begin
          low = host.entries_at_req;
          high = host.entries_at_ack;
        end
        REG_HITS: high = board.counts_exact ? board.hits : -1;
        REG_ALLOCS: high = board.counts_exact ? board.allocs : -1;
        REG_FILL0, REG_FILL0 + 8'd1, REG_FILL0 + 8'd2, REG_FILL0 + 8'd3: high = SETS * WAYS;
        REG_HEAT0, REG_HEAT0 + 8'd1, REG_HEAT0 + 8'd2, REG_HEAT0 + 8'd3: high = SETS * WAYS * 127;
        default: ;
      endcase

      if (exact) begin
        check(data == expected[31:0], "registers",
              $sformatf("%s: register 0x%02h reads %0d, expected %0d", where, addr, data, expected));
      end else if (high >= 0) begin
        check(data >= low && data <= high, "registers",
              $sformatf("%s: register 0x%02h reads %0d, outside %0d to %0d", where, addr, data, low, high));
      end
    endtask

    // counters are exact only while idle, and otherwise lie between the counts at request and acknowledge
    task check_registers(string where, bit idle);
      logic [31:0] data;
      bit          all_exact = 1;

      for (int partition = 0; partition < 4; partition++) begin
        all_exact &= board.exact[partition];
      end

      host.expect_value(REG_CTRL, ctrl_value, "registers", where);
      host.expect_value(REG_WATERMARK, watermark_value, "registers", where);
      host.expect_value(REG_SWEEP_INTERVAL, interval_value, "registers", where);

      host.read(REG_STATUS, data);
      check(data[31:6] == 0 && data[3] == 0 && data[0] == core_ready, "registers",
            $sformatf("%s: STATUS reads 0x%08h", where, data));
      if (idle) begin
        check(data[1] == 0, "registers", $sformatf("%s: STATUS.flush_busy is set while idle", where));
      end
      if (idle && all_exact && last_swept >= 0) begin
        check(data[2] == 0 && data[5:4] == last_swept[1:0], "registers",
              $sformatf("%s: STATUS reads 0x%08h, expected sweep_active 0 and partition %0d", where, data,
                        last_swept));
      end

      read_count(where, REG_TUPLES_IN, idle, board.tuples, data);
      read_count(where, REG_PARTIALS_OUT, idle, board.entries, data);
      read_count(where, REG_HITS, idle && board.counts_exact, board.hits, data);
      read_count(where, REG_ALLOCS, idle && board.counts_exact, board.allocs, data);
      read_count(where, REG_SWEEPS, idle && sweeps_expected >= 0, sweeps_expected, data);
      check_tables(where, idle);
    endtask

    task check_tables(string where, bit idle);
      logic [31:0] data;
      for (int partition = 0; partition < 4; partition++) begin
        read_count(where, REG_FILL0 + 8'(partition), idle && board.exact[partition], board.tables[partition].fill,
                   data);
        read_count(where, REG_HEAT0 + 8'(partition), idle && board.exact[partition], board.tables[partition].heat(),
                   data);
      end
    endtask

    // traffic

    function logic [63:0] pool_key();
      if (hot_keys > 0 && $urandom_range(99) < 30) begin
        return pool[$urandom_range(hot_keys - 1)];
      end
      return pool[$urandom_range(pool.size() - 1)];
    endfunction

    function logic [63:0] full_sets_key();
      if ($urandom_range(99) < new_key_percent) begin
        return random_key();
      end
      return pool[$urandom_range(pool.size() - 1)];
    endfunction

    function beat_t make_beat(feed_t kind);
      logic [63:0] keys [2];
      bit two = $urandom_range(99) < two_lane_percent;
      for (int lane = 0; lane < 2; lane++) begin
        case (kind)
          FEED_POOL: keys[lane] = pool_key();
          FEED_FULL_SETS: keys[lane] = full_sets_key();
          FEED_PARTITION: keys[lane] = make_key(feed_partition, $urandom_range(SETS - 1), random_upper());
          FEED_BALANCED: keys[lane] = make_key(2 * balanced_upper + lane, $urandom_range(SETS - 1), random_upper());
          default: keys[lane] = random_key();
        endcase
      end
      if (kind == FEED_BALANCED) begin
        balanced_upper = !balanced_upper;
        two = 1;
      end
      if (two) begin
        return two_lanes(keys[0], $urandom, keys[1], $urandom);
      end
      return one_lane(keys[0], $urandom);
    endfunction

    task feed_loop(feed_t kind);
      while (feeding) begin
        while (source.beats.size() < 8) begin
          source.push(make_beat(kind));
        end
        @(posedge vif.core_clk);
      end
    endtask

    task start_feed(feed_t kind);
      feeding = 1;
      fork
        feed_loop(kind);
      join_none
    endtask

    task stop_feed();
      feeding = 0;
      source.drop_queue();
    endtask

    function void make_pool(int size, int hot);
      pool.delete();
      for (int index = 0; index < size; index++) begin
        pool.push_back(random_key());
      end
      hot_keys = hot;
    endfunction

    // drain
    task settle(int quiet = 200);
      longint seen;
      int waited = 0;
      source.wait_empty();
      while (board.pending() > 0) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited == 40000) begin
          fail("watchdog", $sformatf("%0d expected entries did not arrive", board.pending()));
          return;
        end
      end
      do begin
        seen = sink.received;
        core_cycles(quiet);
      end while (sink.received != seen);
    endtask

    function bit all_exact();
      for (int partition = 0; partition < 4; partition++) begin
        if (!board.exact[partition]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // input closed until the flush drains
    task close_until_drained();
      flush_drained = 0;
      source.closed = 1;
      source.closed_reason = "during a flush";
      fork
        begin
          while (!(board.balanced() && board.pending() == 0)) begin
            @(posedge vif.core_clk);
          end
          board.end_flush(watermark_value == 0 && interval_value == 0);
          flush_drained = 1;
          source.closed = 0;
        end
      join_none
    endtask

    // a flush ends only after its last entry has left, so a STATUS read that shows it ended must
    // find every entry already counted
    task flush(string where, int hold_cycles = 0);
      logic [31:0] status;
      ready_mode_t mode = sink.mode;
      bit          known = all_exact() && sweeps_expected >= 0;
      int          polls = 0;
      longint      held_from;

      if (hold_cycles > 0) begin
        sink.mode = READY_LOW;
      end
      board.start_flush();
      host.write(REG_CTRL, ctrl_value | 32'h2);
      close_until_drained();

      // STATUS polled while out_ready is held low
      if (hold_cycles > 0 && !flush_drained) begin
        held_from = cycle;
        while (cycle - held_from < hold_cycles) begin
          core_cycles($urandom_range(120, 40));
          host.read(REG_STATUS, status);
          check(status[1] == 1, "flush", $sformatf("%s: STATUS.flush_busy fell with out_ready held low %0d cycles",
                                                   where, cycle - held_from));
        end
        sink.mode = mode;
      end

      do begin
        host.read(REG_STATUS, status);
        polls++;
        if (polls == 2000) begin
          fail("watchdog", $sformatf("%s: the flush did not end", where));
          return;
        end
      end while (status[1]);
      if (!flush_drained) begin
        fail("flush", $sformatf("%s: STATUS.flush_busy fell before the last entry left", where));
        board.check_balanced(where);
      end else begin
        pass("flush");
      end
      sink.mode = mode;

      sweeps_expected = known ? sweeps_expected + board.flush_sweeps() : -1;
      if (!known) begin
        last_swept = -1;
      end else if (board.flush_last() >= 0) begin
        last_swept = board.flush_last();
      end
      if (!feeding && source.queued() == 0) begin
        for (int partition = 0; partition < 4; partition++) begin
          host.expect_value(REG_FILL0 + partition, 0, "flush", where);
        end
      end
    endtask

    // the limit is in cycles of the nominal core_clk, and stretches with a slower one
    function void set_watchdog(int limit_cycles);
      watchdog_ns = limit_cycles * ((core_period > 0.943) ? core_period : 0.943);
    endfunction

    task begin_test(int limit_cycles);
      set_watchdog(limit_cycles);
      power_up();
      wait_ready();
    endtask

    task end_test(string name, string where);
      stop_feed();
      settle();
      check_registers(where, 1);
      final_check(name);
    endtask

    // final flush
    task final_check(string where);
      sink.mode = READY_HIGH;
      flush(where);
      core_cycles(200);
      board.check_balanced(where);
      check_registers(where, 1);
    endtask

    task measure(int window, string figure, int minimum);
      longint  first = source.accepted;
      realtime start = $realtime;
      longint  rate;

      core_cycles(window);
      rate = (source.accepted - first) * 1000 / window;
      $display("FIGURE %s %0d", figure, rate);
      if (test == "workload") begin
        $display("FIGURE workload_start_ns %0d", longint'(start));
        $display("FIGURE workload_end_ns %0d", longint'($realtime));
      end
      check(rate >= minimum, "throughput", $sformatf("%s is %0d, below %0d", figure, rate, minimum));
      pass("review: throughput figures");
    endtask

    // tests

    task test_workload();
      begin_test(32000);
      sink.mode = READY_HIGH;
      two_lane_percent = 100;
      start_feed(FEED_UNIFORM);
      core_cycles(2000);
      measure(12000, "uniform_tuples_per_kcycle", 1600);
      end_test("workload", "after the workload");
    endtask

    // uniform keys never hit, so every heat is 0 and each interval sweep takes partition 0 while the
    // others keep exact partial sequences
    task test_sweep();
      logic [31:0] data;
      begin_test(32000);
      write_interval(8192);
      board.forget(0);
      sweeps_expected = -1;
      sink.mode = READY_HIGH;
      two_lane_percent = 100;
      start_feed(FEED_UNIFORM);
      core_cycles(2000);
      measure(12000, "sweep_tuples_per_kcycle", 1400);
      host.read(REG_SWEEPS, data);
      check(data >= 2, "sweep", $sformatf("SWEEPS reads %0d after %0d tuples", data, board.tuples));
      host.read(REG_STATUS, data);
      check(data[5:4] == 0, "sweep", $sformatf("interval sweep took partition %0d with every heat 0", data[5:4]));
      stop_feed();
      write_interval(0);
      final_check("sweep");
    endtask

    task push_ones(logic [63:0] key, int count);
      repeat (count) begin
        source.push(one_lane(key, $urandom));
      end
    endtask

    task test_hazards();
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] keys [$];
      logic [63:0] positive0;
      logic [63:0] negative1;
      logic [63:0] positive2;
      logic [63:0] negative3;

      begin_test(32000);
      sink.mode = READY_RANDOM;
      sink.ready_percent = 70;
      source.idle_percent = 0;
      case_new_key_twice();

      // same key back to back in one partition
      first = make_key(1, 17, random_upper());
      push_ones(first, 6);

      // same key in both lanes of one beat
      first = make_key(2, 33, random_upper());
      repeat (4) begin
        source.push(two_lanes(first, $urandom, first, $urandom));
      end
      source.push(two_lanes(first, $urandom, make_key(0, 33, random_upper()), $urandom));

      // same set, different keys, back to back
      first = make_key(3, 90, random_upper());
      second = make_key(3, 90, random_upper());
      source.push(one_lane(first, $urandom));
      source.push(one_lane(second, $urandom));
      source.push(two_lanes(first, $urandom, second, $urandom));
      source.push(two_lanes(second, $urandom, first, $urandom));
      source.push(one_lane(first, $urandom));
      source.push(one_lane(second, $urandom));

      // last free way, two beats and one beat
      keys.delete();
      for (int way = 0; way < 5; way++) begin
        keys.push_back(make_key(0, 120, random_upper()));
      end
      for (int way = 0; way < 5; way++) begin
        source.push(one_lane(keys[way], $urandom));
      end
      source.push(one_lane(keys[3], $urandom));
      source.push(one_lane(keys[4], $urandom));
      keys.delete();
      for (int way = 0; way < 5; way++) begin
        keys.push_back(make_key(1, 200, random_upper()));
      end
      for (int way = 0; way < 3; way++) begin
        source.push(one_lane(keys[way], $urandom));
      end
      source.push(two_lanes(keys[3], $urandom, keys[4], $urandom));
      source.push(two_lanes(keys[4], $urandom, keys[3], $urandom));

      // full set
      keys.delete();
      for (int way = 0; way < 12; way++) begin
        keys.push_back(make_key(2, 7, random_upper()));
      end
      for (int way = 0; way < 4; way++) begin
        source.push(one_lane(keys[way], $urandom));
      end
      for (int index = 4; index < 12; index++) begin
        source.push(two_lanes(keys[index], $urandom, keys[index % 4], $urandom));
        source.push(two_lanes(keys[index], $urandom, keys[index], $urandom));
      end

      // both lanes to one partition
      for (int index = 0; index < 60; index++) begin
        first = make_key(3, (index % 3 == 0) ? 5 : $urandom_range(255), random_upper());
        second = make_key(3, (index % 2 == 0) ? 5 : $urandom_range(255), random_upper());
        source.push(two_lanes(first, $urandom, second, $urandom));
      end

      // extreme keys and values
      source.push(two_lanes(64'h0, 32'h7fff_ffff, '1, 32'h8000_0000));
      source.push(two_lanes('1, 32'hffff_ffff, 64'h0, 32'h0));
      source.push(two_lanes('1, 32'h8000_0000, '1, 32'h8000_0000));
      source.push(one_lane(64'h0, 32'h8000_0000));
      source.push(two_lanes(64'h0, 32'h1, 64'h0, 32'h7fff_ffff));

      // gaps between beats
      source.wait_empty();
      source.idle_percent = 40;
      for (int index = 0; index < 40; index++) begin
        first = make_key($urandom_range(3), 9, random_upper());
        source.push(two_lanes(first, $urandom, first, $urandom));
        source.push(one_lane(first, $urandom));
      end
      source.wait_empty();
      source.idle_percent = 0;
      settle();
      check_registers("after the directed cases", 1);
      case_hit_ages();

      // sum overflow, upwards in partitions 0 and 2 and downwards in 1 and 3, with partition 0 reaching
      // the largest sum and partition 1 the smallest exactly before they overflow
      positive0 = make_key(0, 50, random_upper());
      negative1 = make_key(1, 60, random_upper());
      positive2 = make_key(2, 70, random_upper());
      negative3 = make_key(3, 80, random_upper());
      for (int index = 0; index < 4096; index++) begin
        while (source.beats.size() > 16) begin
          @(posedge vif.core_clk);
        end
        source.push(two_lanes(positive0, 32'h7fff_ffff, negative1, 32'h8000_0000));
        source.push(two_lanes(positive2, 32'h7fff_ffff, negative3, 32'h8000_0000));
      end
      source.push(two_lanes(positive0, 32'd4095, negative1, 32'd0));
      source.push(two_lanes(positive2, -32'sd5, negative3, 32'd3));
      source.push(two_lanes(positive0, 32'd1, negative1, -32'sd1));
      source.push(two_lanes(positive2, 32'h7fff_ffff, negative3, 32'h8000_0000));
      source.push(two_lanes(positive0, 32'h7fff_ffff, negative1, 32'h8000_0000));
      source.push(two_lanes(positive2, 32'h7fff_ffff, negative3, 32'h8000_0000));

      // the last beats must be taken before end_test drops the queue
      source.wait_empty();
      end_test("hazards", "after the sum overflows");
    endtask

    // One key per partition passes the 20-bit count. Values stay below 16 so that the sum cannot
    // overflow first, and the run takes about 2.1 million cycles.
    task test_count_overflow();
      string       name = "count overflow";
      int          tuples = COUNT_MAX + 3;
      logic [63:0] keys [4];
      logic [31:0] values [4];
      longint      first_sum [4];
      longint      restart_sum [4];
      entry_t      partial;
      entry_t      restarted;

      begin_test(2300000);
      sink.mode = READY_HIGH;
      two_lane_percent = 100;
      board.start_log();
      for (int partition = 0; partition < 4; partition++) begin
        keys[partition] = make_key(partition, $urandom_range(SETS - 1), random_upper());
        first_sum[partition] = 0;
        restart_sum[partition] = 0;
      end

      // lanes on different partitions, so that every partition takes a tuple every other cycle
      for (int index = 0; index < tuples; index++) begin
        while (source.beats.size() > 16) begin
          @(posedge vif.core_clk);
        end
        for (int partition = 0; partition < 4; partition++) begin
          values[partition] = $urandom_range(15);
          if (index < COUNT_MAX) begin
            first_sum[partition] += values[partition];
          end else begin
            restart_sum[partition] += values[partition];
          end
        end
        source.push(two_lanes(keys[0], values[0], keys[1], values[1]));
        source.push(two_lanes(keys[2], values[2], keys[3], values[3]));
      end
      source.wait_empty();
      settle();

      // the overflow partial before the flush
      for (int partition = 0; partition < 4; partition++) begin
        partial = make_entry(COUNT_MAX, first_sum[partition], keys[partition]);
        check(board.received_log[partition].size() == 1 && board.received_log[partition][0] == partial, name,
              $sformatf("partition %0d gave %0d partials, expected only %s", partition,
                        board.received_log[partition].size(), entry_text(partial)));
      end
      check(board.outcomes[OUTCOME_OVERFLOW] == 4, name,
            $sformatf("the model counted %0d overflows, expected 4", board.outcomes[OUTCOME_OVERFLOW]));
      check_registers("after the count overflows", 1);

      // the restarted entry at the flush
      final_check(name);
      for (int partition = 0; partition < 4; partition++) begin
        restarted = make_entry(tuples - COUNT_MAX, restart_sum[partition], keys[partition]);
        check(board.received_log[partition].size() == 2 && board.received_log[partition][1] == restarted, name,
              $sformatf("partition %0d flushed %s, expected %s", partition,
                        board.received_log[partition].size() == 2 ? entry_text(board.received_log[partition][1])
                                                                  : "no single entry",
                        entry_text(restarted)));
      end
      board.logging = 0;
      $display("count overflow: %0d tuples of each key in %0d cycles", tuples, cycle);
    endtask

    function int free_set(int partition, int first);
      for (int index = 0; index < SETS; index++) begin
        int set = (first + index) % SETS;
        bit used = 0;
        for (int way = 0; way < WAYS; way++) begin
          used |= board.tables[partition].valid[set][way];
        end
        if (!used) begin
          return set;
        end
      end
      return -1;
    endfunction

    // one empty set per partition gets a key in every way. way 1 stops one hit short of the
    // saturation, way 0 reaches it, and ways 2 and 3 pass it, way 3 last and back to back.
    task case_hit_ages();
      string       name = "hit-age saturation";
      int          hits [WAYS] = '{127, 126, 128, 130};
      int          set;
      logic [63:0] keys [4][WAYS];
      logic [63:0] order [$];

      for (int partition = 0; partition < 4; partition++) begin
        set = free_set(partition, 240);
        check(set >= 0, name, $sformatf("partition %0d has no empty set", partition));
        for (int way = 0; way < WAYS; way++) begin
          keys[partition][way] = make_key(partition, set, random_upper());
          order.push_back(keys[partition][way]);
        end
      end

      // hits in rounds over the ways, lanes on different partitions
      for (int round = 0; round < hits[3]; round++) begin
        for (int way = 0; way < WAYS; way++) begin
          for (int partition = 0; partition < 4; partition++) begin
            if (round < hits[way]) begin
              order.push_back(keys[partition][way]);
            end
          end
        end
      end
      for (int index = 0; index + 1 < order.size(); index += 2) begin
        while (source.beats.size() > 16) begin
          @(posedge vif.core_clk);
        end
        source.push(two_lanes(order[index], $urandom, order[index + 1], $urandom));
      end

      settle();
      check_tables(name, 1);
    endtask

    function int count_key(ref entry_t log [$], input logic [63:0] key);
      int total = 0;
      foreach (log[index]) begin
        total += log[index].key == key;
      end
      return total;
    endfunction

    function bit logged(ref entry_t log [$], input entry_t entry);
      foreach (log[index]) begin
        if (log[index] == entry) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // model case: new key twice back to back
    task case_new_key_twice();
      string       name = "model case: new key twice back to back";
      logic [63:0] twice;
      logic [31:0] values [2];
      logic [63:0] keys [5];
      logic [31:0] last_values [2];
      entry_t      pair;
      entry_t      refused;

      board.start_log();
      twice = make_key(1, 140, random_upper());
      values[0] = $urandom;
      values[1] = $urandom;
      source.push(two_lanes(twice, values[0], twice, values[1]));
      for (int index = 0; index < 5; index++) begin
        keys[index] = make_key(1, 141, random_upper());
      end
      for (int index = 0; index < 3; index++) begin
        source.push(one_lane(keys[index], $urandom));
      end
      last_values[0] = $urandom;
      last_values[1] = $urandom;
      source.push(two_lanes(keys[3], last_values[0], keys[4], last_values[1]));
      source.wait_empty();
      core_cycles(400);

      pair = make_entry(2, longint'($signed(values[0])) + longint'($signed(values[1])), twice);
      refused = make_entry(1, longint'($signed(last_values[1])), keys[4]);
      host.expect_value(REG_FILL0 + 1, 5, name, "one way for the pair and four for the filled set");
      check(board.received_log[1].size() == 1 && board.received_log[1][0] == refused, name,
            $sformatf("%0d partials of partition 1 before the flush, expected only %s", board.received_log[1].size(),
                      entry_text(refused)));

      settle();
      flush(name);
      check(count_key(board.received_log[1], twice) == 1 && logged(board.received_log[1], pair), name,
            $sformatf("the pair key left %0d times, expected once as %s", count_key(board.received_log[1], twice),
                      entry_text(pair)));
      check(count_key(board.received_log[1], keys[3]) == 1
            && logged(board.received_log[1], make_entry(1, longint'($signed(last_values[0])), keys[3])), name,
            "the first of the two new keys did not take the last free way");
      check(count_key(board.received_log[1], keys[4]) == 1, name, "the second of the two new keys left more than once");
      board.logging = 0;
    endtask

    // under the balanced stream every full partition makes a partial every other cycle, which is all
    // that the merge can take, so the spill buffer of the sweep gets its turns from the round robin alone
    task merge_fairness();
      string  name = "merge fairness";
      int     victim = 0;
      int     swept = 0;
      int     waited = 0;
      longint first = -1;
      longint last = -1;
      longint previous;
      longint widest;

      for (int partition = 1; partition < 4; partition++) begin
        if (board.tables[partition].heat() < board.tables[victim].heat()) begin
          victim = partition;
        end
      end
      stored_keys.delete();
      foreach (pool[index]) begin
        stored_keys[pool[index]] = 1;
      end
      swept_partition = victim;
      watched_beat.delete();
      watched_source.delete();
      board.forget(victim);

      // the stream runs until the last swept entry has left
      start_feed(FEED_BALANCED);
      core_cycles(200);
      watching = 1;
      write_watermark(SETS * WAYS);
      write_watermark(0);
      do begin
        core_cycles(20);
        waited += 20;
        swept = 0;
        foreach (watched_source[index]) begin
          swept += watched_source[index] == 4;
        end
      end while (swept < SETS * WAYS && waited < 8000);
      watching = 0;
      stop_feed();
      wait_sweeps(1, name);
      settle();
      sweeps_expected = 1;
      last_swept = victim;

      check(swept == SETS * WAYS, name, $sformatf("%0d swept entries of partition %0d left under the stream, expected %0d",
                                                  swept, victim, SETS * WAYS));
      foreach (watched_source[index]) begin
        if (watched_source[index] == 4) begin
          first = (first < 0) ? watched_beat[index] : first;
          last = watched_beat[index];
        end
      end
      if (first < 0) begin
        return;
      end

      // widest gap between the first and last swept entry, without the swept partition, whose
      // tuples take free ways once its clear pass is over
      for (int source_index = 0; source_index < 5; source_index++) begin
        if (source_index == victim) begin
          continue;
        end
        previous = first;
        widest = 0;
        foreach (watched_source[index]) begin
          if (watched_source[index] == source_index && watched_beat[index] >= first && watched_beat[index] <= last) begin
            widest = (watched_beat[index] - previous > widest) ? watched_beat[index] - previous : widest;
            previous = watched_beat[index];
          end
        end
        widest = (last - previous > widest) ? last - previous : widest;
        $display("merge fairness: source %0d waited at most %0d output beats, over beats %0d to %0d", source_index,
                 widest, first, last);
        check(widest <= 16, name, $sformatf("%s waited %0d output beats for a turn",
                                            source_index == 4 ? "the spill buffer" : $sformatf("partition %0d", source_index),
                                            widest));
      end
    endtask

    task test_stalls();
      begin_test(43000);
      sink.mode = READY_HIGH;
      pool.delete();
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          logic [63:0] keys [4];
          for (int partition = 0; partition < 4; partition++) begin
            keys[partition] = make_key(partition, set, random_upper());
            pool.push_back(keys[partition]);
          end
          source.push(two_lanes(keys[0], $urandom, keys[1], $urandom));
          source.push(two_lanes(keys[2], $urandom, keys[3], $urandom));
        end
      end
      settle();
      check_registers("with every set full", 1);

      sink.mode = READY_STALLS;
      source.idle_percent = 10;
      two_lane_percent = 70;
      new_key_percent = 70;
      repeat (2500) begin
        source.push(make_beat(FEED_FULL_SETS));
      end
      source.wait_empty(200000);
      sink.mode = READY_RANDOM;
      sink.ready_percent = 50;
      repeat (600) begin
        source.push(make_beat(FEED_FULL_SETS));
      end
      source.wait_empty();
      source.idle_percent = 0;
      sink.mode = READY_HIGH;
      settle();
      merge_fairness();
      end_test("stalls", "after the stalls");
      pass("review: long out_ready stalls on full tables");
    endtask

    // one key per set, so no set fills
    task fill_partition(int partition, int count, int first_set = 0);
      for (int index = 0; index < count; index++) begin
        source.push(one_lane(make_key(partition, (first_set + index) % SETS, random_upper()), $urandom));
      end
    endtask

    task wait_sweeps(int count, string where);
      logic [31:0] data;
      int polls = 0;
      do begin
        core_cycles(50);
        host.read(REG_SWEEPS, data);
        polls++;
        if (polls == 400) begin
          fail("watchdog", $sformatf("%s: SWEEPS stayed at %0d, expected %0d", where, data, count));
          return;
        end
      end while (data < count);
      do begin
        host.read(REG_STATUS, data);
        polls++;
        if (polls == 400) begin
          fail("watchdog", $sformatf("%s: the sweep did not end", where));
          return;
        end
      end while (data[2]);
    endtask

    task test_watermark();
      logic [31:0] data;
      logic [63:0] hot [$];
      int          base;

      begin_test(60000);
      sink.mode = READY_RANDOM;
      sink.ready_percent = 80;

      // all heats 0, partition 3 at the watermark
      write_watermark(48);
      board.forget(3);
      fill_partition(0, 20);
      fill_partition(1, 30);
      fill_partition(2, 40);
      settle();
      board.mark();
      fill_partition(3, 60);
      wait_sweeps(1, "partition 3 at the watermark");
      settle();
      pass("review: all heats equal, one partition at the watermark");
      check(board.first_partition == 3, "sweep",
            $sformatf("the watermark swept partition %0d, not partition 3", board.first_partition));
      host.read(REG_STATUS, data);
      check(data[5:4] == 3 && data[2] == 0, "sweep", $sformatf("STATUS reads 0x%08h after sweeping partition 3", data));
      host.expect_value(REG_FILL0 + 3, 0, "sweep", "partition 3 swept");
      sweeps_expected = 1;
      last_swept = 3;
      board.resync_empty(3);
      check_registers("after the first watermark sweep", 1);

      // partition 3 again
      board.forget(3);
      fill_partition(3, 60, 100);
      wait_sweeps(2, "partition 3 refilled");
      settle();
      host.expect_value(REG_FILL0 + 3, 0, "sweep", "partition 3 swept twice");
      sweeps_expected = 2;
      board.resync_empty(3);
      check_registers("after the second watermark sweep", 1);

      // partitions 1 and 2 above, 2 colder
      write_watermark(0);
      flush("before the heat case");
      fill_partition(0, 10);
      fill_partition(3, 10);
      hot.delete();
      for (int index = 0; index < 50; index++) begin
        hot.push_back(make_key(1, index, random_upper()));
        source.push(one_lane(hot[index], $urandom));
      end
      for (int index = 0; index < 30; index++) begin
        source.push(one_lane(hot[index], $urandom));
      end
      fill_partition(2, 50);
      settle();
      check_registers("before the heat case", 1);
      base = sweeps_expected;
      board.forget(1);
      board.forget(2);
      board.mark();
      write_watermark(40);
      wait_sweeps(base + 2, "partitions 1 and 2 at the watermark");
      settle();
      check(board.first_partition == 2, "sweep",
            $sformatf("the watermark swept partition %0d first, not the colder partition 2", board.first_partition));
      host.read(REG_STATUS, data);
      check(data[5:4] == 1, "sweep", $sformatf("STATUS reads 0x%08h, expected partition 1 swept last", data));
      sweeps_expected = base + 2;
      last_swept = 1;
      host.expect_value(REG_FILL0 + 1, 0, "sweep", "partitions 1 and 2 swept");
      host.expect_value(REG_FILL0 + 2, 0, "sweep", "partitions 1 and 2 swept");
      board.resync_empty(1);
      board.resync_empty(2);
      check_registers("after the heat case", 1);

      // interval with partitions 0 and 2 empty
      write_watermark(0);
      flush("before the interval case");
      fill_partition(1, 10);
      fill_partition(3, 10);
      settle();
      base = sweeps_expected;
      board.forget(1);
      board.mark();
      write_interval(30);
      wait_sweeps(base + 1, "interval with empty partitions");
      settle();
      write_interval(0);
      check(board.first_partition == 1, "sweep",
            $sformatf("the interval swept partition %0d, not partition 1", board.first_partition));
      sweeps_expected = base + 1;
      last_swept = 1;
      host.expect_value(REG_FILL0 + 1, 0, "sweep", "interval sweep");
      board.resync_empty(1);
      check_registers("after the interval case", 1);

      case_allocation_after_sweep();
      check_registers("after the allocation case", 1);
      case_full_set_at_sweep_start();
      check_registers("after the set-full case", 1);
      case_rearm_under_load();
      final_check("watermark");
    endtask

    task read_sweeps(output int count);
      logic [31:0] data;
      host.read(REG_SWEEPS, data);
      count = data;
    endtask

    // returns once SWEEPS has reached the count, without waiting for the sweep to end
    task wait_sweep_start(int count, string family, string where);
      logic [31:0] data;
      int polls = 0;
      do begin
        host.read(REG_SWEEPS, data);
        polls++;
        if (polls == 300) begin
          fail(family, $sformatf("%s: SWEEPS stayed at %0d, expected %0d", where, data, count));
          return;
        end
      end while (data < count);
    endtask

    // the partition is known empty once its sweep has ended with no tuple of it in flight
    task end_watermark_sweep(int partition, int sweeps, string name);
      wait_sweeps(sweeps, name);
      settle();
      write_watermark(0);
      sweeps_expected = sweeps;
      last_swept = partition;
      host.expect_value(REG_FILL0 + 8'(partition), 0, name, "after the sweep");
      board.resync_empty(partition);
    endtask

    // model case: allocation after a sweep
    task case_allocation_after_sweep();
      string       name = "model case: allocation after a sweep";
      int          base;
      logic [63:0] swept_key;
      logic [63:0] keys [5];
      logic [31:0] values [5];

      flush("before the allocation case");
      read_sweeps(base);
      write_watermark(16);
      fill_partition(2, 15);
      settle();
      board.forget(2);
      board.start_log();
      swept_key = make_key(2, 200, random_upper());
      source.push(one_lane(swept_key, $urandom));
      end_watermark_sweep(2, base + 1, name);

      // first tuple of the partition after the sweep
      for (int index = 0; index < 5; index++) begin
        keys[index] = make_key(2, 200, random_upper());
        values[index] = $urandom;
      end
      source.push(one_lane(keys[0], values[0]));
      settle();
      host.expect_value(REG_FILL0 + 2, 1, name, "first new key after the sweep");
      for (int index = 1; index < 5; index++) begin
        source.push(one_lane(keys[index], values[index]));
      end
      settle();
      host.expect_value(REG_FILL0 + 2, 4, name, "swept set filled again");
      check(logged(board.received_log[2], make_entry(1, longint'($signed(values[4])), keys[4])), name,
            "the fifth new key of the swept set did not leave as a set-full partial");

      flush(name);
      check(count_key(board.received_log[2], swept_key) == 1, name,
            $sformatf("the swept key %h left %0d times", swept_key, count_key(board.received_log[2], swept_key)));
      for (int index = 0; index < 5; index++) begin
        check(count_key(board.received_log[2], keys[index]) == 1
              && logged(board.received_log[2], make_entry(1, longint'($signed(values[index])), keys[index])), name,
              $sformatf("new key %0d of the swept set left %0d times, expected once with count 1", index,
                        count_key(board.received_log[2], keys[index])));
      end
      board.logging = 0;
    endtask

    // model case: set-full partial as a sweep starts
    // new keys of a full set follow the tuple that reaches the watermark, so the last table read
    // before the sweep start makes a set-full partial and the next tuple bypasses
    task case_full_set_at_sweep_start();
      string       name = "model case: set-full partial as a sweep starts";
      int          base;
      logic [63:0] key;
      bit          stored [logic [63:0]];
      entry_t      stream [$];
      entry_t      entry;
      int          matched;
      int          swept;
      bit          reported;

      for (int round = 0; round < 2; round++) begin
        read_sweeps(base);
        stored.delete();
        stream.delete();
        for (int index = 0; index < 11; index++) begin
          key = make_key(3, (index < WAYS) ? 77 : 74 + index, random_upper());
          stored[key] = 1;
          source.push(one_lane(key, $urandom));
        end
        settle();
        write_watermark(12);
        board.forget(3);
        board.start_log();

        source.idle_percent = round * 30;
        key = make_key(3, 90, random_upper());
        stored[key] = 1;
        source.push(one_lane(key, $urandom));
        for (int index = 0; index < 40; index += 2) begin
          beat_t beat = two_lanes(make_key(3, 77, random_upper()), $urandom, make_key(3, 77, random_upper()), $urandom);
          beat.lanes = 2 - round;
          for (int lane = 0; lane < beat.lanes; lane++) begin
            stream.push_back(make_entry(1, longint'($signed(beat.value[lane])), beat.key[lane]));
          end
          source.push(beat);
        end
        end_watermark_sweep(3, base + 1, name);
        source.idle_percent = 0;

        // swept entries aside, partition 3 gives one partial per tuple of the stream, in its order
        matched = 0;
        swept = 0;
        reported = 0;
        foreach (board.received_log[3][index]) begin
          entry = board.received_log[3][index];
          if (stored.exists(entry.key)) begin
            swept++;
          end else if (matched < stream.size() && entry == stream[matched]) begin
            matched++;
          end else if (!reported) begin
            fail(name, $sformatf("round %0d: partition 3 gave %s where the stream expects %s", round, entry_text(entry),
                                 matched < stream.size() ? entry_text(stream[matched]) : "none"));
            reported = 1;
          end
        end
        check(matched == stream.size() && swept == stored.size(), name,
              $sformatf("round %0d: %0d of %0d stream partials and %0d of %0d swept entries left", round, matched,
                        stream.size(), swept, stored.size()));
        board.logging = 0;
      end
    endtask

    // model case: re-arm after a sweep under load
    // out_ready stalls hold the bypass back, so tuples of the swept partition wait in the landing
    // queue at sw_done and some are written to the table right behind it
    task case_rearm_under_load();
      string       name = "model case: re-arm after a sweep under load";
      logic [31:0] data;
      int          base;
      int          waited;

      flush("before the re-arm case");
      write_watermark(40);
      board.forget(1);
      sweeps_expected = -1;
      last_swept = -1;
      feed_partition = 1;
      two_lane_percent = 50;
      for (int round = 0; round < 3; round++) begin
        sink.mode = (round == 1) ? READY_RANDOM : READY_STALLS;
        sink.ready_percent = 30;
        read_sweeps(base);
        start_feed(FEED_PARTITION);
        wait_sweep_start(base + 1, name, $sformatf("round %0d, first sweep", round));
        core_cycles(round * 400 + $urandom_range(100));
        flush(name);

        host.read(REG_STATUS, data);
        check(data[1] == 0, name, $sformatf("round %0d: STATUS reads 0x%08h after the flush", round, data));
        waited = 0;
        while (vif.in_ready !== 1'b1 && waited < 2000) begin
          core_cycles(1);
          waited++;
        end
        check(vif.in_ready === 1'b1, name, $sformatf("round %0d: in_ready stayed low after the flush", round));

        // partition 1 fills again from the stream
        read_sweeps(base);
        wait_sweep_start(base + 1, name, $sformatf("round %0d, sweep after the flush", round));
        host.read(REG_STATUS, data);
        check(data[5:4] == 2'd1, name, $sformatf("round %0d: STATUS reads 0x%08h after the later sweep", round, data));
        stop_feed();
        settle();
      end
      sink.mode = READY_RANDOM;
      sink.ready_percent = 80;
      two_lane_percent = 100;
      write_watermark(0);
    endtask

    function logic [31:0] reset_value(logic [7:0] addr);
      return (addr == REG_CTRL || addr == REG_STATUS) ? 32'h1 : 32'h0;
    endfunction

    function bit unmapped_sample(logic [7:0] addr);
      return (addr > REG_SWEEPS && addr < REG_FILL0) || (addr > REG_HEAT0 + 3 && addr < 8'h20) || (addr >= 8'h20 && addr % 8'h33 == 0)
             || addr == 8'h7f || addr == 8'h80 || addr == 8'hfe;
    endfunction

    function bit read_only(logic [7:0] addr);
      return addr == REG_STATUS || (addr >= REG_TUPLES_IN && addr <= REG_SWEEPS)
             || (addr >= REG_FILL0 && addr <= REG_HEAT0 + 3);
    endfunction

    task counters_while_counting(int reads);
      logic [31:0] data;
      logic [31:0] previous [4];
      logic [7:0]  addr;

      for (int index = 0; index < 4; index++) begin
        previous[index] = 0;
      end
      for (int index = 0; index < reads; index++) begin
        addr = REG_TUPLES_IN + 8'(index % 4);
        read_count("while counting", addr, 0, 0, data);
        check(data >= previous[index % 4], "counters",
              $sformatf("register 0x%02h went back from %0d to %0d", addr, previous[index % 4], data));
        previous[index % 4] = data;
        core_cycles($urandom_range(40));
      end
    endtask

    task disable_input(int cycles);
      write_ctrl(0);
      core_cycles(4);
      source.closed = 1;
      source.closed_reason = "with CTRL.enable at 0";
      core_cycles(cycles);
      source.closed = 0;
      write_ctrl(1);
    endtask

    // model case: flush against queued tuples
    // both lanes go to partition 0, which reads a tuple every other cycle, so its FIFO and link are
    // full when the flush is written
    task case_flush_against_queue();
      string  name = "model case: flush against queued tuples";
      bit     backed_up;
      longint requested;
      int     lead;
      int     offered = 0;

      feed_partition = 0;
      two_lane_percent = 100;
      source.idle_percent = 0;
      sink.mode = READY_HIGH;
      repeat (300) begin
        source.push(make_beat(FEED_PARTITION));
      end
      core_cycles(60);
      backed_up = source.holding && vif.in_ready === 1'b0;
      flush(name);
      check(backed_up, name, "the input was not backed up when the flush was written");
      check(flush_drained, name, "STATUS.flush_busy fell before every accepted tuple had left");
      source.drop_queue();
      settle();

      // in_ready fall after the request, in a flush with nothing to do
      fork
        flush(name);
        begin
          wait (vif.reg_req === 1'b1);
          requested = cycle;
          wait (vif.in_ready === 1'b0);
          lead = cycle - requested;
        end
      join

      // a single tuple taken just before in_ready falls is still on its way to an idle partition
      // when the flush looks for work, with every table empty. it is offered only while in_ready is
      // high, because a waiting one would be taken after this short flush and before the write ends.
      two_lane_percent = 0;
      for (int round = 0; round < 8; round++) begin
        fork
          flush(name);
          begin
            wait (vif.reg_req === 1'b1);
            core_cycles(lead - 1 - round % 4);
            #(core_period * 0.1);
            if (vif.in_ready === 1'b1) begin
              source.push(one_lane(make_key(round % 4, $urandom_range(SETS - 1), random_upper()), $urandom));
              offered++;
            end
          end
        join
        check(flush_drained, name, $sformatf("round %0d: STATUS.flush_busy fell before the last tuple had left", round));
        settle();
      end
      check(offered > 0, name, "in_ready fell before every single tuple could be offered");
      two_lane_percent = 70;
      check_registers("after the flush against queued tuples", 1);
    endtask

    // three entries fit the port and skid registers of the output stage, three hundred also wait in
    // the spill buffer
    task flush_held_at_output();
      source.push(one_lane(make_key(0, 30, random_upper()), $urandom));
      source.push(two_lanes(make_key(2, 31, random_upper()), $urandom, make_key(2, 31, random_upper()), $urandom));
      settle();
      flush("flush with its entries in the output stage", 2500);
      settle();
      check_registers("after the flush held at the output stage", 1);

      fill_partition(1, 150);
      fill_partition(3, 150, 60);
      settle();
      flush("flush with entries in the spill buffer", 2000);
      settle();
      check_registers("after the flush held at the spill buffer", 1);
    endtask

    task test_registers();
      logic [31:0] data;
      logic [7:0]  addr;
      logic [31:0] patterns [5];

      set_watchdog(80000);
      power_up();

      // read during the clear pass
      host.read(REG_STATUS, data);
      if (host.ack_time < core_release_time + CLEAR_CYCLES * core_period) begin
        check(data == 0, "registers", $sformatf("STATUS reads 0x%08h during the clear pass", data));
      end
      wait_ready();
      host.read(REG_STATUS, data);
      check(data == 1, "registers", $sformatf("STATUS reads 0x%08h after the clear pass", data));

      // reset values
      for (int index = 0; index < 256; index++) begin
        host.expect_value(index[7:0], reset_value(index[7:0]), "registers", "reset value");
      end

      // read-write round trips
      patterns[0] = 32'hffff_ffff;
      patterns[1] = 32'haaaa_aaaa;
      patterns[2] = 32'h5555_5555;
      patterns[3] = 32'h0;
      patterns[4] = $urandom;
      foreach (patterns[index]) begin
        host.write(REG_WATERMARK, patterns[index]);
        host.expect_value(REG_WATERMARK, patterns[index] & 32'h7ff, "registers", "WATERMARK round trip");
        host.write(REG_SWEEP_INTERVAL, patterns[index]);
        host.expect_value(REG_SWEEP_INTERVAL, patterns[index] & 32'hff_ffff, "registers", "SWEEP_INTERVAL round trip");
      end
      host.write(REG_WATERMARK, 0);
      host.write(REG_SWEEP_INTERVAL, 0);
      host.write(REG_CTRL, 32'hffff_fffc);
      host.expect_value(REG_CTRL, 0, "registers", "CTRL round trip");
      host.write(REG_CTRL, 32'hffff_fffd);
      host.expect_value(REG_CTRL, 1, "registers", "CTRL round trip");
      host.write(REG_CTRL, 0);
      host.expect_value(REG_CTRL, 0, "registers", "CTRL round trip");
      source.push(one_lane(random_key(), $urandom));
      core_cycles(4);
      source.closed = 1;
      source.closed_reason = "with CTRL.enable at 0";
      core_cycles(100);
      source.closed = 0;
      host.write(REG_CTRL, 1);
      host.expect_value(REG_CTRL, 1, "registers", "CTRL round trip");
      settle();

      // read-only and unmapped writes
      for (int index = 0; index < 256; index++) begin
        addr = index[7:0];
        if (read_only(addr) || unmapped_sample(addr)) begin
          host.write(addr, 32'hffff_ffff);
        end
      end
      for (int index = 0; index < 256; index++) begin
        addr = index[7:0];
        if (unmapped_sample(addr)) begin
          host.expect_value(addr, 0, "registers", "unmapped address after a write");
        end
      end
      check_registers("after writes to read-only and unmapped addresses", 1);

      // counters while counting
      make_pool(3000, 40);
      two_lane_percent = 70;
      source.idle_percent = 10;
      sink.mode = READY_RANDOM;
      sink.ready_percent = 60;
      start_feed(FEED_POOL);
      counters_while_counting(24);
      stop_feed();
      settle();
      check_registers("after counting", 1);

      // enable cleared in traffic
      start_feed(FEED_POOL);
      core_cycles(300);
      disable_input(150);
      core_cycles(300);

      // flush with tuples in flight
      flush("flush with tuples in flight", 200);
      check(board.tuples > 0, "flush", "no tuple was taken before the flush");
      core_cycles(200);
      stop_feed();
      settle();
      check_registers("after the flush", 1);

      // flush written while busy
      start_feed(FEED_POOL);
      core_cycles(400);
      stop_feed();
      board.start_flush();
      host.write(REG_CTRL, 32'h3);
      flush("second flush while busy");
      settle();
      check_registers("after two flushes", 1);

      flush_held_at_output();
      case_flush_against_queue();

      // flush during a sweep
      board.forget_all();
      sweeps_expected = -1;
      write_interval(300);
      start_feed(FEED_POOL);
      begin
        int polls = 0;
        do begin
          host.read(REG_STATUS, data);
          polls++;
        end while (!data[2] && polls < 400);
        check(data[2], "sweep", "no interval sweep started");
      end
      flush("flush during a sweep");
      stop_feed();
      write_interval(0);
      final_check("registers");
    endtask

    // neither value can start a sweep, since a fill never exceeds 1,024 and no run takes 10 million tuples
    task configure_distinct();
      write_watermark(32'h5a5);
      write_interval(32'ha5_a5a5);
    endtask

    // request raised with the reset release
    task first_read_after_reset(logic [7:0] addr, logic [31:0] expected, string where);
      logic [31:0] data;
      bit aborted;
      do begin
        host.transfer(1'b0, addr, '0, data, aborted, 1'b1);
      end while (aborted);
      check(data === expected, "resets", $sformatf("%s: first read of 0x%02h gives 0x%08h, expected 0x%08h", where,
            addr, data, expected));
    endtask

    task test_resets();
      set_watchdog(64000);
      power_up();
      first_read_after_reset(REG_CTRL, 32'h1, "power-up");
      wait_ready();
      configure_distinct();
      make_pool(2000, 30);
      two_lane_percent = 80;
      source.idle_percent = 5;
      sink.mode = READY_RANDOM;
      sink.ready_percent = 70;
      start_feed(FEED_POOL);

      // cfg reset alone
      core_cycles(600);
      reset_cfg(4);
      first_read_after_reset(REG_WATERMARK, watermark_value, "cfg reset alone");
      check_registers("after a cfg reset alone", 0);
      pass("review: each domain reset alone, registers read back");

      // cfg reset during reads
      fork
        check_registers("cfg reset during reads", 0);
        begin
          core_cycles($urandom_range(60, 10));
          reset_cfg(4);
        end
      join
      check_registers("after a cfg reset during a read", 0);

      // core reset alone
      core_cycles(500);
      reset_core(8);
      config_reset_values();
      first_read_after_reset(REG_WATERMARK, 0, "core reset alone");
      wait_ready();
      check(beat_at_ready, "resets", "no beat was waiting when in_ready rose");
      check_registers("after a core reset alone", 0);
      pass("review: each domain reset alone, registers read back");

      // both, cfg released last
      configure_distinct();
      core_cycles(400);
      fork
        assert_core_reset();
        begin
          #0.2;
          assert_cfg_reset();
        end
      join
      fork
        release_core_reset(8);
        release_cfg_reset(4);
      join
      config_reset_values();
      first_read_after_reset(REG_WATERMARK, 0, "both resets, cfg last");
      wait_ready();
      check_registers("after both resets, cfg last", 0);

      // both, core released last
      configure_distinct();
      core_cycles(400);
      assert_cfg_reset();
      core_cycles(3);
      assert_core_reset();
      fork
        release_cfg_reset(4);
        release_core_reset(30);
      join
      config_reset_values();
      first_read_after_reset(REG_SWEEP_INTERVAL, 0, "both resets, core last");
      wait_ready();
      check_registers("after both resets, core last", 0);

      // both, released together
      configure_distinct();
      core_cycles(400);
      assert_core_reset();
      core_cycles(3);
      assert_cfg_reset();
      repeat (4) @(posedge vif.cfg_clk);
      #1.0;
      vif.cfg_rst_n = 1'b1;
      vif.core_rst_n = 1'b1;
      core_release_time = $realtime;
      config_reset_values();
      first_read_after_reset(REG_WATERMARK, 0, "both resets released together");
      wait_ready();
      check_registers("after both resets released together", 0);

      // core reset with enable cleared
      stop_feed();
      settle();
      write_ctrl(0);
      core_cycles(50);
      reset_core(8);
      config_reset_values();
      first_read_after_reset(REG_CTRL, 1, "core reset with enable 0");
      wait_ready();
      end_test("resets", "after the resets");
    endtask

    task transfer_length(output int cycles);
      logic [31:0] data;
      realtime start;
      host.read(REG_WATERMARK, data);
      start = host.req_time;
      cycles = $rtoi(($realtime - start) / core_period) + 1;
    endtask

    task core_reset_at(int offset);
      wait (vif.reg_req === 1'b1);
      repeat (offset) @(posedge vif.core_clk);
      #(core_period * $urandom_range(85, 15) / 100.0);
      vif.core_rst_n = 1'b0;
      core_assert_time = $realtime;
      release_core_reset(8);
    endtask

    task cfg_reset_at(int offset);
      wait (vif.reg_req === 1'b1);
      repeat (offset) @(posedge vif.cfg_clk);
      #(cfg_period * $urandom_range(90, 10) / 100.0);
      vif.cfg_rst_n = 1'b0;
      release_cfg_reset(4);
    endtask

    task test_reset_transfers();
      logic [31:0] data;
      logic [31:0] unused;
      bit          aborted;
      int          span;
      bit          write_aborted;
      realtime     acknowledged;

      begin_test(85000);
      host.write(REG_WATERMARK, 32'h2aa);
      transfer_length(span);
      span += 4;
      $display("register read takes %0d core_clk cycles, reset offsets 0 to %0d", span - 4, span);

      // core reset in each cycle of a read
      for (int offset = 0; offset <= span; offset++) begin
        host.write(REG_SWEEP_INTERVAL, 32'hff_ffff);
        fork
          host.transfer(1'b0, REG_SWEEP_INTERVAL, '0, data, aborted);
          core_reset_at(offset);
        join
        check(data == 32'hff_ffff || data == 0, "review: core reset in each cycle of a read",
              $sformatf("core reset %0d cycles into a read of SWEEP_INTERVAL: 0x%08h", offset, data));
        host.expect_value(REG_SWEEP_INTERVAL, 0, "resets", "after a core reset during a read");
      end

      // a write cut by a core reset must be applied after it, but once the acknowledge has risen the
      // reset may clear the value again
      for (int offset = 0; offset <= span; offset++) begin
        host.write(REG_WATERMARK, 32'h2aa);
        fork
          host.transfer(1'b1, REG_WATERMARK, 32'h555, unused, aborted);
          core_reset_at(offset);
        join
        acknowledged = host.ack_time;
        host.read(REG_WATERMARK, data);
        if (core_assert_time < acknowledged - cfg_period * 0.5 - 0.05) begin
          check(data == 32'h555, "resets",
                $sformatf("core reset %0d cycles into a write before its acknowledge: WATERMARK 0x%08h", offset, data));
        end else begin
          check(data == 32'h555 || data == 0, "resets",
                $sformatf("core reset %0d cycles into a write after its acknowledge: WATERMARK 0x%08h", offset, data));
        end
      end
      wait_ready();

      // cfg reset in each cycle of a write and a read
      span = $rtoi(span * core_period / cfg_period) + 3;
      for (int offset = 0; offset <= span; offset++) begin
        host.write(REG_WATERMARK, 32'h2aa);
        fork
          host.transfer(1'b1, REG_WATERMARK, 32'h555, unused, write_aborted);
          cfg_reset_at(offset);
        join
        host.transfer(1'b0, REG_WATERMARK, '0, data, aborted, 1'b1);
        if (write_aborted) begin
          check(!aborted && (data == 32'h555 || data == 32'h2aa), "resets",
                $sformatf("cfg reset %0d cycles into a write: WATERMARK 0x%08h", offset, data));
        end else begin
          check(!aborted && data == 32'h555, "resets",
                $sformatf("cfg reset %0d cycles after a write: WATERMARK 0x%08h", offset, data));
        end
        host.write(REG_WATERMARK, 32'h555);
        host.expect_value(REG_WATERMARK, 32'h555, "resets", "write repeated after a cfg reset");

        host.write(REG_SWEEP_INTERVAL, 32'h5a_5a5a);
        fork
          host.transfer(1'b0, REG_SWEEP_INTERVAL, '0, data, aborted);
          cfg_reset_at(offset);
        join
        if (aborted) begin
          host.transfer(1'b0, REG_SWEEP_INTERVAL, '0, data, aborted, 1'b1);
        end
        check(!aborted && data == 32'h5a_5a5a, "resets",
              $sformatf("cfg reset %0d cycles into a read: SWEEP_INTERVAL 0x%08h", offset, data));
      end
      host.write(REG_WATERMARK, 0);
      host.write(REG_SWEEP_INTERVAL, 0);
      config_reset_values();
      check_registers("after the transfer resets", 1);

      // traffic afterwards
      make_pool(500, 10);
      sink.mode = READY_RANDOM;
      sink.ready_percent = 70;
      start_feed(FEED_POOL);
      core_cycles(1500);
      end_test("reset_transfers", "after traffic");
    endtask

    task test_mixed();
      logic [31:0] data;
      begin_test(64000);
      board.forget_all();
      sweeps_expected = -1;
      write_watermark($urandom_range(700, 200));
      write_interval($urandom_range(4000, 1500));
      make_pool(2500, 60);
      two_lane_percent = 60;
      source.idle_percent = 10;
      sink.mode = READY_RANDOM;
      sink.ready_percent = 75;
      start_feed(FEED_POOL);
      for (int step = 0; step < 8; step++) begin
        core_cycles($urandom_range(1200, 600));
        case ($urandom_range(4))
          0: disable_input($urandom_range(200, 20));
          1: counters_while_counting(8);
          2: write_watermark($urandom_range(1024, 100));
          3: write_interval($urandom_range(3000, 300));
          default: begin
            sink.mode = READY_STALLS;
            core_cycles(800);
            sink.mode = READY_RANDOM;
          end
        endcase
      end
      flush("mixed flush in traffic");
      core_cycles(1000);
      stop_feed();
      write_watermark(0);
      write_interval(0);
      host.read(REG_SWEEPS, data);
      check(data > 0, "sweep", "no sweep ran in the mixed run");
      final_check("mixed");
    endtask

    function void compare_partials(string name, string source_name, int partition, ref entry_t seen [$],
                                   ref entry_t listed [$]);
      for (int index = 0; index < seen.size() || index < listed.size(); index++) begin
        if (index >= seen.size() || index >= listed.size() || seen[index] != listed[index]) begin
          fail("cases", $sformatf("%s: partial %0d of partition %0d from %s is %s, the expect file has %s", name,
                                  index, partition, source_name,
                                  index < seen.size() ? entry_text(seen[index]) : "none",
                                  index < listed.size() ? entry_text(listed[index]) : "none"));
          return;
        end
      end
      pass("cases");
    endfunction

    function void add_total(ref longint counts [logic [63:0]], ref longint sums [logic [63:0]], input logic [63:0] key,
                            input longint count, input longint sum);
      if (!counts.exists(key)) begin
        counts[key] = 0;
        sums[key] = 0;
      end
      counts[key] += count;
      sums[key] += sum;
    endfunction

    // reference model cases
    task run_case(string name);
      int          file;
      string       line;
      int          fields;
      int          lanes;
      int          partition;
      logic [63:0] keys [2];
      logic [31:0] values [2];
      logic [127:0] entry;
      longint      count;
      longint      sum;
      entry_t      partials [4][$];
      longint      input_count [logic [63:0]];
      longint      input_sum [logic [63:0]];
      longint      output_count [logic [63:0]];
      longint      output_sum [logic [63:0]];
      int          totals;
      int          beats;
      int          waited;
      string       path;

      path = {"tests/cases/", name, ".in"};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail("cases", $sformatf("cannot read %s", path));
        return;
      end
      board.start_log();
      beats = 0;
      while ($fgets(line, file)) begin
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
          continue;
        end
        lanes = 0;
        fields = $sscanf(line, "%d", lanes);
        if (lanes == 1) begin
          fields = $sscanf(line, "%d %h %h", lanes, keys[0], values[0]);
        end else if (lanes == 2) begin
          fields = $sscanf(line, "%d %h %h %h %h", lanes, keys[0], values[0], keys[1], values[1]);
        end
        if (!((lanes == 1 && fields == 3) || (lanes == 2 && fields == 5))) begin
          fail("cases", $sformatf("%s: bad line: %s", path, line));
          continue;
        end
        for (int lane = 0; lane < lanes; lane++) begin
          add_total(input_count, input_sum, keys[lane], 1, longint'($signed(values[lane])));
        end
        source.push(lanes == 2 ? two_lanes(keys[0], values[0], keys[1], values[1]) : one_lane(keys[0], values[0]));
        beats++;
      end
      $fclose(file);

      path = {"tests/cases/", name, ".expect"};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail("cases", $sformatf("cannot read %s", path));
        return;
      end
      totals = 0;
      while ($fgets(line, file)) begin
        if (line.len() < 2 || line[0] == "#") begin
          continue;
        end
        if (line[0] == "P") begin
          fields = $sscanf(line, "P %d %h", partition, entry);
          if (fields != 2 || partition < 0 || partition > 3) begin
            fail("cases", $sformatf("%s: bad line: %s", path, line));
            continue;
          end
          partials[partition].push_back(entry_t'(entry));
        end else if (line[0] == "T") begin
          fields = $sscanf(line, "T %h %d %d", keys[0], count, sum);
          if (fields != 3) begin
            fail("cases", $sformatf("%s: bad line: %s", path, line));
            continue;
          end
          check(input_count.exists(keys[0]) && input_count[keys[0]] == count && input_sum[keys[0]] == sum, "cases",
                $sformatf("%s: total of key %h is not the sum of the input", path, keys[0]));
          totals++;
        end else begin
          fail("cases", $sformatf("%s: bad line: %s", path, line));
        end
      end
      $fclose(file);
      check(totals == input_count.size(), "cases",
            $sformatf("%s: %0d totals for %0d keys", path, totals, input_count.size()));

      // partials before the flush
      source.wait_empty();
      waited = 0;
      for (int index = 0; index < 4; index++) begin
        while (board.received_log[index].size() < partials[index].size() && waited < 40000) begin
          @(posedge vif.core_clk);
          waited++;
        end
      end
      settle();
      for (int index = 0; index < 4; index++) begin
        compare_partials(name, "the bench model", index, board.model_log[index], partials[index]);
        compare_partials(name, "the design", index, board.received_log[index], partials[index]);
      end

      // totals after the flush
      flush({name, " flush"});
      for (int index = 0; index < 4; index++) begin
        for (int position = 0; position < board.received_log[index].size(); position++) begin
          entry_t received = board.received_log[index][position];
          add_total(output_count, output_sum, received.key, received.count, entry_sum(received));
        end
      end
      foreach (input_count[key]) begin
        check(output_count.exists(key) && output_count[key] == input_count[key] && output_sum[key] == input_sum[key],
              "cases", $sformatf("%s: totals of key %h differ from the expect file", name, key));
      end
      check(output_count.size() == input_count.size(), "cases",
            $sformatf("%s: %0d keys came out, %0d went in", name, output_count.size(), input_count.size()));
      board.logging = 0;
      $display("case %s: %0d beats, %0d keys", name, beats, input_count.size());
    endtask

    task test_cases();
      string names [$];
      int start = 0;
      begin_test(64000);
      sink.mode = READY_RANDOM;
      sink.ready_percent = 75;
      if (case_names.len() == 0) begin
        fail("cases", "no +case=NAME given");
      end
      for (int index = 0; index <= case_names.len(); index++) begin
        if (index == case_names.len() || case_names[index] == ",") begin
          if (index > start) begin
            names.push_back(case_names.substr(start, index - 1));
          end
          start = index + 1;
        end
      end
      foreach (names[index]) begin
        run_case(names[index]);
      end
      final_check("cases");
    endtask


  endclass

endpackage
