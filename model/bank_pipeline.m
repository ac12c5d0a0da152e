-- ----------------------------------------------------------------------------
-- bank_pipeline.m: one bank, cycle by cycle, with its RMW pipeline
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- Sector writes are limited to two in a row and two while one copy update
-- waits, because the bank alone cannot bound them.
const
  EVENT_DEPTH     : 4;
  SECTOR_BURST    : 2;
  SECTOR_PER_WAIT : 2;
  UPDATE_BOUND    : 3;

-- ============================================================================
-- Types
-- ============================================================================

type
  Address : 0..1;
  Bit     : 0..1;
  Count   : 0..2;
  Depth   : 0..EVENT_DEPTH;

  -- Barrier word as phase and one outstanding count that stands for pending
  -- and tx_count together.  It completes when an update leaves it at 0 and
  -- reloads 1.
  Word : record
    phase : Bit;
    count : Count;
  end;

  Op : enum { LOAD, WAIT, STORE_FULL, STORE_PART, ARRIVE, EXPECT_TX, UPDATE,
              SECTOR };

  -- lowest priority first: lane 0, lane 1, copy update (channel 8)
  Channel : enum { LANE0, LANE1, COPY };

  -- 0 is no new request, 1 to 4 lane 0, 5 to 10 lane 1, 11 and 12 the copy
  -- update; each picks an op and an address
  Pick : 0..12;

  Request : record
    valid   : boolean;
    op      : Op;
    address : Address;
  end;

  Stage : record
    valid   : boolean;
    op      : Op;
    address : Address;
    forward : boolean;
    rmw     : boolean;
    read    : Word;
  end;

  WriteBack : record
    valid   : boolean;
    address : Address;
    data    : Word;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  sram           : array [Address] of Word;
  shadow         : array [Address] of Word;
  request        : array [Channel] of Request;
  g2             : Stage;
  g3             : Stage;
  wb             : WriteBack;
  events         : Depth;
  sector_run     : 0..SECTOR_BURST;
  sector_in_wait : 0..SECTOR_PER_WAIT;
  sector_hits    : 0..SECTOR_PER_WAIT;
  update_wait    : 0..UPDATE_BOUND * (SECTOR_PER_WAIT + 1);

-- ============================================================================
-- Op classes and values
-- ============================================================================

function is_barrier(op : Op) : boolean;
begin
  return op = ARRIVE | op = EXPECT_TX | op = UPDATE | op = WAIT;
end;

function is_rmw(op : Op) : boolean;
begin
  return op = STORE_PART | op = ARRIVE | op = EXPECT_TX | op = UPDATE;
end;

function is_full_write(op : Op) : boolean;
begin
  return op = STORE_FULL | op = SECTOR;
end;

function make_word(phase : Bit; count : Count) : Word;
var w : Word;
begin
  w.phase := phase;
  w.count := count;
  return w;
end;

function full_data(op : Op) : Word;
begin
  if op = STORE_FULL then
    return make_word(1, 2);
  else
    return make_word(0, 2);
  end;
end;

-- A partial store writes byte 7 only, modelled as inverting the phase bit so
-- that a lost partial store always shows in the word.
function update_word(op : Op; old : Word) : Word;
var w : Word;
begin
  w := old;
  switch op
  case STORE_PART:
    w.phase := 1 - w.phase;
    return w;
  case ARRIVE, UPDATE:
    if w.count > 0 then w.count := w.count - 1; end;
  case EXPECT_TX:
    if w.count < 2 then w.count := w.count + 1; end;
  else
    error "update_word: not an RMW";
  end;
  if w.count = 0 then
    w.phase := 1 - w.phase;
    w.count := 1;
  end;
  return w;
end;

function completes(op : Op; old : Word) : boolean;
var w : Word;
begin
  if op = STORE_PART then return false; end;
  w := update_word(op, old);
  return w.phase != old.phase;
end;

-- lane 0 issues loads and full stores, lane 1 partial stores, arrivals and
-- waits
function pick_channel(pick : Pick) : Channel;
begin
  if pick <= 4 then return LANE0;
  elsif pick <= 10 then return LANE1;
  else return COPY;
  end;
end;

function pick_op(pick : Pick) : Op;
begin
  switch (pick - 1) / 2
  case 0: return LOAD;
  case 1: return STORE_FULL;
  case 2: return STORE_PART;
  case 3: return ARRIVE;
  case 4: return WAIT;
  else    return UPDATE;
  end;
end;

procedure clear_request(c : Channel);
begin
  request[c].valid := false;
  undefine request[c].op;
  undefine request[c].address;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for a : Address do
    sram[a] := make_word(0, 1);
    shadow[a] := make_word(0, 1);
  end;
  for c : Channel do
    clear_request(c);
  end;
  undefine g2;
  g2.valid := false;
  undefine g3;
  g3.valid := false;
  undefine wb;
  wb.valid := false;
  events := 0;
  sector_run := 0;
  sector_in_wait := 0;
  sector_hits := 0;
  update_wait := 0;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- A stalled request stays in G1, and at most one new request joins it in a
-- cycle.  Two requests that arrive together give the same grants as the lower
-- one arriving a cycle later, so this loses no order.  Sector writes and the
-- event-queue drain come from outside the bank.

ruleset pick : Pick; sector : 0..2; drain : boolean do
  rule "clock"
    (pick > 0 -> !request[pick_channel(pick)].valid)
    & (sector > 0 -> (sector_run < SECTOR_BURST
                      & ((request[COPY].valid | pick > 10)
                         -> sector_in_wait < SECTOR_PER_WAIT)))
    & (drain -> events > 0)
  ==>
  var
    in_flight   : boolean;
    word        : Address;
    top         : Channel;
    has_top     : boolean;
    granted     : boolean;
    grant       : Stage;
    uses_port   : boolean;
    blocked     : boolean;
    room        : boolean;
    in_pipe     : 0..2;
    wb_written  : boolean;
    input       : Word;
    result      : Word;
    push        : 0..1;
    next_wb     : WriteBack;
    copy_held   : boolean;
  begin
    -- new request
    if pick > 0 then
      request[pick_channel(pick)].valid := true;
      request[pick_channel(pick)].op := pick_op(pick);
      request[pick_channel(pick)].address := (pick - 1) % 2;
    end;

    -- in-flight word
    in_flight := false;
    undefine word;
    if g2.valid & g2.rmw then in_flight := true; word := g2.address; end;
    if g3.valid & g3.rmw then
      assert !in_flight | word = g3.address "two in-flight words";
      in_flight := true; word := g3.address;
    end;
    if wb.valid then
      assert !in_flight | word = wb.address "two in-flight words";
      in_flight := true; word := wb.address;
    end;

    in_pipe := 0;
    if g2.valid & is_barrier(g2.op) then in_pipe := in_pipe + 1; end;
    if g3.valid & is_barrier(g3.op) then in_pipe := in_pipe + 1; end;

    -- arbitration
    granted := false;
    uses_port := false;
    copy_held := false;
    undefine grant;
    grant.valid := false;

    if sector > 0 then
      granted := true;
      grant.valid := true;
      grant.op := SECTOR;
      grant.address := sector - 1;
      grant.forward := in_flight & grant.address = word;
      grant.rmw := grant.forward;
      if !grant.forward then
        uses_port := true;
        sram[grant.address] := full_data(SECTOR);
      end;
    else
      has_top := false;
      undefine top;
      for c : Channel do
        if request[c].valid then has_top := true; top := c; end;
      end;

      if has_top then
        grant.valid := true;
        grant.op := request[top].op;
        grant.address := request[top].address;
        grant.forward := in_flight & grant.address = word;
        grant.rmw := is_rmw(grant.op) | (grant.forward & is_full_write(grant.op));
        room := events + in_pipe + 1 <= EVENT_DEPTH;
        blocked := (is_barrier(grant.op) & !room)
                 | (is_rmw(grant.op) & in_flight & grant.address != word)
                 | (!grant.forward & wb.valid);
        copy_held := top = COPY & blocked & room;

        -- same-word updates at one per cycle
        if is_rmw(grant.op) & grant.forward & events <= 1 then
          assert !blocked "update to the in-flight word refused";
        end;

        if blocked then
          undefine grant;
          grant.valid := false;
        else
          granted := true;
          if !grant.forward then
            uses_port := true;
            if is_full_write(grant.op) then
              sram[grant.address] := full_data(grant.op);
            end;
          end;
          clear_request(top);
        end;
      end;
    end;

    -- SRAM read
    if grant.valid then
      if !grant.forward & !is_full_write(grant.op) then
        grant.read := sram[grant.address];
      else
        undefine grant.read;
      end;
    end;

    -- write-back port
    wb_written := false;
    if wb.valid & sector = 0 & !uses_port then
      sram[wb.address] := wb.data;
      wb_written := true;
    end;
    if wb.valid & !wb_written then
      assert sector > 0 "write-back held by a lane or copy update";
    end;

    -- G3 updater and return
    push := 0;
    next_wb := wb;
    if wb_written then next_wb.valid := false; end;
    if g3.valid then
      if !is_full_write(g3.op) then
        if g3.forward then input := wb.data; else input := g3.read; end;
        assert input = shadow[g3.address] "stale value at G3";
      end;

      if is_rmw(g3.op) then
        result := update_word(g3.op, input);
        if completes(g3.op, input) then push := 1; end;
      elsif is_full_write(g3.op) then
        result := full_data(g3.op);
      else
        result := input;
      end;
      if g3.op = WAIT then push := 1; end;

      if g3.rmw then
        next_wb.valid := true;
        next_wb.address := g3.address;
        next_wb.data := result;
      end;
      shadow[g3.address] := result;
    end;

    assert events + push <= EVENT_DEPTH "event queue overflow";

    -- wait bounds
    -- A sector write to the in-flight word goes down the pipeline and keeps
    -- the word in flight for three more cycles, so it adds to the bound.
    if request[COPY].valid then
      if sector > 0 then
        sector_in_wait := sector_in_wait + 1;
        if grant.forward then sector_hits := sector_hits + 1; end;
      end;
      if copy_held then
        assert update_wait < UPDATE_BOUND * (sector_hits + 1)
          "copy update not granted in time";
        update_wait := update_wait + 1;
      end;
    else
      update_wait := 0;
      sector_in_wait := 0;
      sector_hits := 0;
    end;
    if sector > 0 then sector_run := sector_run + 1; else sector_run := 0; end;

    -- registers
    g3 := g2;
    g2 := grant;
    wb := next_wb;
    if drain then events := events - 1; end;
    events := events + push;
    if !wb.valid & !(g2.valid & g2.forward) & !(g3.valid & g3.forward) then
      undefine wb.address;
      undefine wb.data;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "SRAM holds the latest value"
  forall a : Address do
    ((g2.valid -> g2.address != a) & (g3.valid -> g3.address != a)
     & (wb.valid -> wb.address != a))
    -> sram[a] = shadow[a]
  end;
