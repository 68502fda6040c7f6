-- Router tile pipeline

-- Left out of this model: inputs E, N and S, outputs W and S, tenants
-- beyond two, the Y code and its row compare, U-turns (no input is also
-- an output here), body flits (packets are one or two flits), payload
-- bits, drop counters, and every table write during traffic but one
-- (each further kind of write adds about three million states).
--
-- The links around the tile are cut down. A freed input slot may take a
-- new flit in the next cycle, sooner than the four-cycle loop allows. An
-- output VC holds one credit, which a grant takes and which comes back
-- between any two later cycles, and that covers every count a real
-- counter can hold. The link itself is checked by the link model.
--
-- The route table holds two destinations per tenant: 0 goes E, and 1
-- goes N from W only. W sends heads to both and single flits to 0, L
-- sends heads and single flits to 0. Tenant 1's entry 1 has W's turn bit
-- clear, so its packets to N are dropped. One write in a run sets tenant
-- 0's E exit bit between two cycles, so the cycle before sees the old mask.

const
  NUM_INPUTS: 2;
  NUM_OUTPUTS: 2;
  NUM_VCS: 2;
  NUM_DESTINATIONS: 2;
  SLOTS: 2;

  -- Port indices of the model
  WEST: 0;
  LOCAL: 1;
  EAST: 0;
  NORTH: 1;

  -- The contract's rule: a VC is eligible only when its output VC is free
  -- or owned by its input. With false, ownership is checked only at the
  -- output arbiter.
  OWNERSHIP_IN_ELIGIBILITY: true;

  -- The contract's rule: the route is kept per slot. With false, one
  -- route register per VC is written by every arriving head.
  ROUTE_PER_SLOT: true;

type
  input_t: 0..NUM_INPUTS-1;
  output_t: 0..NUM_OUTPUTS-1;
  vc_t: 0..NUM_VCS-1;
  vc_choice_t: 0..NUM_VCS;
  owner_t: 0..NUM_INPUTS;
  route_t: 0..NUM_OUTPUTS;
  destination_t: 0..NUM_DESTINATIONS-1;
  count_t: 0..SLOTS;
  kind_t: enum { HEAD, TAIL, SINGLE };

  -- Input choice: 0 for none, else 1 + 3 * VC + shape, where shape 0 is
  -- a single flit to destination 0 (or the tail that the VC owes), 1 a
  -- head to 0 and 2 a head to 1
  choice_t: 0..3 * NUM_VCS;

  entry_t: record
    code: route_t;
    turn: array [input_t] of boolean;
  end;

  route_bits_t: record
    code: route_t;
    turn: boolean;
  end;

  slot_t: record
    kind: kind_t;
    route: route_bits_t;
  end;

  buffer_t: record
    count: count_t;
    slot: array [0..SLOTS-1] of slot_t;
  end;

  tile_t: record
    -- Tables
    route_table: array [vc_t] of array [destination_t] of entry_t;
    exit_mask: array [vc_t] of array [output_t] of boolean;

    -- Upstream senders
    tail_due: array [input_t] of array [vc_t] of boolean;

    -- Input ports
    buffer: array [input_t] of array [vc_t] of buffer_t;
    route_register: array [input_t] of array [vc_t] of route_bits_t;
    packet_output: array [input_t] of array [vc_t] of output_t;
    drop_state: array [input_t] of array [vc_t] of boolean;

    -- Allocator
    input_pointer: array [input_t] of vc_t;
    output_pointer: array [output_t] of input_t;
    owner: array [output_t] of array [vc_t] of owner_t;

    -- Output ports
    credit: array [output_t] of array [vc_t] of boolean;
  end;

var
  tile: tile_t;
  writes_left: 0..1;

-- Resolve the front flit of a VC: an output, or NUM_OUTPUTS to discard
function front_route(t: tile_t; i: input_t; v: vc_t): route_t;
var
  bits: route_bits_t;
begin
  alias front: t.buffer[i][v].slot[0] do
    if front.kind = HEAD | front.kind = SINGLE then
      if ROUTE_PER_SLOT then
        bits := front.route;
      else
        bits := t.route_register[i][v];
      end;
      if bits.code = NUM_OUTPUTS | !bits.turn then
        return NUM_OUTPUTS;
      end;
      if t.exit_mask[v][bits.code] then
        return NUM_OUTPUTS;
      end;
      return bits.code;
    end;
    if t.drop_state[i][v] then
      return NUM_OUTPUTS;
    end;
    if ROUTE_PER_SLOT then
      return t.packet_output[i][v];
    end;
    return t.route_register[i][v].code;
  end;
end;

function owner_allows(t: tile_t; o: output_t; v: vc_t; i: input_t): boolean;
begin
  return t.owner[o][v] = NUM_INPUTS | t.owner[o][v] = i;
end;

function choice_vc(choice: choice_t): vc_choice_t;
begin
  if choice = 0 then
    return NUM_VCS;
  end;
  return (choice - 1) / 3;
end;

function may_send(i: input_t; choice: choice_t): boolean;
var
  v: vc_choice_t;
begin
  v := choice_vc(choice);
  if v = NUM_VCS then
    return true;
  end;
  if tile.buffer[i][v].count = SLOTS then
    return false;
  end;
  if tile.tail_due[i][v] then
    return (choice - 1) % 3 = 0;
  end;
  return i = WEST | (choice - 1) % 3 < 2;
end;

-- Write an arriving flit and read the route table
procedure receive(var t: tile_t; i: input_t; choice: choice_t);
var
  v: vc_choice_t;
  shape: 0..2;
  destination: destination_t;
begin
  v := choice_vc(choice);
  if v != NUM_VCS then
    shape := (choice - 1) % 3;
    alias slot: t.buffer[i][v].slot[t.buffer[i][v].count] do
      if t.tail_due[i][v] then
        slot.kind := TAIL;
        undefine slot.route;
        t.tail_due[i][v] := false;
      else
        if shape = 0 then
          slot.kind := SINGLE;
        else
          slot.kind := HEAD;
          t.tail_due[i][v] := true;
        end;
        destination := (shape = 2 ? 1 : 0);
        slot.route.code := t.route_table[v][destination].code;
        slot.route.turn := t.route_table[v][destination].turn[i];
        if !ROUTE_PER_SLOT then
          t.route_register[i][v] := slot.route;
          undefine slot.route;
        end;
      end;
    end;
    t.buffer[i][v].count := t.buffer[i][v].count + 1;
  end;
end;

-- Run one clock cycle of the tile
procedure cycle(var t: tile_t; send_west: choice_t; send_local: choice_t; var moved: boolean);
var
  route: array [input_t] of array [vc_t] of route_t;
  pick: array [input_t] of vc_choice_t;
  granted: array [output_t] of owner_t;
  removed: array [input_t] of array [vc_t] of boolean;
  v: vc_t;
  o: route_t;
  candidate: input_t;
begin
  -- Resolve front flits from registered state
  for i: input_t do
    for w: vc_t do
      removed[i][w] := false;
      if t.buffer[i][w].count > 0 then
        route[i][w] := front_route(t, i, w);
      else
        route[i][w] := NUM_OUTPUTS;
      end;
    end;
  end;

  -- Pick one VC per input, round robin from the pointer
  for i: input_t do
    pick[i] := NUM_VCS;
    for k := 0 to NUM_VCS - 1 do
      v := (t.input_pointer[i] + k) % NUM_VCS;
      o := route[i][v];
      if pick[i] = NUM_VCS & o != NUM_OUTPUTS then
        if t.credit[o][v] & (!OWNERSHIP_IN_ELIGIBILITY | owner_allows(t, o, v, i)) then
          pick[i] := v;
        end;
      end;
    end;
  end;

  -- Grant one input per output, round robin from the pointer
  for out: output_t do
    granted[out] := NUM_INPUTS;
    for k := 0 to NUM_INPUTS - 1 do
      candidate := (t.output_pointer[out] + k) % NUM_INPUTS;
      if granted[out] = NUM_INPUTS & pick[candidate] != NUM_VCS then
        v := pick[candidate];
        if route[candidate][v] = out & owner_allows(t, out, v, candidate) then
          granted[out] := candidate;
        end;
      end;
    end;
  end;

  -- Traverse the crossbar and update ownership
  for out: output_t do
    if granted[out] != NUM_INPUTS then
      alias i: granted[out] do
        v := pick[i];
        switch t.buffer[i][v].slot[0].kind
        case HEAD:
          if t.owner[out][v] != NUM_INPUTS then
            error "output VC granted to a second input";
          end;
          t.owner[out][v] := i;
          t.packet_output[i][v] := out;
        case SINGLE:
          if t.owner[out][v] != NUM_INPUTS then
            error "single flit sent into an owned output VC";
          end;
        case TAIL:
          if t.owner[out][v] != i then
            error "tail flit sent on an output VC its input does not own";
          end;
          t.owner[out][v] := NUM_INPUTS;
          undefine t.packet_output[i][v];
        end;
        t.credit[out][v] := false;
        removed[i][v] := true;
        t.input_pointer[i] := (v + 1) % NUM_VCS;
        t.output_pointer[out] := (i + 1) % NUM_INPUTS;
      end;
    end;
  end;

  -- Discard flits of dropped packets
  for i: input_t do
    for w: vc_t do
      if t.buffer[i][w].count > 0 & route[i][w] = NUM_OUTPUTS then
        switch t.buffer[i][w].slot[0].kind
        case HEAD:
          t.drop_state[i][w] := true;
        case TAIL:
          t.drop_state[i][w] := false;
        else
        end;
        removed[i][w] := true;
      end;
    end;
  end;

  -- Free the slots that were left
  moved := false;
  for i: input_t do
    for w: vc_t do
      if removed[i][w] then
        t.buffer[i][w].slot[0] := t.buffer[i][w].slot[1];
        undefine t.buffer[i][w].slot[SLOTS-1];
        t.buffer[i][w].count := t.buffer[i][w].count - 1;
        moved := true;
      end;
    end;
  end;

  -- Write arriving flits
  receive(t, WEST, send_west);
  receive(t, LOCAL, send_local);
end;

-- Check that a cycle with every credit back and every owed tail sent
-- moves a flit or takes a tail. Each such cycle shrinks what is left, so
-- every state can drain, and a state that fails is stuck for good: with
-- nothing granted, no pointer, owner or front flit changes.
function progresses(): boolean;
var
  t: tile_t;
  tail: array [input_t] of choice_t;
  moved: boolean;
begin
  t := tile;
  for o: output_t do
    for w: vc_t do
      t.credit[o][w] := true;
    end;
  end;
  for i: input_t do
    tail[i] := 0;
    for w: vc_t do
      if tail[i] = 0 & t.tail_due[i][w] & t.buffer[i][w].count < SLOTS then
        tail[i] := 1 + 3 * w;
      end;
    end;
  end;
  if tail[WEST] != 0 | tail[LOCAL] != 0 then
    return true;
  end;
  cycle(t, tail[WEST], tail[LOCAL], moved);
  return moved
         | forall i: input_t do
             forall w: vc_t do
               t.buffer[i][w].count = 0
             end
           end;
end;

startstate
begin
  for v: vc_t do
    for d: destination_t do
      for i: input_t do
        tile.route_table[v][d].turn[i] := true;
      end;
    end;
    tile.route_table[v][0].code := EAST;
    tile.route_table[v][1].code := NORTH;
    tile.route_table[v][1].turn[LOCAL] := false;
    for o: output_t do
      tile.exit_mask[v][o] := false;
    end;
  end;
  tile.route_table[1][1].turn[WEST] := false;

  for i: input_t do
    for v: vc_t do
      tile.tail_due[i][v] := false;
      tile.buffer[i][v].count := 0;
      undefine tile.buffer[i][v].slot;
      undefine tile.route_register[i][v];
      undefine tile.packet_output[i][v];
      tile.drop_state[i][v] := false;
    end;
    tile.input_pointer[i] := 0;
  end;

  for o: output_t do
    for v: vc_t do
      tile.owner[o][v] := NUM_INPUTS;
      tile.credit[o][v] := true;
    end;
    tile.output_pointer[o] := 0;
  end;
  writes_left := 1;
end;

ruleset send_west: choice_t; send_local: choice_t do
  rule "cycle"
    may_send(WEST, send_west) & may_send(LOCAL, send_local)
  ==>
  var
    moved: boolean;
  begin
    cycle(tile, send_west, send_local, moved);
  end;
end;

-- Give a credit back between two cycles
ruleset o: output_t; v: vc_t do
  rule "credit return"
    !tile.credit[o][v]
  ==>
  begin
    tile.credit[o][v] := true;
  end;
end;

-- Set tenant 0's E exit bit during traffic
rule "table write"
  writes_left = 1
==>
begin
  tile.exit_mask[0][EAST] := true;
  writes_left := 0;
end;

-- An owned output VC is owned by the packet open on it
invariant "owner holds an open packet"
  forall o: output_t do
    forall w: vc_t do
      tile.owner[o][w] = NUM_INPUTS
      | (!isundefined(tile.packet_output[tile.owner[o][w]][w])
         & tile.packet_output[tile.owner[o][w]][w] = o)
    end
  end;

invariant "tile makes progress" progresses();

-- Corner cases reached
cover "ownership deadlock case"
  tile.owner[EAST][0] = LOCAL & tile.owner[EAST][1] = WEST
  & tile.buffer[WEST][0].count > 0 & tile.buffer[WEST][0].slot[0].kind = HEAD
  & tile.buffer[LOCAL][1].count > 0 & tile.buffer[LOCAL][1].slot[0].kind = HEAD;

cover "route review case"
  tile.buffer[WEST][0].count = SLOTS
  & tile.buffer[WEST][0].slot[0].kind = TAIL & !tile.drop_state[WEST][0]
  & tile.packet_output[WEST][0] = EAST
  & tile.buffer[WEST][0].slot[1].kind = HEAD
  & !tile.credit[EAST][0];

cover "dropped packet's tail waits"
  tile.drop_state[WEST][1] & tile.buffer[WEST][1].count > 0;
