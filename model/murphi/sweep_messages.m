-- every credit loop at its smallest colliding size
const
  PARTITIONS: 1;
  SETS: 2;
  SET_LIMIT: 1;
  DISPATCH_DEPTH: 1;
  LINK_CREDITS: 2;
  PQ_CREDITS: 2;
  SPILL_WORDS: 1;
  PIPELINE_DEPTH: 2;
  UP_DEPTH: 10;
  HELD_MAX: 32;

  -- faults that the checks must catch, all true for the planned protocol
  ZERO_MASK_RETURNED: true;
  EMPTY_SET_CREDIT: true;
  BYPASS_TAKES_CREDIT: true;
  FLUSH_WAITS_DRAIN: true;
  REARM_EVERY_CYCLE: true;

type
  part_t: 0..PARTITIONS-1;
  set_t: 0..SETS-1;
  fill_t: 0..SET_LIMIT;

  kind_t: enum { LK_CREDIT, PQ_PARTIAL, SW_VALID, SW_DONE, ST_FILLED, ST_IDLE };

  message_t: record
    kind: kind_t;
    count: fill_t;
  end;

  mode_t: enum { MODE_NORMAL, MODE_DRAIN, MODE_READ, MODE_CLEAR };
  flush_t: enum { FLUSH_NONE, FLUSH_WAIT, FLUSH_SWEEP };

  partition_t: record
    landing: 0..LINK_CREDITS;
    in_flight: 0..PIPELINE_DEPTH;
    table: array[set_t] of fill_t;
    pq_credits: 0..PQ_CREDITS;
    mode: mode_t;
    sweep_credits: 0..SETS;
    next_set: 0..SETS;
    idle_sent: boolean;
    filled_sent: boolean;
  end;

  -- top to partition
  down_t: record
    tuples: 0..LINK_CREDITS;
    sw_start: boolean;
    sw_credits: 0..SETS;
  end;

  -- partition to top, delivered in order
  up_t: record
    messages: array[0..UP_DEPTH-1] of message_t;
    count: 0..UP_DEPTH;
  end;

  top_port_t: record
    dispatch: 0..DISPATCH_DEPTH;
    link_credits: 0..LINK_CREDITS;
    merge: 0..PQ_CREDITS;
    fill_seen: boolean;
    idle_seen: boolean;
  end;

var
  part: array[part_t] of partition_t;
  down: array[part_t] of down_t;
  up: array[part_t] of up_t;
  port: array[part_t] of top_port_t;

  sweep_active: boolean;
  rearm_wait: boolean;
  victim: part_t;
  credits_sent: 0..SETS;
  words_received: 0..SETS;

  spill: array[0..SPILL_WORDS-1] of fill_t;
  spill_used: 0..SPILL_WORDS;
  spill_reserved: 0..SPILL_WORDS;

  out_valid: boolean;
  out_count: fill_t;

  flush: flush_t;
  outstanding: 0..HELD_MAX;

-- channels

procedure send_up(p: part_t; kind: kind_t; count: fill_t);
begin
  alias channel: up[p] do
    assert channel.count < UP_DEPTH "partition to top channel overflows";
    channel.messages[channel.count].kind := kind;
    if kind = SW_VALID then
      channel.messages[channel.count].count := count;
    endif;
    channel.count := channel.count + 1;
  end;
end;

procedure pop_up(p: part_t);
begin
  alias channel: up[p] do
    for i: 0..UP_DEPTH-2 do
      channel.messages[i] := channel.messages[i+1];
    end;
    undefine channel.messages[UP_DEPTH-1];
    channel.count := channel.count - 1;
  end;
end;

function in_channel(p: part_t; kind: kind_t; tuples: boolean): 0..HELD_MAX;
var n: 0..HELD_MAX;
begin
  n := 0;
  for i: 0..UP_DEPTH-1 do
    if i < up[p].count then
      if up[p].messages[i].kind = kind then
        n := n + (tuples ? up[p].messages[i].count : 1);
      endif;
    endif;
  end;
  return n;
end;

-- partition

function fill(p: part_t): 0..SETS*SET_LIMIT;
var n: 0..SETS*SET_LIMIT;
begin
  n := 0;
  for s: set_t do
    n := n + part[p].table[s];
  end;
  return n;
end;

procedure send_partial(p: part_t);
begin
  assert part[p].pq_credits > 0 "partial with no pq credit";
  part[p].pq_credits := part[p].pq_credits - 1;
  send_up(p, PQ_PARTIAL, 0);
end;

procedure report_idle(p: part_t);
begin
  if part[p].landing = 0 & part[p].in_flight = 0 & !part[p].idle_sent then
    part[p].idle_sent := true;
    send_up(p, ST_IDLE, 0);
  endif;
end;

procedure take_landing(p: part_t);
begin
  part[p].landing := part[p].landing - 1;
  part[p].idle_sent := false;
  send_up(p, LK_CREDIT, 0);
end;

ruleset p: part_t do

  rule "partition takes a tuple from the link"
    down[p].tuples > 0
  ==>
  begin
    assert part[p].landing < LINK_CREDITS "tuple with no landing entry";
    down[p].tuples := down[p].tuples - 1;
    part[p].landing := part[p].landing + 1;
  end;

  rule "partition takes sw_start"
    down[p].sw_start
  ==>
  begin
    assert part[p].mode = MODE_NORMAL "sw_start during a sweep";
    assert fill(p) > 0 "sweep of a partition with zero fill";
    down[p].sw_start := false;
    part[p].mode := MODE_DRAIN;
    part[p].next_set := 0;
  end;

  -- sw_credit has the latency of sw_start, so it never overtakes it
  rule "partition takes sw_credit"
    !down[p].sw_start & down[p].sw_credits > 0
  ==>
  begin
    assert part[p].mode = MODE_DRAIN | part[p].mode = MODE_READ "sw_credit outside a sweep read";
    assert part[p].sweep_credits + part[p].next_set < SETS "sw_credit beyond the sets of a sweep";
    down[p].sw_credits := down[p].sw_credits - 1;
    part[p].sweep_credits := part[p].sweep_credits + 1;
  end;

  rule "issue"
    part[p].mode = MODE_NORMAL & part[p].landing > 0
    & part[p].in_flight < PIPELINE_DEPTH
    & part[p].pq_credits > part[p].in_flight
  ==>
  begin
    take_landing(p);
    part[p].in_flight := part[p].in_flight + 1;
  end;

  ruleset s: set_t do
    rule "write-back"
      part[p].in_flight > 0
    ==>
    begin
      assert part[p].mode = MODE_NORMAL | part[p].mode = MODE_DRAIN "table update during a sweep read";
      part[p].in_flight := part[p].in_flight - 1;
      if part[p].table[s] < SET_LIMIT then
        part[p].table[s] := part[p].table[s] + 1;
        if !part[p].filled_sent then
          part[p].filled_sent := true;
          send_up(p, ST_FILLED, 0);
        endif;
      else
        send_partial(p);
      endif;
      report_idle(p);
    end;
  end;

  rule "last write-back done, sweep reads begin"
    part[p].mode = MODE_DRAIN & part[p].in_flight = 0
  ==>
  begin
    part[p].mode := MODE_READ;
  end;

  rule "bypass"
    (part[p].mode = MODE_READ | part[p].mode = MODE_CLEAR) & part[p].landing > 0
    & (!BYPASS_TAKES_CREDIT | part[p].pq_credits > 0)
  ==>
  begin
    take_landing(p);
    send_partial(p);
    report_idle(p);
  end;

  rule "sweep read"
    part[p].mode = MODE_READ & part[p].next_set < SETS
    & (part[p].sweep_credits > 0
       | (!EMPTY_SET_CREDIT & part[p].table[part[p].next_set] = 0))
  ==>
  begin
    alias line: part[p].table[part[p].next_set] do
      if EMPTY_SET_CREDIT | line > 0 then
        part[p].sweep_credits := part[p].sweep_credits - 1;
        send_up(p, SW_VALID, line);
      endif;
      line := 0;
    end;
    if part[p].next_set = SETS-1 then
      part[p].mode := MODE_CLEAR;
    endif;
    part[p].next_set := part[p].next_set + 1;
  end;

  rule "clear pass done"
    part[p].mode = MODE_CLEAR
  ==>
  begin
    assert fill(p) = 0 "entries left after the sweep reads";
    part[p].mode := MODE_NORMAL;
    part[p].filled_sent := false;
    part[p].next_set := 0;
    send_up(p, SW_DONE, 0);
  end;

end;

-- top

function drained(): boolean;
begin
  return forall p: part_t do
    port[p].dispatch = 0 & port[p].link_credits = LINK_CREDITS & port[p].idle_seen
  endforall;
end;

function flush_ready(): boolean;
begin
  return flush = FLUSH_WAIT & (drained() | !FLUSH_WAITS_DRAIN);
end;

procedure rearm();
begin
  if rearm_wait & !sweep_active & !port[victim].fill_seen then
    rearm_wait := false;
    undefine victim;
    undefine credits_sent;
    undefine words_received;
  endif;
end;

procedure start_sweep(p: part_t);
begin
  assert !sweep_active & !rearm_wait "second sweep at once";
  down[p].sw_start := true;
  sweep_active := true;
  rearm_wait := true;
  victim := p;
  credits_sent := 0;
  words_received := 0;
end;

ruleset p: part_t do

  rule "accept a tuple"
    flush = FLUSH_NONE & port[p].dispatch < DISPATCH_DEPTH
  ==>
  begin
    port[p].dispatch := port[p].dispatch + 1;
    outstanding := outstanding + 1;
  end;

  rule "feed sends a tuple"
    port[p].dispatch > 0 & port[p].link_credits > 0
  ==>
  begin
    port[p].dispatch := port[p].dispatch - 1;
    port[p].link_credits := port[p].link_credits - 1;
    down[p].tuples := down[p].tuples + 1;
  end;

  -- watermark and interval, victim left free among nonzero fills
  rule "trigger"
    !sweep_active & !rearm_wait & port[p].fill_seen
    & (flush = FLUSH_NONE | (flush = FLUSH_WAIT & !flush_ready()))
  ==>
  begin
    start_sweep(p);
  end;

  rule "flush sweeps the lowest filled partition"
    flush = FLUSH_SWEEP & !sweep_active & !rearm_wait & port[p].fill_seen
    & forall q: part_t do q >= p | !port[q].fill_seen endforall
  ==>
  begin
    start_sweep(p);
  end;

  -- pq_credit reaches the partition at once, because its delay only lengthens a stall
  rule "merge takes a partial"
    !out_valid & port[p].merge > 0
  ==>
  begin
    assert part[p].pq_credits < PQ_CREDITS "pq credit above its start";
    port[p].merge := port[p].merge - 1;
    part[p].pq_credits := part[p].pq_credits + 1;
    out_valid := true;
    out_count := 1;
  end;

  rule "top takes a message"
    up[p].count > 0
  ==>
  var message: message_t;
  begin
    message := up[p].messages[0];
    pop_up(p);
    switch message.kind
    case LK_CREDIT:
      assert port[p].link_credits < LINK_CREDITS "lk_credit above its start";
      port[p].link_credits := port[p].link_credits + 1;
      port[p].idle_seen := false;
    case PQ_PARTIAL:
      assert port[p].merge < PQ_CREDITS "partial with no merge entry";
      port[p].merge := port[p].merge + 1;
    case SW_VALID:
      assert sweep_active & victim = p & words_received < credits_sent "unexpected sw_valid";
      words_received := words_received + 1;
      if message.count > 0 then
        spill_reserved := spill_reserved - 1;
        spill[spill_used] := message.count;
        spill_used := spill_used + 1;
      elsif ZERO_MASK_RETURNED then
        spill_reserved := spill_reserved - 1;
      endif;
    case SW_DONE:
      assert sweep_active & victim = p "unexpected sw_done";
      assert words_received = SETS "sw_done before every swept set";
      sweep_active := false;
      port[p].fill_seen := false;
    case ST_FILLED:
      assert !port[p].fill_seen "fill rise while the top sees it filled";
      port[p].fill_seen := true;
    case ST_IDLE:
      assert !port[p].idle_seen "idle rise while the top sees it idle";
      port[p].idle_seen := true;
    endswitch;
    if REARM_EVERY_CYCLE then
      rearm();
    endif;
  end;

end;

rule "write flush"
  flush = FLUSH_NONE
==>
begin
  flush := FLUSH_WAIT;
end;

rule "flush drained"
  flush_ready() & !sweep_active & !rearm_wait
==>
begin
  flush := FLUSH_SWEEP;
end;

rule "flush done"
  flush = FLUSH_SWEEP & !sweep_active & !rearm_wait
  & spill_used = 0 & spill_reserved = 0 & !out_valid
  & forall p: part_t do !port[p].fill_seen & port[p].merge = 0 endforall
==>
begin
  assert outstanding = 0 "flush ended with tuples still in the engine";
  flush := FLUSH_NONE;
end;

-- a re-arm test that can miss the cycles of zero fill after sw_done
rule "late re-arm"
  !REARM_EVERY_CYCLE & rearm_wait & !sweep_active & !port[victim].fill_seen
==>
begin
  rearm();
end;

rule "send sw_credit"
  sweep_active & credits_sent < SETS & spill_used + spill_reserved < SPILL_WORDS
==>
begin
  down[victim].sw_credits := down[victim].sw_credits + 1;
  credits_sent := credits_sent + 1;
  spill_reserved := spill_reserved + 1;
end;

rule "merge takes a spill word"
  !out_valid & spill_used > 0
==>
begin
  out_valid := true;
  out_count := spill[0];
  for i: 0..SPILL_WORDS-1 do
    if i < SPILL_WORDS-1 then
      spill[i] := spill[i+1];
    endif;
  end;
  undefine spill[SPILL_WORDS-1];
  spill_used := spill_used - 1;
end;

rule "out_ready"
  out_valid
==>
begin
  outstanding := outstanding - out_count;
  out_valid := false;
  undefine out_count;
end;

startstate "reset"
begin
  for p: part_t do
    part[p].landing := 0;
    part[p].in_flight := 0;
    for s: set_t do
      part[p].table[s] := 0;
    end;
    part[p].pq_credits := PQ_CREDITS;
    part[p].mode := MODE_NORMAL;
    part[p].sweep_credits := 0;
    part[p].next_set := 0;
    part[p].idle_sent := true;
    part[p].filled_sent := false;

    down[p].tuples := 0;
    down[p].sw_start := false;
    down[p].sw_credits := 0;

    undefine up[p].messages;
    up[p].count := 0;

    port[p].dispatch := 0;
    port[p].link_credits := LINK_CREDITS;
    port[p].merge := 0;
    port[p].fill_seen := false;
    port[p].idle_seen := true;
  end;

  sweep_active := false;
  rearm_wait := false;
  undefine victim;
  undefine credits_sent;
  undefine words_received;

  undefine spill;
  spill_used := 0;
  spill_reserved := 0;

  out_valid := false;
  undefine out_count;

  flush := FLUSH_NONE;
  outstanding := 0;
end;

-- credits

invariant "lk credits conserved"
  forall p: part_t do
    port[p].link_credits + down[p].tuples + part[p].landing + in_channel(p, LK_CREDIT, false) = LINK_CREDITS
  endforall;

invariant "pq credits conserved"
  forall p: part_t do
    part[p].pq_credits + in_channel(p, PQ_PARTIAL, false) + port[p].merge = PQ_CREDITS
  endforall;

invariant "spill words conserved"
  !sweep_active |
  (down[victim].sw_credits + part[victim].sweep_credits + in_channel(victim, SW_VALID, false)
   + words_received = credits_sent);

-- every accepted tuple is in exactly one place until it leaves

function held(): 0..HELD_MAX;
var n: 0..HELD_MAX;
begin
  n := 0;
  for p: part_t do
    n := n + port[p].dispatch + down[p].tuples + part[p].landing + part[p].in_flight
       + fill(p) + in_channel(p, PQ_PARTIAL, false) + in_channel(p, SW_VALID, true) + port[p].merge;
  end;
  for i: 0..SPILL_WORDS-1 do
    if i < spill_used then
      n := n + spill[i];
    endif;
  end;
  if out_valid then
    n := n + out_count;
  endif;
  return n;
end;

invariant "tuples conserved"
  held() = outstanding;

invariant "one sweep at a time"
  forall p: part_t do
    forall q: part_t do
      p = q | part[p].mode = MODE_NORMAL | part[q].mode = MODE_NORMAL
    endforall
  endforall;

liveness "flush completes"
  flush = FLUSH_NONE;

liveness "engine drains"
  outstanding = 0 & !sweep_active;
