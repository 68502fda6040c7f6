-- Link credit protocol

-- Left out of this model: tenants beyond two, payload and class bits (a
-- flit carries its type, a two-bit sequence number and a checker copy of
-- its packet's verdict), the route table (the sender picks each head's
-- verdict), the receiver's allocator (it forwards at most one VC per
-- cycle, any VC, or none) and more than one reset per run.

const
  NUM_VCS: 2;
  SLOTS: 2;
  MAX_LENGTH: 3;
  SEQUENCE_RANGE: 4;

  -- Cycles that the receiver stays in reset after its sender leaves it.
  -- The contract's value is 0. With 2, a flit sent in the first cycle
  -- after reset is lost with its credit.
  RELEASE_SKEW: 0;

type
  vc_t: 0..NUM_VCS-1;
  vc_choice_t: 0..NUM_VCS;
  count_t: 0..SLOTS;
  length_t: 1..MAX_LENGTH;
  remaining_t: 0..MAX_LENGTH-1;
  sequence_t: 0..SEQUENCE_RANGE-1;
  kind_t: enum { BODY, HEAD, TAIL, SINGLE };

  flit_t: record
    kind: kind_t;
    sequence: sequence_t;
    dropped: boolean;
  end;

  wire_t: record
    valid: boolean;
    vc: vc_t;
    flit: flit_t;
  end;

  source_t: record
    remaining: remaining_t;
    dropped: boolean;
    sequence: sequence_t;
  end;

  buffer_t: record
    count: count_t;
    slot: array [0..SLOTS-1] of flit_t;
  end;

var
  -- Sender
  source: array [vc_t] of source_t;
  sender_credit: array [vc_t] of count_t;
  sender_out: wire_t;

  -- Receiver
  buffer: array [vc_t] of buffer_t;
  packet_open: array [vc_t] of boolean;
  drop_state: array [vc_t] of boolean;
  credit_out: array [vc_t] of boolean;
  receiver_hold: 0..RELEASE_SKEW;

  -- Checker
  expected_sequence: array [vc_t] of sequence_t;
  reset_seen: boolean;

-- Reset the sender
procedure reset_sender();
begin
  for v: vc_t do
    source[v].remaining := 0;
    undefine source[v].dropped;
    source[v].sequence := 0;
    sender_credit[v] := SLOTS;
  end;
  sender_out.valid := false;
  undefine sender_out.vc;
  undefine sender_out.flit;
end;

-- Reset the receiver
procedure reset_receiver();
begin
  for v: vc_t do
    buffer[v].count := 0;
    undefine buffer[v].slot;
    packet_open[v] := false;
    drop_state[v] := false;
    credit_out[v] := false;
    expected_sequence[v] := 0;
  end;
end;

-- Head flits carry their own verdict, later flits follow the VC's drop state
function discards(v: vc_t): boolean;
begin
  alias front: buffer[v].slot[0] do
    if front.kind = HEAD | front.kind = SINGLE then
      return front.dropped;
    end;
    return drop_state[v];
  end;
end;

function may_forward(v: vc_choice_t): boolean;
begin
  if v = NUM_VCS then
    return true;
  end;
  return receiver_hold = 0 & buffer[v].count > 0 & !discards(v);
end;

function may_send(v: vc_choice_t; length: length_t; bad: boolean): boolean;
begin
  if v = NUM_VCS then
    return length = 1 & !bad;
  end;
  if sender_credit[v] = 0 then
    return false;
  end;
  return source[v].remaining = 0 | (length = 1 & !bad);
end;

function in_flight(v: vc_t): 0..SLOTS + 1;
var
  total: 0..SLOTS + 1;
begin
  total := buffer[v].count;
  if sender_out.valid & sender_out.vc = v then
    total := total + 1;
  end;
  return total;
end;

startstate
begin
  reset_sender();
  reset_receiver();
  receiver_hold := 0;
  reset_seen := false;
end;

ruleset send: vc_choice_t; length: length_t; bad: boolean; forward: vc_choice_t; reset: boolean do
  rule "cycle"
    may_send(send, length, bad) & may_forward(forward)
    & (!reset | (!reset_seen & send = NUM_VCS & forward = NUM_VCS))
  ==>
  var
    start_count: array [vc_t] of count_t;
    removed: array [vc_t] of boolean;
    flit: flit_t;
  begin
    if reset then
      -- Reset both sides on one edge
      reset_sender();
      reset_receiver();
      receiver_hold := RELEASE_SKEW;
      reset_seen := true;
    else
      -- Take credit pulses from the wire
      for v: vc_t do
        if credit_out[v] then
          if sender_credit[v] = SLOTS then
            error "credit pulse with the counter full";
          end;
          sender_credit[v] := sender_credit[v] + 1;
        end;
      end;

      if receiver_hold > 0 then
        -- Ignore the wire while the receiver is still in reset
        receiver_hold := receiver_hold - 1;
      else
        -- Forward or discard each VC's front flit
        for v: vc_t do
          start_count[v] := buffer[v].count;
          removed[v] := false;
          if buffer[v].count > 0 then
            flit := buffer[v].slot[0];
            if discards(v) then
              assert flit.dropped "flit of a forwarded packet discarded";
              if flit.kind = HEAD then
                drop_state[v] := true;
              elsif flit.kind = TAIL then
                drop_state[v] := false;
              end;
              removed[v] := true;
            elsif forward = v then
              assert !flit.dropped "flit of a dropped packet forwarded";
              removed[v] := true;
            end;
          end;

          -- Check order at the slot exit
          if removed[v] then
            assert flit.sequence = expected_sequence[v] "flit lost, duplicated or out of order";
            expected_sequence[v] := (expected_sequence[v] + 1) % SEQUENCE_RANGE;
            buffer[v].slot[0] := buffer[v].slot[1];
            undefine buffer[v].slot[SLOTS-1];
            buffer[v].count := buffer[v].count - 1;
          end;
        end;

        -- Write the arriving flit
        if sender_out.valid then
          alias v: sender_out.vc; arriving: sender_out.flit do
            if start_count[v] = SLOTS then
              error "flit arrived with no free slot";
            end;
            switch arriving.kind
            case HEAD:
              if packet_open[v] then
                error "head interleaved into an open packet";
              end;
              packet_open[v] := true;
            case SINGLE:
              if packet_open[v] then
                error "single flit interleaved into an open packet";
              end;
            case BODY:
              if !packet_open[v] then
                error "body flit with no open packet";
              end;
            case TAIL:
              if !packet_open[v] then
                error "tail flit with no open packet";
              end;
              packet_open[v] := false;
            end;
            buffer[v].slot[buffer[v].count] := arriving;
            buffer[v].count := buffer[v].count + 1;
          end;
        end;

        -- Register the credit pulses
        for v: vc_t do
          credit_out[v] := removed[v];
        end;
      end;

      -- Allocate the next flit
      if send = NUM_VCS then
        sender_out.valid := false;
        undefine sender_out.vc;
        undefine sender_out.flit;
      else
        alias next: source[send] do
          if next.remaining = 0 then
            if length = 1 then
              flit.kind := SINGLE;
            else
              flit.kind := HEAD;
              next.dropped := bad;
            end;
            flit.dropped := bad;
            next.remaining := length - 1;
          else
            flit.dropped := next.dropped;
            if next.remaining = 1 then
              flit.kind := TAIL;
              undefine next.dropped;
            else
              flit.kind := BODY;
            end;
            next.remaining := next.remaining - 1;
          end;
          flit.sequence := next.sequence;
          next.sequence := (next.sequence + 1) % SEQUENCE_RANGE;
        end;
        sender_out.valid := true;
        sender_out.vc := send;
        sender_out.flit := flit;
        sender_credit[send] := sender_credit[send] - 1;
      end;
    end;
  end;
end;

-- Credits conserved
invariant "credits conserved"
  forall v: vc_t do
    sender_credit[v] + in_flight(v) + (credit_out[v] ? 1 : 0) = SLOTS
  end;

-- Flits in flight are the next ones in order
invariant "sequence window"
  forall v: vc_t do
    (expected_sequence[v] + in_flight(v)) % SEQUENCE_RANGE = source[v].sequence
  end;

-- Slots hold consecutive flits
invariant "slot order"
  forall v: vc_t do
    buffer[v].count < 2
    | buffer[v].slot[1].sequence = (buffer[v].slot[0].sequence + 1) % SEQUENCE_RANGE
  end;

-- Everything sent drains
liveness "link drains"
  !sender_out.valid
  & forall v: vc_t do
      sender_credit[v] = SLOTS & source[v].remaining = 0
    end;

-- Corner cases reached
cover "both slots of a VC full" exists v: vc_t do buffer[v].count = SLOTS end;
cover "dropped packet with its next flit waiting" exists v: vc_t do drop_state[v] & buffer[v].count > 0 end;
cover "credit pulse on each VC" forall v: vc_t do credit_out[v] end;
