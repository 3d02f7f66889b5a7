const
  CACHE_DEPTH: 2;
  RING_SIZE: 4;
  DEQUE_LIMIT: 4;
  QUEUE_DEPTH: 4;
  BURST: 2;
  VALUES: 6;
  WAIT_LIMIT: 2;

type
  value_t: 0..VALUES-1;
  cache_index_t: 0..CACHE_DEPTH-1;
  ring_index_t: 0..RING_SIZE-1;
  deque_index_t: 0..DEQUE_LIMIT-1;
  read_t: enum { READ_NONE, READ_POP, READ_REFILL };
  source_t: enum { SOURCE_NONE, SOURCE_ARRIVAL, SOURCE_RELEASE, SOURCE_SUBMIT };
  place_t: enum { PLACE_QUEUE, PLACE_CACHE, PLACE_RING };
  pop_t: enum { POP_NONE, POP_RING, POP_CACHE, POP_PENDING };
  tail_t: enum { TAIL_NONE, TAIL_PUSH, TAIL_POP };
  port_t: enum { PORT_IDLE, PORT_PUSH, PORT_POP, PORT_REFILL };
  steal_t: enum { STEAL_NONE, STEAL_SERVED, STEAL_EMPTY, STEAL_WAIT };
  burst_t: enum { BURST_KEEP, BURST_START, BURST_END };

var
  -- pool state
  cache: array [cache_index_t] of value_t;
  cache_count: 0..CACHE_DEPTH;
  pending_slot: cache_index_t;
  ring: array [ring_index_t] of value_t;
  ring_head: ring_index_t;
  ring_count: 0..RING_SIZE;
  read_kind: read_t;
  read_data: value_t;
  queue_count: 0..QUEUE_DEPTH;
  count: 0..DEQUE_LIMIT;

  -- sources around the pool
  release_valid: boolean;
  submit_valid: boolean;
  allowance: 0..BURST;
  grant_waiting: boolean;
  wait_cycles: 0..WAIT_LIMIT;

  -- reference deque and entry tracking
  reference: array [deque_index_t] of value_t;
  reference_count: 0..DEQUE_LIMIT;
  live: array [value_t] of boolean;

procedure deliver(value: value_t);
begin
  assert live[value] "entry delivered twice or never pushed";
  live[value] := false;
end;

procedure take_newest(value: value_t);
begin
  assert reference_count > 0 "pop from an empty reference";
  assert reference[reference_count - 1] = value "owner pop did not take the newest entry";
  undefine reference[reference_count - 1];
  reference_count := reference_count - 1;
end;

procedure take_oldest(value: value_t);
begin
  assert reference_count > 0 "steal from an empty reference";
  assert reference[0] = value "steal did not take the oldest entry";
  for i: deque_index_t do
    if i < reference_count - 1 then
      reference[i] := reference[i + 1];
    end;
  end;
  undefine reference[reference_count - 1];
  reference_count := reference_count - 1;
end;

procedure append(value: value_t);
begin
  reference[reference_count] := value;
  reference_count := reference_count + 1;
  live[value] := true;
end;

function live_entries(): 0..VALUES;
var
  total: 0..VALUES;
begin
  total := 0;
  for v: value_t do
    if live[v] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- A pushed entry takes the lowest value that no entry in the pool holds.
-- Old entries can stay at the head indefinitely, so a wrapping counter would
-- run onto them.
function free_value(): value_t;
begin
  for v: value_t do
    if !live[v] then
      return v;
    end;
  end;
  error "no free entry value";
end;

function idle(): boolean;
begin
  return count = 0 & queue_count = 0 & read_kind = READ_NONE
         & !release_valid & !submit_valid;
end;

startstate
begin
  undefine cache;
  cache_count := 0;
  undefine pending_slot;
  undefine ring;
  ring_head := 0;
  ring_count := 0;
  read_kind := READ_NONE;
  undefine read_data;
  queue_count := 0;
  count := 0;
  release_valid := false;
  submit_valid := false;
  allowance := 0;
  grant_waiting := false;
  wait_cycles := 0;
  undefine reference;
  reference_count := 0;
  for v: value_t do
    live[v] := false;
  end;
end;

ruleset grant: boolean; arrival: boolean; disp_ready: boolean; pop_first: boolean;
        raise_release: boolean; raise_submit: boolean; burst: burst_t do
rule "cycle"
  (grant_waiting -> grant)
  & (arrival -> allowance > 0)
  & (raise_release -> !release_valid)
  & (raise_submit -> !submit_valid)
  & count + allowance
    + (release_valid | raise_release ? 1 : 0)
    + (submit_valid | raise_submit ? 1 : 0) <= DEQUE_LIMIT
  & (burst = BURST_START -> (allowance = 0 & idle() & !raise_release & !raise_submit))
  & (burst = BURST_END -> allowance > 0)
==>
var
  landing_pop: boolean;
  landing_refill: boolean;
  head_ready: boolean;
  steal_may_serve: boolean;
  refill_wanted: boolean;
  refill_first: boolean;
  push_ok: boolean;
  pop_ok: boolean;
  source: source_t;
  place: place_t;
  pop: pop_t;
  tail: tail_t;
  port: port_t;
  steal: steal_t;
  stolen: value_t;
  popped: value_t;
  pushed: value_t;
  queue_next: 0..QUEUE_DEPTH + 2;
  queue_writes: 0..2;
begin
  landing_pop := read_kind = READ_POP;
  landing_refill := read_kind = READ_REFILL;
  head_ready := cache_count > 0 & !(landing_refill & pending_slot = 0);

  -- push source and place
  if arrival then
    source := SOURCE_ARRIVAL;
  elsif release_valid then
    source := SOURCE_RELEASE;
  elsif submit_valid then
    source := SOURCE_SUBMIT;
  else
    source := SOURCE_NONE;
  end;

  -- A push goes straight to the queue only with no ring read landing, so that
  -- the queue takes at most one write a cycle.
  if count = 0 & !landing_pop & queue_count < QUEUE_DEPTH then
    place := PLACE_QUEUE;
  elsif ring_count = 0 & cache_count < CACHE_DEPTH then
    place := PLACE_CACHE;
  else
    place := PLACE_RING;
  end;

  -- pop source, against queue credits
  if count = 0 then
    pop := POP_NONE;
  elsif ring_count > 0 then
    if queue_count + (landing_pop ? 1 : 0) < QUEUE_DEPTH then
      pop := POP_RING;
    else
      pop := POP_NONE;
    end;
  elsif queue_count < QUEUE_DEPTH & !landing_pop then
    if landing_refill & pending_slot = cache_count - 1 then
      pop := POP_PENDING;
    else
      pop := POP_CACHE;
    end;
  else
    pop := POP_NONE;
  end;

  -- The refill wins the port in every cycle with a grant, waiting or served.
  -- Only a stolen arrival, which cannot be refused, takes the port from it.
  steal_may_serve := grant & head_ready;
  refill_wanted := ring_count > 0 & (cache_count < CACHE_DEPTH | steal_may_serve);
  refill_first := refill_wanted & grant
                  & !(source = SOURCE_ARRIVAL & place = PLACE_RING);

  -- tail arbitration
  push_ok := source != SOURCE_NONE & !(place = PLACE_RING & refill_first);
  pop_ok := pop != POP_NONE & !(pop = POP_RING & refill_first);
  if source = SOURCE_ARRIVAL then
    assert push_ok "stolen arrival refused";
    tail := TAIL_PUSH;
  elsif push_ok & pop_ok then
    tail := (pop_first ? TAIL_POP : TAIL_PUSH);
  elsif push_ok then
    tail := TAIL_PUSH;
  elsif pop_ok then
    tail := TAIL_POP;
  else
    tail := TAIL_NONE;
  end;

  -- sram port
  if tail = TAIL_PUSH & place = PLACE_RING then
    port := PORT_PUSH;
  elsif tail = TAIL_POP & pop = POP_RING then
    port := PORT_POP;
  elsif refill_wanted then
    port := PORT_REFILL;
  else
    port := PORT_IDLE;
  end;

  -- steal outcome, owner first on the last entry
  if !grant then
    steal := STEAL_NONE;
  elsif count = 0 then
    steal := STEAL_EMPTY;
  elsif count = 1 & tail = TAIL_POP then
    steal := STEAL_EMPTY;
  elsif head_ready then
    steal := STEAL_SERVED;
  else
    steal := STEAL_WAIT;
  end;

  -- entries taken this cycle, from the registered state
  if steal = STEAL_SERVED then
    stolen := cache[0];
    take_oldest(stolen);
    deliver(stolen);
  end;
  if tail = TAIL_POP then
    if pop = POP_RING then
      popped := ring[(ring_head + ring_count - 1) % RING_SIZE];
    elsif pop = POP_PENDING then
      popped := read_data;
    else
      popped := cache[cache_count - 1];
    end;
    if pop != POP_RING then
      deliver(popped);
    end;
    take_newest(popped);
  end;

  -- dispatch queue
  queue_next := queue_count;
  queue_writes := 0;
  if disp_ready & queue_count > 0 then
    queue_next := queue_next - 1;
  end;
  if landing_pop then
    deliver(read_data);
    queue_writes := queue_writes + 1;
  end;
  if tail = TAIL_POP & pop != POP_RING then
    queue_writes := queue_writes + 1;
  end;
  if tail = TAIL_PUSH & place = PLACE_QUEUE then
    assert reference_count = 0 "push bypassed a non-empty deque";
    queue_writes := queue_writes + 1;
  end;
  assert queue_writes <= 1 "two dispatch-queue writes in one cycle";
  queue_next := queue_next + queue_writes;
  assert queue_next <= QUEUE_DEPTH "dispatch queue overflow";
  queue_count := queue_next;

  -- refill data lands unless the pop took it
  if landing_refill & !(tail = TAIL_POP & pop = POP_PENDING) then
    cache[pending_slot] := read_data;
  end;

  -- tail pop
  if tail = TAIL_POP then
    if pop = POP_RING then
      undefine ring[(ring_head + ring_count - 1) % RING_SIZE];
      ring_count := ring_count - 1;
    else
      undefine cache[cache_count - 1];
      cache_count := cache_count - 1;
    end;
    count := count - 1;
  end;

  -- head steal
  if steal = STEAL_SERVED then
    for i: cache_index_t do
      if i < cache_count - 1 then
        if isundefined(cache[i + 1]) then
          undefine cache[i];
        else
          cache[i] := cache[i + 1];
        end;
      end;
    end;
    undefine cache[cache_count - 1];
    cache_count := cache_count - 1;
    count := count - 1;
  end;

  -- tail push
  if tail = TAIL_PUSH then
    pushed := free_value();
    if place = PLACE_CACHE then
      cache[cache_count] := pushed;
      cache_count := cache_count + 1;
      count := count + 1;
      append(pushed);
    elsif place = PLACE_RING then
      assert ring_count < RING_SIZE "ring overflow";
      ring[(ring_head + ring_count) % RING_SIZE] := pushed;
      ring_count := ring_count + 1;
      count := count + 1;
      append(pushed);
    end;
    if source = SOURCE_RELEASE then
      release_valid := false;
    elsif source = SOURCE_SUBMIT then
      submit_valid := false;
    elsif source = SOURCE_ARRIVAL then
      allowance := allowance - 1;
    end;
  end;

  -- sram read issued this cycle
  undefine pending_slot;
  undefine read_data;
  read_kind := READ_NONE;
  if port = PORT_POP then
    read_kind := READ_POP;
    read_data := popped;
  elsif port = PORT_REFILL then
    read_kind := READ_REFILL;
    read_data := ring[ring_head];
    undefine ring[ring_head];
    ring_head := (ring_head + 1) % RING_SIZE;
    ring_count := ring_count - 1;
    pending_slot := cache_count;
    cache_count := cache_count + 1;
  end;

  -- sources for the next cycle
  if raise_release then
    release_valid := true;
  end;
  if raise_submit then
    submit_valid := true;
  end;
  if burst = BURST_START then
    allowance := BURST;
  elsif burst = BURST_END then
    allowance := 0;
  end;

  -- Cycles in which a stolen arrival holds the port do not count toward the
  -- wait of a grant.
  grant_waiting := steal = STEAL_WAIT;
  if steal != STEAL_WAIT then
    wait_cycles := 0;
  elsif !(source = SOURCE_ARRIVAL & place = PLACE_RING) then
    assert wait_cycles < WAIT_LIMIT "grant waited too long for a refill";
    wait_cycles := wait_cycles + 1;
  end;
end;
end;

-- checks on every state
invariant "count matches the deque"
  count = cache_count + ring_count & count = reference_count;

invariant "pending slot only while a refill lands"
  (read_kind = READ_REFILL) = !isundefined(pending_slot);

invariant "deque holds the reference entries in order"
  forall i: deque_index_t do
    i < reference_count ->
      (i < cache_count
        -> (read_kind = READ_REFILL & i = pending_slot
              ? read_data = reference[i]
              : cache[i] = reference[i]))
      & (i >= cache_count
        -> ring[(ring_head + i - cache_count) % RING_SIZE] = reference[i])
  end;

invariant "every live entry is in the deque or in flight"
  count + (read_kind = READ_POP ? 1 : 0) = live_entries();

liveness "pool drains once pushes stop"
  count = 0 & queue_count = 0 & read_kind = READ_NONE;
