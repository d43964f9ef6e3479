`timescale 1ns/1ps

package hagg_tb_pkg;

  typedef struct packed {
    logic [19:0] count;
    logic [43:0] sum;
    logic [63:0] key;
  } entry_t;

  typedef struct {
    int          lanes;
    logic [63:0] key [2];
    logic [31:0] value [2];
  } beat_t;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_STALLS, READY_LOW} ready_mode_t;

  // register map
  localparam logic [7:0] REG_CTRL           = 8'h00;
  localparam logic [7:0] REG_WATERMARK      = 8'h01;
  localparam logic [7:0] REG_SWEEP_INTERVAL = 8'h02;
  localparam logic [7:0] REG_STATUS         = 8'h03;
  localparam logic [7:0] REG_TUPLES_IN      = 8'h04;
  localparam logic [7:0] REG_PARTIALS_OUT   = 8'h05;
  localparam logic [7:0] REG_HITS           = 8'h06;
  localparam logic [7:0] REG_ALLOCS         = 8'h07;
  localparam logic [7:0] REG_SWEEPS         = 8'h08;
  localparam logic [7:0] REG_FILL0          = 8'h10;
  localparam logic [7:0] REG_HEAT0          = 8'h14;

  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int COUNT_MAX = 1048575;
  localparam longint SUM_MAX = 64'sd8796093022207;
  localparam longint SUM_MIN = -64'sd8796093022208;

  // run state
  real core_period = 0.943;
  real cfg_period = 5.0;
  longint cycle;
  int errors;
  int checks [string];
  int failures [string];

  function automatic logic [9:0] key_hash(logic [63:0] key);
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50] ^ {6'b0, key[63:60]};
  endfunction

  function automatic int key_partition(logic [63:0] key);
    logic [9:0] hash = key_hash(key);
    return int'(hash[9:8]);
  endfunction

  function automatic int key_set(logic [63:0] key);
    logic [9:0] hash = key_hash(key);
    return int'(hash[7:0]);
  endfunction

  // low slice picks the partition and set
  function automatic logic [63:0] make_key(int partition, int set, logic [53:0] upper);
    logic [63:0] key = {upper, 10'b0};
    logic [9:0] target = {partition[1:0], set[7:0]};
    key[9:0] = target ^ key_hash(key);
    return key;
  endfunction

  function automatic logic [63:0] random_key();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [53:0] random_upper();
    logic [63:0] bits = {$urandom, $urandom};
    return bits[53:0];
  endfunction

  function automatic longint entry_sum(entry_t entry);
    return longint'($signed(entry.sum));
  endfunction

  function automatic entry_t make_entry(int count, longint sum, logic [63:0] key);
    entry_t entry;
    entry.count = count[19:0];
    entry.sum = sum[43:0];
    entry.key = key;
    return entry;
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("{count %0d, sum %0d, key %h}", entry.count, entry_sum(entry), entry.key);
  endfunction

  function automatic beat_t one_lane(logic [63:0] key, logic [31:0] value);
    beat_t beat;
    beat.lanes = 1;
    beat.key[0] = key;
    beat.value[0] = value;
    beat.key[1] = '0;
    beat.value[1] = '0;
    return beat;
  endfunction

  function automatic beat_t two_lanes(logic [63:0] key0, logic [31:0] value0, logic [63:0] key1, logic [31:0] value1);
    beat_t beat;
    beat.lanes = 2;
    beat.key[0] = key0;
    beat.value[0] = value0;
    beat.key[1] = key1;
    beat.value[1] = value1;
    return beat;
  endfunction

  // results
  function automatic void pass(string family);
    if (checks.exists(family)) begin
      checks[family]++;
    end else begin
      checks[family] = 1;
    end
  endfunction

  function automatic void fail(string family, string message);
    errors++;
    pass(family);
    if (failures.exists(family)) begin
      failures[family]++;
    end else begin
      failures[family] = 1;
    end
    $display("BENCH FAIL %s, cycle %0d (%0t): %s", family, cycle, $realtime, message);
    if (errors >= 20) begin
      $fatal(1, "BENCH FAIL too many errors");
    end
  endfunction

  function automatic void check(bit condition, string family, string message);
    if (condition) begin
      pass(family);
    end else begin
      fail(family, message);
    end
  endfunction

  function automatic void summary();
    foreach (checks[family]) begin
      $display("SUMMARY %s: %0d checks, %0d failed", family, checks[family],
               failures.exists(family) ? failures[family] : 0);
    end
  endfunction

endpackage
