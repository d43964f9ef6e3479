diff --git a/tb/hagg_source_pkg.sv b/tb/hagg_source_pkg.sv
index 8f5967f..c57594c 100644
--- a/tb/hagg_source_pkg.sv
+++ b/tb/hagg_source_pkg.sv
@@ -108,6 +108,12 @@ package hagg_source_pkg;
       beats.delete();
     endfunction
 
+    // only while the core domain is in reset, where the port takes no beat
+    function void withdraw();
+      beats.delete();
+      holding = 0;
+    endfunction
+
     task wait_empty(int limit_cycles = 100000);
       int waited = 0;
       while (queued() > 0) begin
diff --git a/tb/hagg_tb_pkg.sv b/tb/hagg_tb_pkg.sv
index f41640b..8c53b33 100644
--- a/tb/hagg_tb_pkg.sv
+++ b/tb/hagg_tb_pkg.sv
@@ -26,6 +26,8 @@ package hagg_tb_pkg;
   localparam logic [7:0] REG_HITS           = 8'h06;
   localparam logic [7:0] REG_ALLOCS         = 8'h07;
   localparam logic [7:0] REG_SWEEPS         = 8'h08;
+  localparam logic [7:0] REG_IN_STALLS      = 8'h09;
+  localparam logic [7:0] REG_OUT_STALLS     = 8'h0a;
   localparam logic [7:0] REG_FILL0          = 8'h10;
   localparam logic [7:0] REG_HEAT0          = 8'h14;
 
diff --git a/tb/hagg_tests_pkg.sv b/tb/hagg_tests_pkg.sv
index 69a3bb2..bee5fe4 100644
--- a/tb/hagg_tests_pkg.sv
+++ b/tb/hagg_tests_pkg.sv
@@ -9,7 +9,7 @@ package hagg_tests_pkg;
   import hagg_sink_pkg::*;
   import hagg_host_pkg::*;
 
-  typedef enum int {FEED_UNIFORM, FEED_POOL, FEED_FULL_SETS, FEED_PARTITION, FEED_BALANCED} feed_t;
+  typedef enum int {FEED_UNIFORM, FEED_POOL, FEED_FULL_SETS, FEED_PARTITION, FEED_BALANCED, FEED_NARROW} feed_t;
 
   class hagg_tests;
 
@@ -58,6 +58,36 @@ package hagg_tests_pkg;
     longint      watched_beat [$];
     int          watched_source [$];
 
+    // stall cycles since core_rst_n rose, input at index 0 and output at index 1. The design's own
+    // reset is released some edges after the pin, so the count after each edge is kept until the
+    // edge by which the domain is known to run.
+    bit     stall_sample [2];
+    longint stall_count [2];
+    longint stall_history [2][$];
+    int     release_edges;
+    int     running_edge;
+    int     ready_edge;
+    longint stall_missed [2];
+    bit     missed_known [2];
+    int     core_resets;
+
+    // stall counts at the last transfer
+    longint stall_at_req [2];
+    int     edges_at_req;
+    longint stall_high_at_ack [2];
+    int     core_resets_at_req;
+    int     core_resets_at_ack;
+    int     exact_stall_reads [2];
+    int     moving_stall_reads [2];
+
+    typedef struct {
+      string       where;
+      logic [31:0] data;
+      longint      count_at_req;
+      int          edges_at_req;
+      longint      count_at_ack;
+    } stall_read_t;
+
     function new(virtual hagg_tb_if vif, string test, string case_names);
       this.vif = vif;
       this.test = test;
@@ -83,6 +113,23 @@ package hagg_tests_pkg;
       core_assert_time = 0;
       beat_at_ready = 0;
       flush_drained = 0;
+      for (int port = 0; port < 2; port++) begin
+        stall_sample[port] = 0;
+        stall_count[port] = 0;
+        stall_missed[port] = 0;
+        missed_known[port] = 0;
+        stall_at_req[port] = 0;
+        stall_high_at_ack[port] = 0;
+        exact_stall_reads[port] = 0;
+        moving_stall_reads[port] = 0;
+      end
+      release_edges = 0;
+      running_edge = -1;
+      ready_edge = -1;
+      edges_at_req = 0;
+      core_resets = 0;
+      core_resets_at_req = 0;
+      core_resets_at_ack = 0;
       config_reset_values();
     endfunction
 
@@ -98,6 +145,8 @@ package hagg_tests_pkg;
       fork
         watch_core();
         watch_output();
+        watch_stalls();
+        watch_transfers();
         watchdog();
       join_none
 
@@ -113,6 +162,7 @@ package hagg_tests_pkg;
         "mixed": test_mixed();
         "cases": test_cases();
         "count_overflow": test_count_overflow();
+        "stall_counters": test_stall_counters();
         default: fail("setup", $sformatf("no test named %s", test));
       endcase
       finish_run();
@@ -162,6 +212,89 @@ package hagg_tests_pkg;
       end
     endtask
 
+    // Sampled mid-cycle and counted at the edge that ends the cycle. in_ready, out_valid and reg_ack
+    // are low while the core domain is in reset, so any of them high shows that it runs. When in_ready
+    // first rises R edges after core_rst_n, the 256-cycle clear pass has run out of reset before it,
+    // so the domain left reset by edge R - 256.
+    task watch_stalls();
+      forever begin
+        @(negedge vif.core_clk);
+        stall_sample[0] = vif.in_valid[0] === 1'b1 && vif.in_ready === 1'b0;
+        stall_sample[1] = vif.out_valid[0] === 1'b1 && vif.out_ready === 1'b0;
+        if (vif.core_rst_n === 1'b1 && ready_edge < 0 && vif.in_ready === 1'b1) begin
+          ready_edge = release_edges;
+          bound_release(release_edges - CLEAR_CYCLES);
+        end
+        if (vif.core_rst_n === 1'b1 && (vif.in_ready === 1'b1 || vif.out_valid[0] === 1'b1)) begin
+          bound_release(release_edges);
+        end
+
+        @(posedge vif.core_clk);
+        if (vif.core_rst_n !== 1'b1) begin
+          release_edges = 0;
+          running_edge = -1;
+          ready_edge = -1;
+          for (int port = 0; port < 2; port++) begin
+            stall_count[port] = 0;
+            stall_history[port].delete();
+            missed_known[port] = 0;
+          end
+        end else begin
+          release_edges++;
+          for (int port = 0; port < 2; port++) begin
+            stall_count[port] += stall_sample[port];
+            if (running_edge < 0) begin
+              stall_history[port].push_back(stall_count[port]);
+            end
+          end
+        end
+      end
+    endtask
+
+    function void bound_release(int edge_index);
+      edge_index = (edge_index > 0) ? edge_index : 0;
+      if (running_edge < 0 || edge_index < running_edge) begin
+        running_edge = edge_index;
+      end
+    endfunction
+
+    // stalls counted by the bench in the first edges after core_rst_n rose, which the design may
+    // have spent in reset
+    function longint stall_unsure(int port, int edges);
+      if (missed_known[port] && edges >= running_edge) begin
+        return stall_missed[port];
+      end
+      if (running_edge >= 0 && running_edge < edges) begin
+        edges = running_edge;
+      end
+      return (edges > 0) ? stall_history[port][edges - 1] : 0;
+    endfunction
+
+    task watch_transfers();
+      fork
+        forever begin
+          @(posedge vif.reg_req);
+          stall_at_req = stall_count;
+          edges_at_req = release_edges;
+          core_resets_at_req = core_resets;
+        end
+        forever begin
+          @(posedge vif.reg_ack);
+          if (vif.reg_ack === 1'b1) begin
+            stall_high_at_ack = stall_count;
+            core_resets_at_ack = core_resets;
+            if (vif.core_rst_n === 1'b1) begin
+              bound_release(release_edges);
+            end
+          end
+        end
+        forever begin
+          @(negedge vif.core_rst_n);
+          core_resets++;
+        end
+      join_none
+    endtask
+
     function void note_source(entry_t entry);
       int partition = key_partition(entry.key);
       watched_beat.push_back(out_beats);
@@ -354,9 +487,58 @@ package hagg_tests_pkg;
       read_count(where, REG_HITS, idle && board.counts_exact, board.hits, data);
       read_count(where, REG_ALLOCS, idle && board.counts_exact, board.allocs, data);
       read_count(where, REG_SWEEPS, idle && sweeps_expected >= 0, sweeps_expected, data);
+      read_both_stalls(where);
       check_tables(where, idle);
     endtask
 
+    // A read is taken in one core_clk cycle between the rise of reg_req and that of reg_ack, so it lies
+    // between the counts at those rises, less the stalls that the design spent in reset. A read cut by
+    // a core reset may return the value from before it, and is not judged. The first read after the
+    // release window with no stall of its port in between fixes how many stalls the design missed,
+    // and every later read must agree with it.
+    task read_stalls(input string where, input int port, output logic [31:0] data);
+      longint low;
+      longint high;
+
+      host.read(port ? REG_OUT_STALLS : REG_IN_STALLS, data);
+      if (core_resets_at_req != core_resets_at_ack) begin
+        return;
+      end
+      low = stall_at_req[port] - stall_unsure(port, edges_at_req);
+      high = stall_high_at_ack[port] - (missed_known[port] ? stall_missed[port] : 0);
+      judge_stalls(where, port, data, low, high);
+      if (!missed_known[port] && running_edge >= 0 && edges_at_req >= running_edge
+          && stall_at_req[port] == stall_high_at_ack[port] && data >= low && data <= high) begin
+        stall_missed[port] = high - data;
+        missed_known[port] = 1;
+      end
+    endtask
+
+    function void judge_stalls(string where, int port, logic [31:0] data, longint low, longint high);
+      string name = port ? "OUT_STALLS" : "IN_STALLS";
+      if (low == high) begin
+        check(data == low[31:0], "stall counters", $sformatf("%s: %s reads %0d, expected %0d", where, name, data, low));
+        exact_stall_reads[port]++;
+      end else begin
+        check(data >= low && data <= high, "stall counters",
+              $sformatf("%s: %s reads %0d, outside %0d to %0d", where, name, data, low, high));
+        moving_stall_reads[port]++;
+      end
+    endfunction
+
+    // IN_STALLS in the clear pass, judged once in_ready has bounded the release
+    task read_held_stalls(input string where, ref stall_read_t reads [$]);
+      stall_read_t read;
+      read.where = where;
+      host.read(REG_IN_STALLS, read.data);
+      read.count_at_req = stall_at_req[0];
+      read.edges_at_req = edges_at_req;
+      read.count_at_ack = stall_high_at_ack[0];
+      if (core_resets_at_req == core_resets_at_ack) begin
+        reads.push_back(read);
+      end
+    endtask
+
     task check_tables(string where, bit idle);
       logic [31:0] data;
       for (int partition = 0; partition < 4; partition++) begin
@@ -392,6 +574,8 @@ package hagg_tests_pkg;
           FEED_FULL_SETS: keys[lane] = full_sets_key();
           FEED_PARTITION: keys[lane] = make_key(feed_partition, $urandom_range(SETS - 1), random_upper());
           FEED_BALANCED: keys[lane] = make_key(2 * balanced_upper + lane, $urandom_range(SETS - 1), random_upper());
+          // eight sets per partition, so that nearly every tuple leaves as a set-full partial
+          FEED_NARROW: keys[lane] = make_key($urandom_range(3), $urandom_range(7), random_upper());
           default: keys[lane] = random_key();
         endcase
       end
@@ -1376,12 +1560,12 @@ package hagg_tests_pkg;
     endfunction
 
     function bit unmapped_sample(logic [7:0] addr);
-      return (addr > REG_SWEEPS && addr < REG_FILL0) || (addr > REG_HEAT0 + 3 && addr < 8'h20) || (addr >= 8'h20 && addr % 8'h33 == 0)
+      return (addr > REG_OUT_STALLS && addr < REG_FILL0) || (addr > REG_HEAT0 + 3 && addr < 8'h20) || (addr >= 8'h20 && addr % 8'h33 == 0)
              || addr == 8'h7f || addr == 8'h80 || addr == 8'hfe;
     endfunction
 
     function bit read_only(logic [7:0] addr);
-      return addr == REG_STATUS || (addr >= REG_TUPLES_IN && addr <= REG_SWEEPS)
+      return addr == REG_STATUS || (addr >= REG_TUPLES_IN && addr <= REG_OUT_STALLS)
              || (addr >= REG_FILL0 && addr <= REG_HEAT0 + 3);
     endfunction
 
@@ -1888,6 +2072,196 @@ package hagg_tests_pkg;
       final_check("mixed");
     endtask
 
+    task read_both_stalls(string where);
+      logic [31:0] data;
+      read_stalls(where, 0, data);
+      read_stalls(where, 1, data);
+    endtask
+
+    task stall_traffic(int reads, string where);
+      logic [31:0] data;
+      for (int index = 0; index < reads; index++) begin
+        core_cycles($urandom_range(120, 10));
+        if (index == reads / 2) begin
+          sink.mode = READY_RANDOM;
+          sink.ready_percent = 40;
+        end
+        read_stalls(where, index % 2, data);
+      end
+    endtask
+
+    task test_stall_counters();
+      logic [31:0] data;
+      stall_read_t held_reads [$];
+      logic [63:0] keys [5];
+      longint      earlier [2];
+      int          set;
+      int          waited;
+
+      set_watchdog(30000);
+      power_up();
+      read_both_stalls("clear pass after power-up");
+      wait_ready();
+
+      // input alone, held by CTRL.enable
+      sink.mode = READY_HIGH;
+      write_ctrl(0);
+      core_cycles(4);
+      source.closed = 1;
+      source.closed_reason = "with CTRL.enable at 0";
+      source.push(one_lane(random_key(), $urandom));
+      core_cycles($urandom_range(160, 80));
+      read_both_stalls("input held by CTRL.enable");
+      source.closed = 0;
+      write_ctrl(1);
+      settle();
+      check(stall_count[0] >= 80 && stall_count[1] == 0, "stall counters",
+            $sformatf("input stalls alone: the bench counted %0d input and %0d output stalls", stall_count[0],
+                      stall_count[1]));
+      read_both_stalls("after the input stalls");
+
+      // output alone, one set-full partial held at the port
+      set = free_set(2, $urandom_range(SETS - 1));
+      for (int index = 0; index < 5; index++) begin
+        keys[index] = make_key(2, set, random_upper());
+      end
+      for (int index = 0; index < 4; index++) begin
+        source.push(one_lane(keys[index], $urandom));
+      end
+      settle();
+      sink.mode = READY_LOW;
+      source.push(one_lane(keys[4], $urandom));
+      waited = 0;
+      while (!stall_sample[1] && waited < 200) begin
+        core_cycles(1);
+        waited++;
+      end
+      earlier = stall_count;
+      core_cycles($urandom_range(160, 80));
+      read_both_stalls("partial held at the output");
+      sink.mode = READY_HIGH;
+      settle();
+      check(stall_count[1] - earlier[1] >= 80 && stall_count[0] == earlier[0], "stall counters",
+            $sformatf("output stalls alone: the bench counted %0d input and %0d output stalls", stall_count[0] - earlier[0],
+                      stall_count[1] - earlier[1]));
+      read_both_stalls("after the output stalls");
+
+      // sustained traffic
+      earlier = stall_count;
+      two_lane_percent = 60;
+      source.idle_percent = 5;
+      sink.mode = READY_STALLS;
+      start_feed(FEED_NARROW);
+      stall_traffic(24, "in traffic");
+      stop_feed();
+      sink.mode = READY_HIGH;
+      settle();
+      check(stall_count[0] - earlier[0] >= 500 && stall_count[1] - earlier[1] >= 500, "stall counters",
+            $sformatf("traffic: the bench counted only %0d input and %0d output stalls", stall_count[0] - earlier[0],
+                      stall_count[1] - earlier[1]));
+      read_both_stalls("after traffic");
+
+      // core reset with both ports stalled
+      sink.mode = READY_STALLS;
+      start_feed(FEED_NARROW);
+      core_cycles(300);
+      sink.mode = READY_LOW;
+      waited = 0;
+      while (!(stall_sample[0] && stall_sample[1]) && waited < 2000) begin
+        core_cycles(1);
+        waited++;
+      end
+      check(stall_sample[0] && stall_sample[1], "stall counters", "the input and the output never stalled together");
+      core_cycles($urandom_range(60, 1));
+      read_both_stalls("both ports stalled");
+      assert_core_reset();
+      stop_feed();
+      source.withdraw();
+      config_reset_values();
+      release_core_reset(8);
+      sink.mode = READY_HIGH;
+      for (int port = 0; port < 2; port++) begin
+        read_stalls("first read after the core reset", port, data);
+        check(data == 0, "stall counters", $sformatf("%s reads %0d after a core reset", port ? "OUT_STALLS" : "IN_STALLS", data));
+      end
+
+      // the clear pass holds in_ready low
+      source.push(one_lane(random_key(), $urandom));
+      core_cycles(40);
+      read_both_stalls("beat waiting for the clear pass");
+      wait_ready();
+      settle();
+      check(stall_count[0] >= 50, "stall counters",
+            $sformatf("the beat offered in the clear pass waited only %0d cycles", stall_count[0]));
+      read_both_stalls("after the clear pass");
+
+      // counting again
+      sink.mode = READY_STALLS;
+      start_feed(FEED_NARROW);
+      stall_traffic(12, "in traffic after the core reset");
+      sink.mode = READY_HIGH;
+
+      // input held through a core reset
+      source.idle_percent = 0;
+      sink.mode = READY_LOW;
+      waited = 0;
+      while (!stall_sample[0] && waited < 2000) begin
+        core_cycles(1);
+        waited++;
+      end
+      check(stall_sample[0], "stall counters", "the input never stalled before the core reset");
+      core_cycles($urandom_range(40, 1));
+      assert_core_reset();
+      config_reset_values();
+      sink.mode = READY_HIGH;
+      fork
+        release_core_reset($urandom_range(24, 16));
+        begin
+          core_cycles($urandom_range(4, 1));
+          read_held_stalls("read raised in the core reset", held_reads);
+        end
+      join
+      while (!core_ready) begin
+        read_held_stalls("read in the clear pass", held_reads);
+      end
+      wait_ready();
+      foreach (held_reads[index]) begin
+        if (held_reads[index].edges_at_req < ready_edge) begin
+          check(held_reads[index].count_at_req == held_reads[index].edges_at_req, "stall counters",
+                $sformatf("%s: the input stalled in only %0d of the %0d cycles since core_rst_n rose",
+                          held_reads[index].where, held_reads[index].count_at_req, held_reads[index].edges_at_req));
+        end
+        judge_stalls(held_reads[index].where, 0, held_reads[index].data,
+                     held_reads[index].count_at_req - stall_unsure(0, held_reads[index].edges_at_req),
+                     held_reads[index].count_at_ack);
+      end
+      check(held_reads.size() >= 4, "stall counters", $sformatf("only %0d reads of IN_STALLS in the clear pass", held_reads.size()));
+      $display("input held through the core reset: in_ready rose %0d cycles after core_rst_n, %0d reads of IN_STALLS before",
+               ready_edge, held_reads.size());
+      stop_feed();
+      settle();
+      read_both_stalls("after the clear pass with the input held");
+
+      // counting on after it
+      source.idle_percent = 5;
+      sink.mode = READY_STALLS;
+      start_feed(FEED_NARROW);
+      stall_traffic(8, "in traffic after the input was held through a core reset");
+      stop_feed();
+      sink.mode = READY_HIGH;
+      settle();
+      read_both_stalls("after the input was held through a core reset");
+      end_test("stall_counters", "after the stall counters");
+      for (int port = 0; port < 2; port++) begin
+        check(exact_stall_reads[port] > 0 && moving_stall_reads[port] > 0, "stall counters",
+              $sformatf("%s: %0d exact reads and %0d reads while it counted", port ? "OUT_STALLS" : "IN_STALLS",
+                        exact_stall_reads[port], moving_stall_reads[port]));
+      end
+      $display("stall counters: %0d input and %0d output stalls since the core reset, %0d reads exact, %0d while counting",
+               stall_count[0], stall_count[1], exact_stall_reads[0] + exact_stall_reads[1],
+               moving_stall_reads[0] + moving_stall_reads[1]);
+    endtask
+
     function void compare_partials(string name, string source_name, int partition, ref entry_t seen [$],
                                    ref entry_t listed [$]);
       for (int index = 0; index < seen.size() || index < listed.size(); index++) begin
