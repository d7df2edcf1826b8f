-- Transmit pipeline of one output port, cycle by cycle

-- 3-bit sequence numbers with at most 7 unacknowledged stand in for 8 bits
-- and 255. PIPELINE_DEPTH counts the registers a flit passes from its grant
-- to the retry buffer write (E2, E3 and E4 as planned).
const
  SEQ_MOD: 8;
  WINDOW: SEQ_MOD - 1;
  DUPLICATE_SPAN: SEQ_MOD / 2;
  PIPELINE_DEPTH: 3;

  -- tx_ready is a register computed from the count before this cycle's
  -- write, so two flits more than the stages can be granted and not written.
  GRANT_TO_WRITE: PIPELINE_DEPTH + 2;
  VC_COUNT: 2;
  RESERVED: 1;
  SHARED: 1;
  POOL: VC_COUNT * RESERVED + SHARED;

  -- Known-wrong rule for the failing runs: 0 none, 1 grants go on during a
  -- replay
  WRONG_RULE: 0;

type
  seq_t: 0..SEQ_MOD - 1;
  vc_t: 0..VC_COUNT - 1;
  vc_choice_t: 0..VC_COUNT;
  stage_t: 1..PIPELINE_DEPTH;
  credit_t: 0..POOL;

  mode_t: enum { MODE_NORMAL, MODE_DRAIN, MODE_REPLAY };
  event_t: enum { EVENT_NONE, EVENT_ACK, EVENT_NAK, EVENT_NAK_LOST, EVENT_TIMEOUT };

  slot_t: record
    vc: vc_t;
  end;

  -- lap is a checker bit: it flips each time the sequence number wraps
  entry_t: record
    vc: vc_t;
    lap: boolean;
  end;

var
  -- grant to write
  stage: array [stage_t] of slot_t;

  -- allocator registers
  tx_ready: boolean;
  below_reserved: array [vc_t] of boolean;
  shared_room: boolean;
  outstanding: array [vc_t] of credit_t;

  -- retry control
  oldest: seq_t;
  next_seq: seq_t;
  next_lap: boolean;
  unacked: 0..SEQ_MOD;
  mode: mode_t;
  replay_start: seq_t;
  replay_next: seq_t;
  drain: 0..PIPELINE_DEPTH;
  buffer: array [seq_t] of entry_t;
  read_seq: seq_t;
  read_data: entry_t;

  -- far end
  expected: seq_t;
  expected_lap: boolean;
  nak_wait: boolean;
  nak_due: boolean;
  held: array [vc_t] of credit_t;


-- Sequence arithmetic

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function following(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function previous(s: seq_t): seq_t;
begin
  return (s + SEQ_MOD - 1) % SEQ_MOD;
end;

-- Lap that the entry for s was written in, for s behind next_seq.
function lap_of(s: seq_t): boolean;
begin
  if s < next_seq then
    return next_lap;
  end;
  return !next_lap;
end;


-- Pipeline and credit state

function pipeline_empty(): boolean;
begin
  for k: stage_t do
    if !isundefined(stage[k].vc) then
      return false;
    end;
  end;
  return true;
end;

function shared_use(): credit_t;
var total: credit_t;
begin
  total := 0;
  for v: vc_t do
    if outstanding[v] > RESERVED then
      total := total + outstanding[v] - RESERVED;
    end;
  end;
  return total;
end;

function may_grant(v: vc_t): boolean;
begin
  return tx_ready & (below_reserved[v] | shared_room);
end;


-- Retry buffer

-- An entry stays defined while it is unacknowledged or still due in the
-- replay, which can start behind the oldest number once an ack has freed it.
-- The VC of an entry the far end has already accepted is dropped, because
-- only its first acceptance returns a credit.
procedure tidy_buffer();
var live: boolean;
var first: seq_t;
begin
  for s: seq_t do
    live := distance(oldest, s) < distance(oldest, next_seq);
    if mode != MODE_NORMAL then
      if mode = MODE_DRAIN then
        first := replay_start;
      else
        first := replay_next;
      end;
      live := live | distance(first, s) < distance(first, next_seq);
    end;
    if !live then
      undefine buffer[s];
    elsif distance(oldest, s) < distance(oldest, expected) then
      undefine buffer[s].vc;
    end;
  end;
end;

procedure free_through(last: seq_t);
begin
  unacked := unacked - (distance(oldest, last) + 1);
  oldest := following(last);
end;

-- Only the first replay waits for the flits in flight. A replay that
-- replaces a running one reads at once, since grants are already stopped.
procedure start_replay(first: seq_t);
begin
  if mode = MODE_NORMAL then
    mode := MODE_DRAIN;
    drain := PIPELINE_DEPTH;
  end;
  replay_start := first;
  if mode = MODE_REPLAY then
    replay_next := first;
  end;
end;


-- Ack and nak from the far end

procedure take_ack(ack: seq_t);
begin
  if ack != previous(oldest) then
    assert distance(oldest, ack) < distance(oldest, next_seq) "ack outside the window";
    free_through(ack);
  end;
end;

procedure take_nak(nak: seq_t);
begin
  if nak = next_seq then
    if oldest != next_seq then
      free_through(previous(next_seq));
    end;
  else
    assert distance(oldest, nak) < distance(oldest, next_seq) "nak outside the window";
    if nak != oldest then
      free_through(previous(nak));
    end;
    if !(mode != MODE_NORMAL & replay_start = nak) then
      start_replay(nak);
    end;
  end;
end;


-- Far end receive

procedure receive(s: seq_t; e: entry_t; corrupted: boolean);
begin
  if corrupted then
    if !nak_wait then
      nak_wait := true;
      nak_due := true;
    end;
  elsif s = expected then
    assert e.lap = expected_lap "flit of an older lap accepted";
    held[e.vc] := held[e.vc] + 1;
    expected := following(expected);
    if expected = 0 then
      expected_lap := !expected_lap;
    end;
    nak_wait := false;
  elsif distance(s, expected) <= DUPLICATE_SPAN then
    -- replayed duplicate
  elsif !nak_wait then
    nak_wait := true;
    nak_due := true;
  end;
end;


startstate
begin
  undefine stage;
  tx_ready := true;
  for v: vc_t do
    below_reserved[v] := true;
    outstanding[v] := 0;
    held[v] := 0;
  end;
  shared_room := true;
  oldest := 0;
  next_seq := 0;
  next_lap := false;
  unacked := 0;
  mode := MODE_NORMAL;
  undefine replay_start;
  undefine replay_next;
  undefine drain;
  undefine buffer;
  undefine read_seq;
  undefine read_data;
  expected := 0;
  expected_lap := false;
  nak_wait := false;
  nak_due := false;
end;


-- One clock cycle. The allocator may grant one flit, the far end may return
-- one credit and send one ack or nak, and the flit on the link may arrive
-- corrupted.
ruleset grant: vc_choice_t; credit: vc_choice_t; event: event_t; corrupted: boolean do
  rule "cycle"
    (grant = VC_COUNT | may_grant(grant)) &
    (credit = VC_COUNT | held[credit] > 0) &
    (event != EVENT_NAK & event != EVENT_NAK_LOST | nak_due) &
    (event != EVENT_TIMEOUT | oldest != next_seq) &
    (!corrupted | !isundefined(stage[PIPELINE_DEPTH].vc) | !isundefined(read_seq))
  ==>
  var writing: boolean;
  var count: seq_t;
  var wire_valid: boolean;
  var wire_seq: seq_t;
  var wire_entry: entry_t;
  begin
    writing := !isundefined(stage[PIPELINE_DEPTH].vc);
    count := distance(oldest, next_seq);
    wire_valid := false;

    -- retry buffer write, new flit out
    if writing then
      unacked := unacked + 1;
      assert unacked <= WINDOW "more than the window unacknowledged";
      buffer[next_seq].vc := stage[PIPELINE_DEPTH].vc;
      buffer[next_seq].lap := next_lap;
      wire_valid := true;
      wire_seq := next_seq;
      wire_entry := buffer[next_seq];
      next_seq := following(next_seq);
      if next_seq = 0 then
        next_lap := !next_lap;
      end;
    end;

    -- replayed flit out
    if !isundefined(read_seq) then
      assert !wire_valid "two flits on the link in one cycle";
      wire_valid := true;
      wire_seq := read_seq;
      wire_entry := read_data;
      undefine read_seq;
      undefine read_data;
    end;

    -- replay read after the drain
    if mode = MODE_DRAIN then
      if drain = 0 then
        mode := MODE_REPLAY;
        replay_next := replay_start;
        undefine drain;
      else
        drain := drain - 1;
      end;
    end;
    if mode = MODE_REPLAY then
      assert !writing "retry buffer read and written in one cycle";
      assert !isundefined(buffer[replay_next].lap) "replay of an entry that is not held";
      assert buffer[replay_next].lap = lap_of(replay_next) "replay of a stale entry";
      read_seq := replay_next;
      read_data := buffer[replay_next];
      replay_next := following(replay_next);
      if replay_next = next_seq then
        mode := MODE_NORMAL;
        undefine replay_start;
        undefine replay_next;
      end;
    end;
    if mode = MODE_REPLAY then
      assert pipeline_empty() "replay read with a granted flit not yet written";
    end;

    -- grant and credit return
    for k := PIPELINE_DEPTH to 2 by -1 do
      stage[k] := stage[k - 1];
    end;
    undefine stage[1];
    if grant != VC_COUNT then
      stage[1].vc := grant;
      outstanding[grant] := outstanding[grant] + 1;
    end;
    if credit != VC_COUNT then
      assert outstanding[credit] > 0 "credit for a VC with nothing outstanding";
      outstanding[credit] := outstanding[credit] - 1;
      held[credit] := held[credit] - 1;
    end;

    -- far end
    if wire_valid then
      receive(wire_seq, wire_entry, corrupted);
    end;
    switch event
    case EVENT_NONE:
    case EVENT_ACK:
      take_ack(previous(expected));
    case EVENT_NAK:
      nak_due := false;
      take_nak(expected);
    case EVENT_NAK_LOST:
      nak_due := false;
    case EVENT_TIMEOUT:
      start_replay(oldest);
    end;
    tidy_buffer();

    -- registers read by the allocator next cycle
    tx_ready := (mode = MODE_NORMAL | WRONG_RULE = 1) & count + GRANT_TO_WRITE < SEQ_MOD;
    for v: vc_t do
      below_reserved[v] := outstanding[v] < RESERVED;
    end;
    shared_room := shared_use() < SHARED;
  end;
end;


-- Properties

invariant "unacknowledged count matches the sequence numbers"
  unacked = distance(oldest, next_seq);

invariant "credit counts cover the flits held at the far end"
  forall v: vc_t do outstanding[v] >= held[v] end;

invariant "shared entries within their share"
  shared_use() <= SHARED;


liveness "idle with every VC free to grant"
  mode = MODE_NORMAL & pipeline_empty() & isundefined(read_seq) & oldest = next_seq &
  forall v: vc_t do may_grant(v) end;

cover "replay after the pipeline drained"
  mode = MODE_REPLAY & replay_next != replay_start;

-- The window fills only when the credit pool covers the flits in flight.
cover "window full"
  POOL < GRANT_TO_WRITE | unacked = WINDOW;
