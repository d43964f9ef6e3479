-- smallest colliding size: one set of two ways, three keys
const
  SETS: 1;
  WAYS: 2;
  KEYS: 3;
  SUM_MIN: -2;
  SUM_MAX: 1;
  COUNT_MAX: 2;
  AGE_MAX: 1;
  LANDING_DEPTH: 2;
  PARTIAL_DEPTH: 2;
  EXPECT_DEPTH: 3;

  -- faults that the checks must catch, all true for the planned pipeline
  FORWARD_VALID_WORD: true;
  BYPASS_AFTER_DRAIN: true;
  RESERVE_PARTIAL: true;
  DRAIN_PIPELINE_ONLY: true;
  FORWARD_WRITE_CYCLE_ONLY: true;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: 1..KEYS;
  value_t: -1..1;
  sum_t: SUM_MIN..SUM_MAX;
  count_t: 1..COUNT_MAX;
  age_t: 0..AGE_MAX;

  tuple_t: record
    key: key_t;
    value: value_t;
    set: set_t;
  end;

  entry_t: record
    key: key_t;
    sum: sum_t;
    count: count_t;
  end;

  flag_t: record
    valid: boolean;
    age: age_t;
  end;

  flags_t: array[way_t] of flag_t;

  line_t: record
    flags: flags_t;
    entries: array[way_t] of entry_t;
  end;

  compare_t: record
    valid: boolean;
    tuple: tuple_t;
    data: line_t;
  end;

  accumulate_t: record
    valid: boolean;
    tuple: tuple_t;
    hit: boolean;
    way: way_t;
    entry: entry_t;
    flags: flags_t;
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    entry: entry_t;
    flags: flags_t;
  end;

  sweep_t: enum { SWEEP_IDLE, SWEEP_DRAIN, SWEEP_READ, SWEEP_CLEAR };

var
  odd: boolean;

  table: array[set_t] of line_t;
  reference: array[set_t] of line_t;

  feed_credits: 0..LANDING_DEPTH;
  credit_pulse: boolean;
  landing: array[0..LANDING_DEPTH-1] of tuple_t;
  landing_count: 0..LANDING_DEPTH;

  compare_stage: compare_t;
  accumulate_stage: accumulate_t;
  write_stage: write_t;
  held_forward: write_t;

  partial_count: 0..PARTIAL_DEPTH;
  expected: array[0..EXPECT_DEPTH-1] of entry_t;
  expected_count: 0..EXPECT_DEPTH;

  sweep: sweep_t;
  sweep_set: set_t;

-- shared rules

function overflows(entry: entry_t; value: value_t): boolean;
begin
  return entry.count = COUNT_MAX
       | entry.sum + value < SUM_MIN
       | entry.sum + value > SUM_MAX;
end;

function single(tuple: tuple_t): entry_t;
var entry: entry_t;
begin
  entry.key := tuple.key;
  entry.sum := tuple.value;
  entry.count := 1;
  return entry;
end;

-- the last key hashes to the last set, every other key to set 0
function set_of(key: key_t): set_t;
begin
  if key = KEYS then
    return SETS-1;
  else
    return 0;
  endif;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.key = b.key & a.sum = b.sum & a.count = b.count;
end;

procedure clear_line(var line: line_t);
begin
  for w: way_t do
    line.flags[w].valid := false;
    undefine line.flags[w].age;
    undefine line.entries[w];
  end;
end;

-- reference, one tuple at a time

procedure expect(entry: entry_t);
begin
  assert expected_count < EXPECT_DEPTH "reference partial list overflows";
  expected[expected_count] := entry;
  expected_count := expected_count + 1;
end;

procedure reference_insert(tuple: tuple_t);
var
  found: boolean;
  way: way_t;
begin
  alias line: reference[tuple.set] do
    found := false;
    for w: way_t do
      if !found & line.flags[w].valid & line.entries[w].key = tuple.key then
        found := true;
        way := w;
      endif;
    end;

    if found then
      if overflows(line.entries[way], tuple.value) then
        expect(line.entries[way]);
        line.entries[way] := single(tuple);
      else
        line.entries[way].sum := line.entries[way].sum + tuple.value;
        line.entries[way].count := line.entries[way].count + 1;
      endif;
      if line.flags[way].age < AGE_MAX then
        line.flags[way].age := line.flags[way].age + 1;
      endif;
      return;
    endif;

    for w: way_t do
      if !found & !line.flags[w].valid then
        found := true;
        line.flags[w].valid := true;
        line.flags[w].age := 0;
        line.entries[w] := single(tuple);
      endif;
    end;

    if !found then
      expect(single(tuple));
    endif;
  end;
end;

-- partial queue, checked on entry

procedure push_partial(entry: entry_t; var pushed: boolean);
begin
  assert expected_count > 0 "partial that the reference does not make";
  assert same_entry(entry, expected[0]) "partial out of tuple order or wrong";
  assert partial_count < PARTIAL_DEPTH "partial with no free entry in the partial queue";
  assert !pushed "two partials in one cycle";
  pushed := true;

  for i: 0..EXPECT_DEPTH-2 do
    expected[i] := expected[i+1];
  end;
  undefine expected[EXPECT_DEPTH-1];
  expected_count := expected_count - 1;
  partial_count := partial_count + 1;
end;

function pop_landing(): tuple_t;
var tuple: tuple_t;
begin
  tuple := landing[0];
  for i: 0..LANDING_DEPTH-2 do
    landing[i] := landing[i+1];
  end;
  undefine landing[LANDING_DEPTH-1];
  landing_count := landing_count - 1;
  credit_pulse := true;
  return tuple;
end;

-- pipeline stages

procedure write_back(stage: write_t);
begin
  alias line: table[stage.set] do
    if line.flags[stage.way].valid then
      assert line.entries[stage.way].key = stage.entry.key "way allocated twice";
    endif;
    for w: way_t do
      assert !line.flags[w].valid | stage.flags[w].valid "write-back clears a valid way";
    end;
    line.entries[stage.way] := stage.entry;
    line.flags := stage.flags;
  end;
end;

procedure accumulate(var pushed: boolean);
var
  entry: entry_t;
  flags: flags_t;
  found: boolean;
begin
  alias stage: accumulate_stage; tuple: accumulate_stage.tuple do
    flags := stage.flags;
    undefine write_stage;
    write_stage.valid := false;

    if stage.hit then
      entry := stage.entry;
      if overflows(entry, tuple.value) then
        push_partial(entry, pushed);
        entry := single(tuple);
      else
        entry.sum := entry.sum + tuple.value;
        entry.count := entry.count + 1;
      endif;
      if flags[stage.way].age < AGE_MAX then
        flags[stage.way].age := flags[stage.way].age + 1;
      endif;
      write_stage.valid := true;
      write_stage.set := tuple.set;
      write_stage.way := stage.way;
      write_stage.entry := entry;
      write_stage.flags := flags;
    else
      found := false;
      for w: way_t do
        if !found & !flags[w].valid then
          found := true;
          flags[w].valid := true;
          flags[w].age := 0;
          write_stage.valid := true;
          write_stage.set := tuple.set;
          write_stage.way := w;
          write_stage.entry := single(tuple);
          write_stage.flags := flags;
        endif;
      end;
      if !found then
        push_partial(single(tuple), pushed);
      endif;
    endif;
  end;
end;

procedure compare(forward: write_t);
var
  data: line_t;
begin
  alias tuple: compare_stage.tuple do
    data := compare_stage.data;
    if forward.valid & forward.set = tuple.set then
      data.entries[forward.way] := forward.entry;
      if FORWARD_VALID_WORD then
        data.flags := forward.flags;
      endif;
    endif;

    undefine accumulate_stage;
    accumulate_stage.valid := true;
    accumulate_stage.tuple := tuple;
    accumulate_stage.hit := false;
    accumulate_stage.flags := data.flags;
    for w: way_t do
      if data.flags[w].valid & data.entries[w].key = tuple.key then
        assert !accumulate_stage.hit "key in two valid ways";
        accumulate_stage.hit := true;
        accumulate_stage.way := w;
        accumulate_stage.entry := data.entries[w];
      endif;
    end;
  end;
end;

-- sweep of the partition's own table

procedure sweep_read();
begin
  alias line: table[sweep_set]; model: reference[sweep_set] do
    for w: way_t do
      assert line.flags[w].valid = model.flags[w].valid "swept valid bit differs from the reference";
      if line.flags[w].valid then
        assert same_entry(line.entries[w], model.entries[w]) "swept entry differs from the reference";
        assert line.flags[w].age = model.flags[w].age "swept hit-age differs from the reference";
      endif;
    end;
    clear_line(model);
  end;

  if sweep_set = SETS-1 then
    sweep := SWEEP_CLEAR;
    sweep_set := 0;
  else
    sweep_set := sweep_set + 1;
  endif;
end;

procedure sweep_clear();
begin
  clear_line(table[sweep_set]);
  if sweep_set = SETS-1 then
    sweep := SWEEP_IDLE;
    undefine sweep_set;
  else
    sweep_set := sweep_set + 1;
  endif;
end;

function pipeline_empty(): boolean;
begin
  return !compare_stage.valid & !accumulate_stage.valid & !write_stage.valid;
end;

function bypassing(): boolean;
begin
  if BYPASS_AFTER_DRAIN then
    return sweep = SWEEP_READ | sweep = SWEEP_CLEAR;
  else
    return sweep != SWEEP_IDLE;
  endif;
end;

startstate "reset"
begin
  odd := false;
  for s: set_t do
    clear_line(table[s]);
    clear_line(reference[s]);
  end;

  feed_credits := LANDING_DEPTH;
  credit_pulse := false;
  undefine landing;
  landing_count := 0;

  undefine compare_stage;
  compare_stage.valid := false;
  undefine accumulate_stage;
  accumulate_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine held_forward;
  held_forward.valid := false;

  partial_count := 0;
  undefine expected;
  expected_count := 0;

  sweep := SWEEP_IDLE;
  undefine sweep_set;
end;

-- one clock cycle, stages taken from the end of the pipeline back
ruleset arrive: boolean; key: key_t; value: value_t;
        take: boolean; start: boolean; credit: boolean; pass: boolean do
rule "cycle"
  (arrive -> (value != 0 & feed_credits > 0 & !odd))
  & (!arrive -> (key = 1 & value = 1))
  & (take -> partial_count > 0)
  & (start -> sweep = SWEEP_IDLE)
  & (credit -> sweep = SWEEP_READ)
  & (pass -> (bypassing() | (start & !BYPASS_AFTER_DRAIN)) & landing_count > 0)
==>
var
  forward: write_t;
  in_flight: 0..2;
  free: 0..PARTIAL_DEPTH;
  port_busy: boolean;
  pushed: boolean;
  tuple: tuple_t;
begin
  in_flight := 0;
  if compare_stage.valid then in_flight := in_flight + 1; endif;
  if accumulate_stage.valid then in_flight := in_flight + 1; endif;
  free := PARTIAL_DEPTH - partial_count;
  port_busy := false;
  pushed := false;

  -- credit returned by the last issue
  if credit_pulse then
    feed_credits := feed_credits + 1;
    credit_pulse := false;
  endif;

  -- merge takes the queue head
  if take then
    partial_count := partial_count - 1;
  endif;

  -- write-back, also the forwarding entry of this cycle
  forward := write_stage;
  if !FORWARD_WRITE_CYCLE_ONLY then
    if write_stage.valid then
      held_forward := write_stage;
    else
      forward := held_forward;
    endif;
  endif;
  if write_stage.valid then
    assert odd "write-back in an even cycle";
    write_back(write_stage);
    port_busy := true;
  endif;

  -- accumulate
  if accumulate_stage.valid then
    accumulate(pushed);
  else
    undefine write_stage;
    write_stage.valid := false;
  endif;

  -- compare
  if compare_stage.valid then
    compare(forward);
  else
    undefine accumulate_stage;
    accumulate_stage.valid := false;
  endif;

  -- sweep start and drain
  if start then
    sweep := SWEEP_DRAIN;
  elsif sweep = SWEEP_DRAIN & pipeline_empty() & (DRAIN_PIPELINE_ONLY | landing_count = 0) then
    sweep := SWEEP_READ;
    sweep_set := 0;
  endif;

  -- issue in read slots, bypass in any cycle
  undefine compare_stage;
  compare_stage.valid := false;
  if landing_count > 0 then
    if !odd & sweep = SWEEP_IDLE & (!RESERVE_PARTIAL | free > in_flight) then
      tuple := pop_landing();
      reference_insert(tuple);
      assert !port_busy "read and write in one cycle";
      port_busy := true;
      compare_stage.valid := true;
      compare_stage.tuple := tuple;
      compare_stage.data := table[tuple.set];
    elsif pass & free > in_flight then
      tuple := pop_landing();
      expect(single(tuple));
      push_partial(single(tuple), pushed);
    endif;
  endif;

  -- sweep read and clear pass
  if sweep = SWEEP_READ & credit then
    assert pipeline_empty() & !port_busy "sweep read while the pipeline writes";
    sweep_read();
  elsif sweep = SWEEP_CLEAR then
    assert !port_busy "clear pass while the pipeline writes";
    sweep_clear();
  endif;

  -- feed and landing queue
  if arrive then
    assert landing_count < LANDING_DEPTH "tuple with no room in the landing queue";
    landing[landing_count].key := key;
    landing[landing_count].value := value;
    landing[landing_count].set := set_of(key);
    landing_count := landing_count + 1;
    feed_credits := feed_credits - 1;
  endif;

  odd := !odd;
end;
end;

-- ownership

invariant "a key holds at most one valid way"
  forall s: set_t do
    forall a: way_t do
      forall b: way_t do
        a = b | !table[s].flags[a].valid | !table[s].flags[b].valid
        | table[s].entries[a].key != table[s].entries[b].key
      endforall
    endforall
  endforall;

-- data, checked whenever the pipeline is empty

invariant "table equals the reference"
  !pipeline_empty() | sweep = SWEEP_READ | sweep = SWEEP_CLEAR |
  (expected_count = 0 &
   forall s: set_t do
     forall w: way_t do
       table[s].flags[w].valid = reference[s].flags[w].valid
       & (!table[s].flags[w].valid
          | (same_entry(table[s].entries[w], reference[s].entries[w])
             & table[s].flags[w].age = reference[s].flags[w].age))
     endforall
   endforall);

invariant "landing credits conserved"
  feed_credits + landing_count + (credit_pulse ? 1 : 0) = LANDING_DEPTH;

liveness "pipeline drains"
  landing_count = 0 & pipeline_empty() & partial_count = 0 & sweep = SWEEP_IDLE;
