-- Gateway SRAM arbitration

-- Left out of this model: tenants beyond three, packets of more than one
-- flit (every flit is a single-flit packet, so every flit needs a
-- lookup), the tuple contents and the verdict checks (a lookup returns
-- pass or drop at random), the tuple staging register and entry-valid
-- bits, drop counters, and the end tile beyond one credit per VC, which
-- a forward takes and which comes back between any two later cycles.
-- Register accesses arrive whenever none is waiting.

const
  NUM_VCS: 3;
  SLOTS: 2;
  QUEUE_DEPTH: 6;

  -- Cycles a register access waits before it takes the SRAM
  FORCE_WAIT: 8;

  -- Longest allowed time, in cycles, from a head's arrival on the wire
  -- to the cycle that writes its verdict
  VERDICT_LIMIT: 4;

  -- The contract's rule: pending lookups are replayed, oldest first, ahead
  -- of new heads. With false, a pending lookup is replayed only in a
  -- cycle with no new head.
  REPLAY_FIRST: true;

type
  vc_t: 0..NUM_VCS-1;
  vc_choice_t: 0..NUM_VCS;
  count_t: 0..SLOTS;
  queue_count_t: 0..QUEUE_DEPTH;
  age_t: 1..VERDICT_LIMIT;
  status_t: enum { PENDING, LOOKUP, PASS, DROP };
  access_t: enum { IDLE, REGISTER, REPLAY, NEW_HEAD };

  slot_t: record
    status: status_t;
    age: age_t;
  end;

  buffer_t: record
    count: count_t;
    slot: array [0..SLOTS-1] of slot_t;
  end;

  wire_t: record
    valid: boolean;
    vc: vc_t;
  end;

var
  -- Upstream sender
  sender_credit: array [vc_t] of count_t;
  sender_out: wire_t;

  -- Skid buffer and credit return
  buffer: array [vc_t] of buffer_t;
  credit_out: array [vc_t] of boolean;

  -- Pending lookups, oldest first, by VC
  queue: array [0..QUEUE_DEPTH-1] of vc_t;
  queue_count: queue_count_t;

  -- Register access
  register_waiting: boolean;
  register_wait: 0..FORCE_WAIT;

  -- VC arbiter toward the end tile
  arbiter_pointer: vc_t;
  tile_credit: array [vc_t] of boolean;

function pending_count(v: vc_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for k := 0 to SLOTS - 1 do
    if k < buffer[v].count then
      if buffer[v].slot[k].status = PENDING then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function queued(v: vc_t): queue_count_t;
var
  total: queue_count_t;
begin
  total := 0;
  for k := 0 to QUEUE_DEPTH - 1 do
    if k < queue_count then
      if queue[k] = v then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function lookups_in_flight(): 0..NUM_VCS * SLOTS;
var
  total: 0..NUM_VCS * SLOTS;
begin
  total := 0;
  for v: vc_t do
    for k := 0 to SLOTS - 1 do
      if k < buffer[v].count then
        if buffer[v].slot[k].status = LOOKUP then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

-- Mark the oldest pending slot of a VC as looked up
procedure replay(v: vc_t);
var
  done: boolean;
begin
  done := false;
  for k := 0 to SLOTS - 1 do
    if !done & k < buffer[v].count then
      if buffer[v].slot[k].status = PENDING then
        buffer[v].slot[k].status := LOOKUP;
        undefine buffer[v].slot[k].age;
        done := true;
      end;
    end;
  end;
  assert done "replayed VC has no pending head";
end;

startstate
begin
  for v: vc_t do
    sender_credit[v] := SLOTS;
    buffer[v].count := 0;
    undefine buffer[v].slot;
    credit_out[v] := false;
    tile_credit[v] := true;
  end;
  sender_out.valid := false;
  undefine sender_out.vc;
  undefine queue;
  queue_count := 0;
  register_waiting := false;
  register_wait := 0;
  arbiter_pointer := 0;
end;

ruleset send: vc_choice_t; register_request: boolean; pass: boolean do
  rule "cycle"
    (send = NUM_VCS | sender_credit[send] > 0)
    & (!register_request | !register_waiting)
  ==>
  var
    access: access_t;
    removed: array [vc_t] of boolean;
    start_count: array [vc_t] of count_t;
    forward: vc_choice_t;
    v: vc_t;
  begin
    -- Take credit pulses from the wire
    for w: vc_t do
      if credit_out[w] then
        if sender_credit[w] = SLOTS then
          error "credit pulse with the counter full";
        end;
        sender_credit[w] := sender_credit[w] + 1;
      end;
      start_count[w] := buffer[w].count;
      removed[w] := false;
    end;

    -- Choose this cycle's SRAM access
    if register_waiting & register_wait = FORCE_WAIT then
      access := REGISTER;
    elsif REPLAY_FIRST & queue_count > 0 then
      access := REPLAY;
    elsif sender_out.valid then
      access := NEW_HEAD;
    elsif !REPLAY_FIRST & queue_count > 0 then
      access := REPLAY;
    elsif register_waiting then
      access := REGISTER;
    else
      access := IDLE;
    end;

    -- Write last cycle's tuple as a verdict
    for w: vc_t do
      for k := 0 to SLOTS - 1 do
        if k < buffer[w].count then
          if buffer[w].slot[k].status = LOOKUP then
            buffer[w].slot[k].status := (pass ? PASS : DROP);
          end;
        end;
      end;
    end;

    -- Forward one passed front flit, round robin from the pointer
    forward := NUM_VCS;
    for k := 0 to NUM_VCS - 1 do
      v := (arbiter_pointer + k) % NUM_VCS;
      if forward = NUM_VCS & buffer[v].count > 0 & tile_credit[v] then
        if buffer[v].slot[0].status = PASS then
          forward := v;
        end;
      end;
    end;
    if forward != NUM_VCS then
      removed[forward] := true;
      tile_credit[forward] := false;
      arbiter_pointer := (forward + 1) % NUM_VCS;
    end;

    -- Discard dropped front flits
    for w: vc_t do
      if buffer[w].count > 0 then
        if buffer[w].slot[0].status = DROP then
          removed[w] := true;
        end;
      end;
    end;

    -- Free slots and register credit pulses
    for w: vc_t do
      if removed[w] then
        buffer[w].slot[0] := buffer[w].slot[1];
        undefine buffer[w].slot[SLOTS-1];
        buffer[w].count := buffer[w].count - 1;
      end;
      credit_out[w] := removed[w];
    end;

    -- Age heads that still wait for a lookup
    for w: vc_t do
      for k := 0 to SLOTS - 1 do
        if k < buffer[w].count then
          if buffer[w].slot[k].status = PENDING then
            if buffer[w].slot[k].age = VERDICT_LIMIT then
              error "verdict later than the limit";
            end;
            buffer[w].slot[k].age := buffer[w].slot[k].age + 1;
          end;
        end;
      end;
    end;

    -- Replay the oldest pending lookup
    if access = REPLAY then
      replay(queue[0]);
      for k := 1 to QUEUE_DEPTH - 1 do
        if k < queue_count then
          queue[k - 1] := queue[k];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    -- Write the arriving head, looked up now or marked pending
    if sender_out.valid then
      v := sender_out.vc;
      if start_count[v] = SLOTS then
        error "flit arrived with no free slot";
      end;
      alias slot: buffer[v].slot[buffer[v].count] do
        if access = NEW_HEAD then
          slot.status := LOOKUP;
          undefine slot.age;
        else
          slot.status := PENDING;
          slot.age := 1;
          if queue_count = QUEUE_DEPTH then
            error "pending queue overflow";
          end;
          queue[queue_count] := v;
          queue_count := queue_count + 1;
        end;
      end;
      buffer[v].count := buffer[v].count + 1;
    end;

    -- Serve or age the register access
    if access = REGISTER then
      register_waiting := false;
      register_wait := 0;
    elsif register_waiting then
      if register_wait = FORCE_WAIT then
        error "register access waited past its limit";
      end;
      register_wait := register_wait + 1;
    end;
    if register_request then
      register_waiting := true;
    end;

    -- Allocate the next flit upstream
    if send = NUM_VCS then
      sender_out.valid := false;
      undefine sender_out.vc;
    else
      sender_out.valid := true;
      sender_out.vc := send;
      sender_credit[send] := sender_credit[send] - 1;
    end;
  end;
end;

-- Give a tile credit back between two cycles
ruleset v: vc_t do
  rule "tile credit return"
    !tile_credit[v]
  ==>
  begin
    tile_credit[v] := true;
  end;
end;

-- Credits conserved on the input link
invariant "credits conserved"
  forall v: vc_t do
    sender_credit[v] + buffer[v].count
    + ((sender_out.valid & sender_out.vc = v) ? 1 : 0)
    + (credit_out[v] ? 1 : 0) = SLOTS
  end;

-- Every pending head is queued once, and one lookup at most is in flight
invariant "no lookup lost"
  lookups_in_flight() <= 1
  & forall v: vc_t do
      queued(v) = pending_count(v)
    end;

-- Corner cases reached
cover "three lookups pending" queue_count = 3;
cover "forced register access due" register_waiting & register_wait = FORCE_WAIT;
