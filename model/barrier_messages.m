-- ----------------------------------------------------------------------------
-- barrier_messages.m: copies, barriers, events and the wait table
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rules
-- ============================================================================

const
  FIRST_SECTORS  : 3;
  SECTORS        : 5;
  FOLD           : 4;
  TAGS           : 2;
  LANE_DEPTH     : 2;
  EVENT_DEPTH    : 4;
  UPDATE_DEPTH   : 2;

  -- the top holds a warp's wait while its earlier wait has no event yet
  PENDING_RULE   : true;

  -- the fabric may repeat a response after its tag has been issued again
  LATE_DUPLICATE : false;

  -- an update that leaves pending 0 and a negative count sets the error bit
  -- and holds the phase (the ECO)
  ERROR_RULE     : true;

  -- warp 1 may arrive on X with this count in place of the copy's bytes;
  -- 0 turns the short arrival off
  SHORT_COUNT    : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  Warp    : 0..1;
  Bank    : enum { BARRIER_X, BARRIER_Y };
  Sector  : 0..SECTORS - 1;
  Tag     : 0..TAGS - 1;
  Seq     : 0..3;
  Bit     : 0..1;
  Bytes   : -SECTORS..SECTORS;

  -- expected is 1 for both barriers; tx counts sectors
  Barrier : record
    phase     : Bit;
    pending   : Bit;
    tx        : Bytes;
    error_bit : boolean;
  end;

  Kind : enum { ARRIVE, WAIT };

  Request : record
    kind : Kind;
    bank : Bank;
    tx   : 0..SECTORS;
    seq  : Seq;
  end;

  Lane : record
    count : 0..LANE_DEPTH;
    entry : array [0..LANE_DEPTH - 1] of Request;
  end;

  EventKind : enum { COMPLETE_EVENT, REGISTERED_EVENT, PASSED_EVENT };

  Event : record
    kind  : EventKind;
    warp  : Warp;
    phase : Bit;
    seq   : Seq;
  end;

  EventQueue : record
    count : 0..EVENT_DEPTH;
    entry : array [0..EVENT_DEPTH - 1] of Event;
  end;

  Outcome : enum { NO_RESULT, PASSED, REGISTERED };

  -- the newest wait a warp has issued, as the warp sees it
  NewestWait : record
    valid   : boolean;
    bank    : Bank;
    seq     : Seq;
    outcome : Outcome;
  end;

  TableEntry : record
    valid : boolean;
    bank  : Bank;
    phase : Bit;
    seq   : Seq;
  end;

  Read : record
    busy   : boolean;
    sector : Sector;
  end;

  Response : record
    valid  : boolean;
    tag    : Tag;
    sector : Sector;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- banks
  barrier    : array [Bank] of Barrier;
  events     : array [Bank] of EventQueue;
  updates    : record
                 count : 0..UPDATE_DEPTH;
                 entry : array [0..UPDATE_DEPTH - 1] of 1..FOLD;
               end;

  -- warps and the top
  lane       : array [Warp] of Lane;
  newest     : array [Warp] of NewestWait;
  asleep     : array [Warp] of boolean;
  next_seq   : array [Warp] of Seq;
  waits_left : array [Warp] of 0..2;
  arrived    : array [Bank] of boolean;
  table      : array [Warp] of TableEntry;
  wait_sent  : array [Warp] of boolean;
  applied    : array [Warp] of Seq;

  -- copy engine
  commands    : 1..2;
  walked      : 0..SECTORS;
  in_flight   : array [Tag] of Read;
  at_fabric   : array [Tag] of Read;
  outstanding : 0..TAGS;
  folded      : 0..FOLD;
  last_answer : Response;
  duplicates  : 0..1;

  -- software: a short count on X, the missing bytes and the repair
  short       : boolean;
  topped_up   : boolean;
  repairing   : boolean;

  -- ghost
  written     : array [Sector] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function command_sectors() : 0..SECTORS;
begin
  if commands = 1 then return FIRST_SECTORS; else return SECTORS; end;
end;

procedure push_event(b : Bank; kind : EventKind; w : Warp; phase : Bit; seq : Seq);
begin
  assert events[b].count < EVENT_DEPTH "event queue overflow";
  events[b].entry[events[b].count].kind := kind;
  if kind = COMPLETE_EVENT then
    undefine events[b].entry[events[b].count].warp;
    undefine events[b].entry[events[b].count].seq;
  else
    events[b].entry[events[b].count].warp := w;
    events[b].entry[events[b].count].seq := seq;
  end;
  events[b].entry[events[b].count].phase := phase;
  events[b].count := events[b].count + 1;
end;

procedure pop_event(b : Bank);
begin
  for i : 0..EVENT_DEPTH - 2 do
    if i + 1 < events[b].count then
      events[b].entry[i] := events[b].entry[i + 1];
    end;
  end;
  events[b].count := events[b].count - 1;
  undefine events[b].entry[events[b].count];
end;

procedure pop_lane(w : Warp);
begin
  for i : 0..LANE_DEPTH - 2 do
    if i + 1 < lane[w].count then
      lane[w].entry[i] := lane[w].entry[i + 1];
    end;
  end;
  lane[w].count := lane[w].count - 1;
  undefine lane[w].entry[lane[w].count];
end;

procedure push_lane(w : Warp; kind : Kind; b : Bank; tx : 0..SECTORS);
begin
  lane[w].entry[lane[w].count].kind := kind;
  lane[w].entry[lane[w].count].bank := b;
  lane[w].entry[lane[w].count].tx := tx;
  if kind = WAIT then
    lane[w].entry[lane[w].count].seq := next_seq[w];
  else
    undefine lane[w].entry[lane[w].count].seq;
  end;
  lane[w].count := lane[w].count + 1;
end;

-- completion or error after an update at the bank
procedure complete_check(b : Bank);
begin
  if barrier[b].pending = 0 & barrier[b].tx = 0 & !barrier[b].error_bit then
    if b = BARRIER_X then
      for s : Sector do
        assert written[s] "phase completes before its data is written";
      end;
      assert !short | repairing "phase completes on a short count";
    end;
    push_event(b, COMPLETE_EVENT, 0, barrier[b].phase, 0);
    barrier[b].phase := 1 - barrier[b].phase;
    barrier[b].pending := 1;
  end;
  if ERROR_RULE & barrier[b].pending = 0 & barrier[b].tx < 0 then
    barrier[b].error_bit := true;
  end;
end;

-- every copy written and counted, and warp 1's arrivals performed
function copies_counted() : boolean;
begin
  return commands = 2 & walked = SECTORS & outstanding = 0 & folded = 0
         & updates.count = 0 & arrived[BARRIER_X] & arrived[BARRIER_Y]
         & lane[1].count = 0;
end;

-- folded count leaves every FOLD sectors and when the last read of the last
-- command has been written; an empty count never leaves
procedure fold_or_flush();
begin
  if folded = FOLD | (folded > 0 & outstanding = 0 & walked = command_sectors()) then
    assert updates.count < UPDATE_DEPTH "update FIFO overflow";
    updates.entry[updates.count] := folded;
    updates.count := updates.count + 1;
    folded := 0;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for b : Bank do
    barrier[b].phase := 0;
    barrier[b].pending := 1;
    barrier[b].tx := 0;
    barrier[b].error_bit := false;
    undefine events[b].entry;
    events[b].count := 0;
    arrived[b] := false;
  end;
  undefine updates.entry;
  updates.count := 0;

  for w : Warp do
    undefine lane[w].entry;
    lane[w].count := 0;
    undefine newest[w];
    newest[w].valid := false;
    asleep[w] := false;
    next_seq[w] := 0;
    undefine table[w];
    table[w].valid := false;
    wait_sent[w] := false;
    applied[w] := 0;
  end;
  waits_left[0] := 2;
  waits_left[1] := 1;

  commands := 1;
  walked := 0;
  for t : Tag do
    undefine in_flight[t];
    in_flight[t].busy := false;
    undefine at_fabric[t];
    at_fabric[t].busy := false;
  end;
  outstanding := 0;
  folded := 0;
  undefine last_answer;
  last_answer.valid := false;
  duplicates := 1;
  short := false;
  topped_up := false;
  repairing := false;
  for s : Sector do
    written[s] := false;
  end;
end;

-- ============================================================================
-- Warps
-- ============================================================================

-- Warp 0 only waits.  Warp 1 arrives on X with the copy's byte count, or
-- with SHORT_COUNT, and on Y, then may wait once.  Every wait names parity 0,
-- the only phase that completes.

ruleset w : Warp; b : Bank do
  rule "warp issues a wait"
    !asleep[w] & waits_left[w] > 0 & lane[w].count < LANE_DEPTH
    & (w = 1 -> (arrived[BARRIER_X] & arrived[BARRIER_Y]))
    & (PENDING_RULE -> !wait_sent[w])
  ==>
  begin
    push_lane(w, WAIT, b, 0);
    newest[w].valid := true;
    newest[w].bank := b;
    newest[w].seq := next_seq[w];
    newest[w].outcome := NO_RESULT;
    next_seq[w] := next_seq[w] + 1;
    waits_left[w] := waits_left[w] - 1;
    wait_sent[w] := true;
  end;
end;

ruleset b : Bank do
  rule "warp 1 arrives"
    !asleep[1] & !arrived[b] & lane[1].count < LANE_DEPTH
  ==>
  begin
    if b = BARRIER_X then
      push_lane(1, ARRIVE, b, SECTORS);
    else
      push_lane(1, ARRIVE, b, 0);
    end;
    arrived[b] := true;
  end;
end;

rule "warp 1 arrives on X with a short count"
  SHORT_COUNT > 0 & !asleep[1] & !arrived[BARRIER_X] & lane[1].count < LANE_DEPTH
==>
begin
  push_lane(1, ARRIVE, BARRIER_X, SHORT_COUNT);
  arrived[BARRIER_X] := true;
  short := true;
end;

-- ============================================================================
-- Software repair of the error bit
-- ============================================================================

-- Software may add the missing bytes at any time after the error bit is set,
-- which must not complete the phase.  Once every copy on X is counted, it
-- stores X with the error bit clear, pending 0 and count 0 in the same phase,
-- then completes that phase with an update of 0 bytes.

rule "software adds the missing bytes"
  barrier[BARRIER_X].error_bit & !topped_up
==>
begin
  barrier[BARRIER_X].tx := barrier[BARRIER_X].tx + SECTORS - SHORT_COUNT;
  topped_up := true;
  complete_check(BARRIER_X);
end;

rule "software clears the error bit"
  barrier[BARRIER_X].error_bit & !repairing & copies_counted()
==>
begin
  barrier[BARRIER_X].error_bit := false;
  barrier[BARRIER_X].pending := 0;
  barrier[BARRIER_X].tx := 0;
  repairing := true;
end;

rule "software completes the repaired phase"
  repairing
==>
begin
  complete_check(BARRIER_X);
  repairing := false;
end;

-- ============================================================================
-- Banks
-- ============================================================================

-- A bank performs the head of a lane in lane order; the bank pipeline model
-- shows that every access sees the latest word, so each is atomic here.

ruleset w : Warp do
  rule "bank performs a lane request"
    lane[w].count > 0
  ==>
  var
    r : Request;
    b : Bank;
  begin
    r := lane[w].entry[0];
    b := r.bank;
    pop_lane(w);

    if r.kind = ARRIVE then
      if barrier[b].pending > 0 then barrier[b].pending := barrier[b].pending - 1; end;
      barrier[b].tx := barrier[b].tx + r.tx;
      complete_check(b);
    else
      if barrier[b].phase != 0 then
        push_event(b, PASSED_EVENT, w, 0, r.seq);
        if newest[w].seq = r.seq then newest[w].outcome := PASSED; end;
      else
        push_event(b, REGISTERED_EVENT, w, 0, r.seq);
        if newest[w].seq = r.seq then
          newest[w].outcome := REGISTERED;
          asleep[w] := true;
        end;
      end;
    end;
  end;
end;

rule "bank performs a copy update"
  updates.count > 0
==>
begin
  barrier[BARRIER_X].tx := barrier[BARRIER_X].tx - updates.entry[0];
  if updates.count > 1 then updates.entry[0] := updates.entry[1]; end;
  updates.count := updates.count - 1;
  undefine updates.entry[updates.count];
  complete_check(BARRIER_X);
end;

-- ============================================================================
-- Top: event merge and wait table
-- ============================================================================

-- Events of one bank stay in order; banks are merged in any order, which
-- covers both the same-group and the cross-group case.

ruleset b : Bank do
  rule "top applies an event"
    events[b].count > 0
  ==>
  var
    e : Event;
  begin
    e := events[b].entry[0];
    pop_event(b);

    switch e.kind
    case COMPLETE_EVENT:
      for w : Warp do
        -- lost wake
        if newest[w].valid & newest[w].bank = b & newest[w].outcome = REGISTERED
           & asleep[w] then
          assert table[w].valid & table[w].bank = b & table[w].phase = e.phase
            "registered warp not in the wait table at completion";
        end;
        if table[w].valid & table[w].bank = b & table[w].phase = e.phase then
          asleep[w] := false;
          undefine table[w];
          table[w].valid := false;
        end;
      end;

    case REGISTERED_EVENT, PASSED_EVENT:
      assert wait_sent[e.warp] | !PENDING_RULE "event for a warp with no wait sent";
      assert e.seq = applied[e.warp] "older wait replaces a newer one";
      applied[e.warp] := applied[e.warp] + 1;
      if e.kind = REGISTERED_EVENT then
        table[e.warp].valid := true;
        table[e.warp].bank := b;
        table[e.warp].phase := e.phase;
        table[e.warp].seq := e.seq;
      else
        undefine table[e.warp];
        table[e.warp].valid := false;
      end;
      wait_sent[e.warp] := false;
    end;
  end;
end;

-- ============================================================================
-- Copy engine and fabric
-- ============================================================================

rule "second command accepted"
  commands = 1
==>
begin
  commands := 2;
end;

ruleset t : Tag do
  rule "fabric read issued"
    walked < command_sectors() & !in_flight[t].busy & !at_fabric[t].busy
  ==>
  begin
    in_flight[t].busy := true;
    in_flight[t].sector := walked;
    at_fabric[t].busy := true;
    at_fabric[t].sector := walked;
    walked := walked + 1;
    outstanding := outstanding + 1;
  end;
end;

-- A response whose tag is in flight is written to the destination of the
-- tag's record; any other is dropped and its credit returned.

procedure take_response(t : Tag; data : Sector);
begin
  if in_flight[t].busy then
    if data = in_flight[t].sector then written[data] := true; end;
    undefine in_flight[t];
    in_flight[t].busy := false;
    outstanding := outstanding - 1;
    folded := folded + 1;
    fold_or_flush();
  end;
end;

ruleset t : Tag do
  rule "fabric response"
    at_fabric[t].busy
  ==>
  var
    data : Sector;
  begin
    data := at_fabric[t].sector;
    undefine at_fabric[t];
    at_fabric[t].busy := false;
    last_answer.valid := true;
    last_answer.tag := t;
    last_answer.sector := data;
    take_response(t, data);
  end;
end;

rule "fabric repeats a response"
  duplicates > 0 & last_answer.valid
  & (LATE_DUPLICATE | !in_flight[last_answer.tag].busy)
==>
begin
  duplicates := 0;
  take_response(last_answer.tag, last_answer.sector);
end;

-- ============================================================================
-- End of the run
-- ============================================================================

-- Every copy written and counted, both phases complete, nothing queued and
-- no warp asleep.  Any other state without a move is a deadlock.
rule "quiescent"
  commands = 2 & walked = SECTORS & outstanding = 0 & folded = 0
  & updates.count = 0
  & arrived[BARRIER_X] & arrived[BARRIER_Y]
  & (forall w : Warp do lane[w].count = 0 & !asleep[w] & !wait_sent[w] end)
  & !repairing
  & (forall b : Bank do events[b].count = 0 & barrier[b].phase = 1 & !barrier[b].error_bit end)
==>
begin
end;

invariant "error bit only after a short count"
  (barrier[BARRIER_X].error_bit -> short) & !barrier[BARRIER_Y].error_bit;
