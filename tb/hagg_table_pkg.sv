`timescale 1ns/1ps

package hagg_table_pkg;

  import hagg_tb_pkg::*;

  typedef enum int {OUTCOME_HIT, OUTCOME_OVERFLOW, OUTCOME_ALLOC, OUTCOME_FULL} outcome_t;

  class hagg_table;

    bit          valid [SETS][WAYS];
    logic [63:0] key   [SETS][WAYS];
    longint      sum   [SETS][WAYS];
    int          count [SETS][WAYS];
    int          age   [SETS][WAYS];
    int          fill;

    function new();
      clear();
    endfunction

    function void clear();
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          valid[set][way] = 0;
          key[set][way] = '0;
          sum[set][way] = 0;
          count[set][way] = 0;
          age[set][way] = 0;
        end
      end
      fill = 0;
    endfunction

    // aggregation rules
    function outcome_t apply(logic [63:0] tuple_key, logic [31:0] value, output entry_t partial);
      int set = key_set(tuple_key);
      longint addend = longint'($signed(value));
      longint total;
      partial = '0;

      for (int way = 0; way < WAYS; way++) begin
        if (valid[set][way] && key[set][way] == tuple_key) begin
          total = sum[set][way] + addend;
          age[set][way] = (age[set][way] < 127) ? age[set][way] + 1 : 127;
          if (total > SUM_MAX || total < SUM_MIN || count[set][way] == COUNT_MAX) begin
            partial = make_entry(count[set][way], sum[set][way], tuple_key);
            sum[set][way] = addend;
            count[set][way] = 1;
            return OUTCOME_OVERFLOW;
          end
          sum[set][way] = total;
          count[set][way]++;
          return OUTCOME_HIT;
        end
      end

      for (int way = 0; way < WAYS; way++) begin
        if (!valid[set][way]) begin
          valid[set][way] = 1;
          key[set][way] = tuple_key;
          sum[set][way] = addend;
          count[set][way] = 1;
          age[set][way] = 0;
          fill++;
          return OUTCOME_ALLOC;
        end
      end

      partial = make_entry(1, addend, tuple_key);
      return OUTCOME_FULL;
    endfunction

    function int heat();
      int total = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (valid[set][way]) begin
            total += age[set][way];
          end
        end
      end
      return total;
    endfunction

    // swept entry
    function bit take(entry_t entry);
      int set = key_set(entry.key);
      for (int way = 0; way < WAYS; way++) begin
        if (valid[set][way] && key[set][way] == entry.key && count[set][way] == entry.count
            && sum[set][way] == entry_sum(entry)) begin
          valid[set][way] = 0;
          fill--;
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

endpackage
