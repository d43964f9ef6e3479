`timescale 1ns/1ps

package hagg_scoreboard_pkg;

  import hagg_tb_pkg::*;
  import hagg_table_pkg::*;

  class hagg_scoreboard;

    hagg_table tables [4];

    // partials owed per partition
    entry_t expected [4][$];

    // the model knows a partition's table and partial sequence only while no sweep but a flush
    // can have touched it
    bit exact [4];

    // running flush
    bit flushing;
    bit flush_filled [4];

    // per-key balance
    longint tally_count [logic [63:0]];
    longint tally_sum [logic [63:0]];

    // counts since the last core reset
    longint tuples;
    longint entries;
    longint hits;
    longint allocs;
    bit counts_exact;

    // model outcomes
    longint outcomes [4];

    // case logs
    bit     logging;
    entry_t model_log [4][$];
    entry_t received_log [4][$];

    // first entry after a mark
    int first_partition;

    function new();
      for (int partition = 0; partition < 4; partition++) begin
        tables[partition] = new();
      end
      logging = 0;
      foreach (outcomes[index]) begin
        outcomes[index] = 0;
      end
      core_reset();
    endfunction

    function void core_reset();
      for (int partition = 0; partition < 4; partition++) begin
        tables[partition].clear();
        expected[partition].delete();
        exact[partition] = 1;
      end
      flushing = 0;
      tally_count.delete();
      tally_sum.delete();
      tuples = 0;
      entries = 0;
      hits = 0;
      allocs = 0;
      counts_exact = 1;
      first_partition = -1;
    endfunction

    function void start_log();
      logging = 1;
      for (int partition = 0; partition < 4; partition++) begin
        model_log[partition].delete();
        received_log[partition].delete();
      end
    endfunction

    function void mark();
      first_partition = -1;
    endfunction

    // a partition that a sweep may take is checked by conservation alone
    function void forget(int partition);
      counts_exact = 0;
      expected[partition].delete();
      exact[partition] = 0;
    endfunction

    function void forget_all();
      for (int partition = 0; partition < 4; partition++) begin
        forget(partition);
      end
    endfunction

    function void balance(logic [63:0] key, longint count, longint sum);
      if (tally_count.exists(key)) begin
        tally_count[key] += count;
        tally_sum[key] += sum;
      end else begin
        tally_count[key] = count;
        tally_sum[key] = sum;
      end
      if (tally_count[key] < 0) begin
        fail("conservation", $sformatf("key %h has left %0d more times than it came in", key, -tally_count[key]));
      end
      if (tally_count[key] == 0 && tally_sum[key] == 0) begin
        tally_count.delete(key);
        tally_sum.delete(key);
      end
    endfunction

    function void accept(logic [63:0] key, logic [31:0] value);
      int partition = key_partition(key);
      entry_t partial;
      outcome_t outcome;

      tuples++;
      balance(key, 1, longint'($signed(value)));
      if (!exact[partition]) begin
        return;
      end

      outcome = tables[partition].apply(key, value, partial);
      outcomes[int'(outcome)]++;
      case (outcome)
        OUTCOME_HIT, OUTCOME_OVERFLOW: hits++;
        OUTCOME_ALLOC: allocs++;
        default: ;
      endcase
      if (flushing && outcome == OUTCOME_ALLOC) begin
        flush_filled[partition] = 1;
      end
      if (outcome == OUTCOME_OVERFLOW || outcome == OUTCOME_FULL) begin
        expected[partition].push_back(partial);
        if (logging) begin
          model_log[partition].push_back(partial);
        end
      end
    endfunction

    function void receive(entry_t entry);
      int partition = key_partition(entry.key);

      entries++;
      if (first_partition < 0) begin
        first_partition = partition;
      end
      if (logging) begin
        received_log[partition].push_back(entry);
      end
      if (entry.count == 0) begin
        fail("conservation", $sformatf("entry with count 0: %s", entry_text(entry)));
      end
      balance(entry.key, -longint'(entry.count), -entry_sum(entry));
      if (!exact[partition]) begin
        return;
      end

      if (expected[partition].size() > 0 && expected[partition][0] == entry) begin
        void'(expected[partition].pop_front());
        pass("sequence");
      end else if (flushing && tables[partition].take(entry)) begin
        pass("flush");
      end else if (expected[partition].size() > 0) begin
        fail("sequence", $sformatf("partition %0d gave %s, expected %s", partition, entry_text(entry),
                                   entry_text(expected[partition][0])));
      end else begin
        fail("sequence", $sformatf("partition %0d gave %s beyond the expected entries", partition, entry_text(entry)));
      end
    endfunction

    function void start_flush();
      if (flushing) begin
        return;
      end
      flushing = 1;
      for (int partition = 0; partition < 4; partition++) begin
        flush_filled[partition] = tables[partition].fill > 0;
      end
    endfunction

    // partition read back empty
    function void resync_empty(int partition);
      tables[partition].clear();
      exact[partition] = 1;
    endfunction

    // tables empty after a flush
    function void end_flush(bit follow);
      flushing = 0;
      for (int partition = 0; partition < 4; partition++) begin
        tables[partition].clear();
        exact[partition] = follow;
      end
    endfunction

    function int flush_sweeps();
      int total = 0;
      for (int partition = 0; partition < 4; partition++) begin
        total += flush_filled[partition];
      end
      return total;
    endfunction

    function int flush_last();
      int last = -1;
      for (int partition = 0; partition < 4; partition++) begin
        if (flush_filled[partition]) begin
          last = partition;
        end
      end
      return last;
    endfunction

    function int pending();
      int total = 0;
      for (int partition = 0; partition < 4; partition++) begin
        total += expected[partition].size();
        if (flushing && exact[partition]) begin
          total += tables[partition].fill;
        end
      end
      return total;
    endfunction

    function bit balanced();
      return tally_count.size() == 0;
    endfunction

    function void check_balanced(string where);
      int shown = 0;
      if (balanced() && pending() == 0) begin
        pass("conservation");
        return;
      end
      foreach (tally_count[key]) begin
        if (shown < 4) begin
          fail("conservation", $sformatf("%s: key %h is short by count %0d and sum %0d", where, key,
                                         tally_count[key], tally_sum[key]));
        end
        shown++;
      end
      if (shown > 4) begin
        $display("  and %0d more keys", shown - 4);
      end
      for (int partition = 0; partition < 4; partition++) begin
        if (expected[partition].size() > 0) begin
          fail("sequence", $sformatf("%s: partition %0d still owes %0d partials, the first %s", where, partition,
                                     expected[partition].size(), entry_text(expected[partition][0])));
        end
      end
      for (int partition = 0; partition < 4; partition++) begin
        if (flushing && exact[partition] && tables[partition].fill > 0) begin
          fail("flush", $sformatf("%s: %0d entries of partition %0d were never swept out", where,
                                  tables[partition].fill, partition));
        end
      end
    endfunction

  endclass

  hagg_scoreboard board;

endpackage
