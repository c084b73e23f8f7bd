-- CONSTANTS

const
  VWAYS : 2;
  RWAYS : 2;
  ENTRIES : 2;
  VLINES : 4;
  PLINES : 3;
  ASIDS : 2;
  LAST_STAMP : 2;                     -- probes in one run

  ECO : false;                        -- snoop drops matching fills, no wait

  -- decisions that the specification leaves open
  FILL_SEES_MARK_OF_SAME_CYCLE : true; -- last mark check sees a mark set now
  FILL_SKIPS_FREED_VICTIMS : true;    -- cycle 3 clears only victims still valid
  ECO_PROBES_REVERSE : true;          -- ECO snoop still probes the reverse set

  -- stated rules, switched off only to see a check fail
  FILL_AND_PROBE_EXCLUSIVE : true;    -- one user of the reverse macros a cycle
  FILL_EVICTS_EVERY_MATCH : true;
  PROBE_WAITS_FOR_WAIT_SET : true;    -- only for fills found on arrival
  PROBE_MATCHES_BEAT_REGISTER : true;
  FILL_CHECKS_MARKS_AT_FINISH : true;
  PROBE_WAKES_ON_RELEASE : true;

-- TYPES

type
  VWay : scalarset(VWAYS);
  RWay : scalarset(RWAYS);
  Entry : 0..ENTRIES - 1;
  VLine : 0..VLINES - 1;
  PLine : 0..PLINES - 1;
  Asid : 0..ASIDS - 1;
  Stamp : 0..LAST_STAMP;

  BeatInput : 0..ENTRIES;             -- ENTRIES for none
  ProbeInput : 0..4;                  -- none, invalidate P0, P1, sweep, drop all

  Victims : record
    virtualWay : VWay;
    reverseWay : RWay;
  end;

  VirtualWay : record
    valid : boolean;
    line : VLine;                     -- virtual tag, ASID and global bit
    stamp : Stamp;                    -- when L2 sent the data
    forward : RWay;
  end;

  ReverseWay : record
    valid : boolean;
    tag : PLine;
    pointer : VWay;
    parityError : boolean;
  end;

  EntryState : enum { FREE, ALLOCATED, PARTIAL, FULL, WRITING };

  FillEntry : record
    state : EntryState;
    line : VLine;
    stamp : Stamp;
    sweepMark : boolean;
    dropMark : boolean;
  end;

  BeatRegister : record
    valid : boolean;
    entry : Entry;
    stamp : Stamp;
  end;

  WriteStage : enum { WRITE_IDLE, WRITE_FIRST, WRITE_SECOND, WRITE_THIRD };

  Writer : record
    stage : WriteStage;
    entry : Entry;
    virtualWay : VWay;
    reverseWay : RWay;
    hit : array [RWay] of boolean;    -- reverse set as read in cycle 1
    parityError : array [RWay] of boolean;
    pointer : array [RWay] of VWay;
    evict : array [RWay] of boolean;
  end;

  ProbeOp : enum { INVALIDATE, SWEEP, INVALIDATE_ALL };
  ProbeStage : enum { PROBE_IDLE, PROBE_MATCH, PROBE_READ, PROBE_COMPARE, PROBE_CLEAR };

  Probe : record
    stage : ProbeStage;
    op : ProbeOp;
    line : PLine;                     -- invalidate
    asid : Asid;                      -- sweep
    stamp : Stamp;
    matched : boolean;                -- wait set taken
    waitFor : array [Entry] of boolean;
    laterFills : 0..ENTRIES + 1;      -- fills that arrived during the wait
    hit : array [RWay] of boolean;
    parityError : array [RWay] of boolean;
    pointer : array [RWay] of VWay;
    clearWay : array [RWay] of boolean;
    sweepHit : array [VWay] of boolean;
  end;

  Bank : record
    virtual : array [VWay] of VirtualWay;
    reverse : array [RWay] of ReverseWay;
    entries : array [Entry] of FillEntry;
    beat : BeatRegister;
    writer : Writer;
    probe : Probe;
  end;

-- STATE

var
  bank : Bank;
  stamp : Stamp;
  floorLine : array [PLine] of Stamp; -- oldest data allowed to stay cached
  floorAsid : array [Asid] of Stamp;
  parityFailed : boolean;
  draining : boolean;                 -- no new lookups, probes or errors

-- PAGE TABLE

function physical(line : VLine) : PLine;
begin
  switch line
  case 0, 1:
    return 0;
  case 2:
    return 1;
  else
    return 2;
  end;
end;

function asidOf(line : VLine) : Asid;
begin
  if line = 1 | line = 3 then
    return 1;
  end;
  return 0;
end;

function isGlobal(line : VLine) : boolean;
begin
  return line = 2;
end;

-- HELPERS

function fillMarked(entry : FillEntry) : boolean;
begin
  return entry.dropMark | (entry.sweepMark & !isGlobal(entry.line));
end;

function sweeping() : boolean;
begin
  return bank.probe.stage != PROBE_IDLE & bank.probe.op = SWEEP;
end;

function beatsTaken(e : Entry) : 0..3;
var count : 0..3;
begin
  count := 0;
  switch bank.entries[e].state
  case PARTIAL:
    count := 1;
  case FULL, WRITING:
    count := 2;
  end;
  if bank.beat.valid then
    if bank.beat.entry = e then
      count := count + 1;
    end;
  end;
  return count;
end;

-- buffered or in-progress fill of the line, seen by the probe register
function fillMatches(e : Entry; line : PLine) : boolean;
begin
  if bank.entries[e].state = FREE then
    return false;
  end;
  if physical(bank.entries[e].line) != line then
    return false;
  end;
  if bank.entries[e].state != ALLOCATED then
    return true;
  end;
  return PROBE_MATCHES_BEAT_REGISTER & bank.beat.valid & bank.beat.entry = e;
end;

-- an invalidate in its probe-register cycle with fills to wait for
function probeWaiting() : boolean;
begin
  if bank.probe.stage != PROBE_MATCH | bank.probe.op != INVALIDATE | ECO then
    return false;
  end;
  if PROBE_WAITS_FOR_WAIT_SET & bank.probe.matched then
    return exists e : Entry do bank.probe.waitFor[e] end;
  end;
  return exists e : Entry do fillMatches(e, bank.probe.line) end;
end;

function fillHoldsReverse() : boolean;
begin
  return bank.writer.stage != WRITE_IDLE;
end;

function probeGoesToRead() : boolean;
begin
  if bank.probe.stage != PROBE_MATCH | bank.probe.op != INVALIDATE then
    return false;
  end;
  if probeWaiting() then
    return false;
  end;
  return !FILL_AND_PROBE_EXCLUSIVE
    | (bank.writer.stage != WRITE_FIRST & bank.writer.stage != WRITE_SECOND);
end;

function fillMayStart() : boolean;
begin
  if bank.writer.stage != WRITE_IDLE & bank.writer.stage != WRITE_THIRD then
    return false;
  end;
  if sweeping() then
    return false;
  end;
  return !FILL_AND_PROBE_EXCLUSIVE | bank.probe.stage = PROBE_IDLE | probeWaiting();
end;

function lookupAllocates(line : VLine) : boolean;
begin
  if exists v : VWay do bank.virtual[v].valid & bank.virtual[v].line = line end then
    return false;
  end;
  if exists e : Entry do
    bank.entries[e].state != FREE & bank.entries[e].line = line
  end then
    return false;
  end;
  if sweeping() | fillHoldsReverse() then
    return false;
  end;
  return exists e : Entry do bank.entries[e].state = FREE end;
end;

-- an invalid way if there is one, else the pseudo-LRU way, which may be any
function virtualVictimAllowed(v : VWay) : boolean;
begin
  return !bank.virtual[v].valid | forall w : VWay do bank.virtual[w].valid end;
end;

-- The reverse entry that the virtual victim frees at this edge counts as
-- invalid.
function reverseFree(r : RWay) : boolean;
var victim : VWay;
begin
  victim := bank.writer.virtualWay;
  return !bank.reverse[r].valid
    | (bank.virtual[victim].valid & bank.virtual[victim].forward = r);
end;

-- a matching entry if there is one, else as for the virtual victim
function reverseVictimAllowed(r : RWay) : boolean;
begin
  if exists i : RWay do bank.writer.hit[i] end then
    return bank.writer.hit[r];
  end;
  return reverseFree(r) | forall i : RWay do !reverseFree(i) end;
end;

function inputsAllowed(beatIn : BeatInput; probeIn : ProbeInput) : boolean;
begin
  if probeIn != 0 & !(bank.probe.stage = PROBE_IDLE & stamp < LAST_STAMP & !draining) then
    return false;
  end;
  if beatIn = ENTRIES then
    return true;
  end;
  return (bank.entries[beatIn].state = ALLOCATED | bank.entries[beatIn].state = PARTIAL)
    & beatsTaken(beatIn) < 2;
end;

procedure clearVirtual(var target : Bank; v : VWay);
begin
  undefine target.virtual[v];
  target.virtual[v].valid := false;
end;

procedure clearReverse(var target : Bank; r : RWay);
begin
  undefine target.reverse[r];
  target.reverse[r].valid := false;
end;

procedure releaseEntry(var target : Bank; e : Entry);
begin
  undefine target.entries[e];
  target.entries[e].state := FREE;
end;

procedure raiseFloor(var floor : Stamp; probeStamp : Stamp);
begin
  if floor < probeStamp then
    floor := probeStamp;
  end;
end;

-- RESET

startstate "reset"
begin
  undefine bank;
  for v : VWay do
    bank.virtual[v].valid := false;
  end;
  for r : RWay do
    bank.reverse[r].valid := false;
  end;
  for e : Entry do
    bank.entries[e].state := FREE;
  end;
  bank.beat.valid := false;
  bank.writer.stage := WRITE_IDLE;
  bank.probe.stage := PROBE_IDLE;
  stamp := 0;
  for p : PLine do
    floorLine[p] := 0;
  end;
  for a : Asid do
    floorAsid[a] := 0;
  end;
  parityFailed := false;
  draining := false;
end;

-- CLOCK

-- One rule firing is one clock edge. Decisions read the state before the edge
-- (now, or bank before the first update) and every update goes to bank.
procedure clockEdge(beatIn : BeatInput; probeIn : ProbeInput; victims : Victims);
var now : Bank;
var e : Entry;
var p : PLine;
var v : VWay;
var r : RWay;
var written : boolean;
var wroteEntry : boolean;
var started : boolean;
var probeAdvances : boolean;
var fillStarts : boolean;
var probeDone : boolean;
var marks : FillEntry;
var fillMatch : array [Entry] of boolean;
var ownVirtual : array [VWay] of boolean;
var ownReverse : array [RWay] of boolean;
var clearedVirtual : array [VWay] of boolean;
var clearedReverse : array [RWay] of boolean;
begin
  -- DECISIONS
  now := bank;
  probeAdvances := probeGoesToRead();
  fillStarts := fillMayStart();
  probeDone := false;
  wroteEntry := false;
  for i : Entry do
    fillMatch[i] := false;
    if now.probe.stage = PROBE_MATCH & now.probe.op = INVALIDATE then
      fillMatch[i] := fillMatches(i, now.probe.line);
    end;
  end;
  for i : VWay do
    clearedVirtual[i] := false;
  end;
  for i : RWay do
    clearedReverse[i] := false;
  end;

  -- BEAT REGISTER INTO THE ENTRY
  if now.beat.valid then
    e := now.beat.entry;
    if now.entries[e].state = ALLOCATED then
      bank.entries[e].state := PARTIAL;
      bank.entries[e].stamp := now.beat.stamp;
    else
      bank.entries[e].state := FULL;
    end;
  end;

  -- PROBE
  switch now.probe.stage
  case PROBE_IDLE:
    if probeIn != 0 then
      undefine bank.probe;
      bank.probe.stage := PROBE_MATCH;
      bank.probe.matched := false;
      bank.probe.stamp := stamp + 1;
      switch probeIn
      case 1, 2:
        bank.probe.op := INVALIDATE;
        bank.probe.line := probeIn - 1;
      case 3:
        bank.probe.op := SWEEP;
        bank.probe.asid := 0;
      else
        bank.probe.op := INVALIDATE_ALL;
      end;
    end;

  case PROBE_MATCH:
    switch now.probe.op
    case INVALIDATE:
      if ECO then
        for i : Entry do
          if fillMatch[i] then
            bank.entries[i].dropMark := true;
          end;
        end;
      elsif !now.probe.matched then
        for i : Entry do
          bank.probe.waitFor[i] := fillMatch[i];
        end;
        bank.probe.matched := true;
        bank.probe.laterFills := 0;
      elsif !PROBE_WAITS_FOR_WAIT_SET then
        for i : Entry do
          if fillMatch[i] & !now.probe.waitFor[i] then
            if now.probe.laterFills = ENTRIES then
              error "snoop waits behind more later fills than there are entries";
            end;
            bank.probe.laterFills := bank.probe.laterFills + 1;
          end;
          bank.probe.waitFor[i] := fillMatch[i];
        end;
      end;
      if ECO & !ECO_PROBES_REVERSE & exists i : Entry do fillMatch[i] end then
        probeDone := true;
      elsif probeAdvances then
        bank.probe.stage := PROBE_READ;
      end;

    case SWEEP:
      for i : Entry do
        if now.entries[i].state != FREE then
          if asidOf(now.entries[i].line) = now.probe.asid then
            bank.entries[i].sweepMark := true;
          end;
        end;
      end;
      bank.probe.stage := PROBE_READ;

    -- marks and clear in one cycle
    case INVALIDATE_ALL:
      for i : Entry do
        if now.entries[i].state != FREE then
          bank.entries[i].dropMark := true;
        end;
      end;
      for i : VWay do
        clearVirtual(bank, i);
        clearedVirtual[i] := true;
      end;
      for i : RWay do
        clearReverse(bank, i);
        clearedReverse[i] := true;
      end;
      probeDone := true;
    end;

  case PROBE_READ:
    switch now.probe.op
    case INVALIDATE:
      for i : RWay do
        bank.probe.hit[i] := now.reverse[i].valid
          & (now.reverse[i].parityError | now.reverse[i].tag = now.probe.line);
        if bank.probe.hit[i] then
          bank.probe.parityError[i] := now.reverse[i].parityError;
          if !now.reverse[i].parityError then
            bank.probe.pointer[i] := now.reverse[i].pointer;
          end;
        end;
      end;
      bank.probe.stage := PROBE_COMPARE;

    -- a fill writing its tag costs the scan one cycle
    case SWEEP:
      if now.writer.stage != WRITE_SECOND then
        for i : VWay do
          bank.probe.sweepHit[i] := now.virtual[i].valid
            & asidOf(now.virtual[i].line) = now.probe.asid
            & !isGlobal(now.virtual[i].line);
        end;
        bank.probe.stage := PROBE_COMPARE;
      end;
    end;

  case PROBE_COMPARE:
    switch now.probe.op
    case INVALIDATE:
      for i : RWay do
        bank.probe.clearWay[i] := now.probe.hit[i] & now.reverse[i].valid;
      end;
      bank.probe.stage := PROBE_CLEAR;

    case SWEEP:
      for i : VWay do
        if now.probe.sweepHit[i] & now.virtual[i].valid then
          clearVirtual(bank, i);
          clearedVirtual[i] := true;
          clearReverse(bank, now.virtual[i].forward);
          clearedReverse[now.virtual[i].forward] := true;
        end;
      end;
      probeDone := true;
    end;

  case PROBE_CLEAR:
    for i : RWay do
      if now.probe.clearWay[i] then
        clearReverse(bank, i);
        clearedReverse[i] := true;
        if now.probe.parityError[i] then
          -- stored pointer untrusted, search the forward pointers
          for j : VWay do
            if now.virtual[j].valid & now.virtual[j].forward = i then
              clearVirtual(bank, j);
              clearedVirtual[j] := true;
            end;
          end;
        else
          clearVirtual(bank, now.probe.pointer[i]);
          clearedVirtual[now.probe.pointer[i]] := true;
        end;
      end;
    end;
    probeDone := true;
  end;

  -- data older than the probe may not outlive its acknowledge
  if probeDone then
    switch now.probe.op
    case INVALIDATE:
      raiseFloor(floorLine[now.probe.line], now.probe.stamp);
    case SWEEP:
      raiseFloor(floorAsid[now.probe.asid], now.probe.stamp);
    case INVALIDATE_ALL:
      for i : PLine do
        raiseFloor(floorLine[i], now.probe.stamp);
      end;
      for i : Asid do
        raiseFloor(floorAsid[i], now.probe.stamp);
      end;
    end;
    undefine bank.probe;
    bank.probe.stage := PROBE_IDLE;
  end;

  -- FILL WRITE
  switch now.writer.stage
  case WRITE_FIRST:
    e := now.writer.entry;
    if fillMarked(now.entries[e]) then
      releaseEntry(bank, e);
      undefine bank.writer;
      bank.writer.stage := WRITE_IDLE;
    else
      p := physical(now.entries[e].line);
      for i : RWay do
        bank.writer.hit[i] := now.reverse[i].valid
          & (now.reverse[i].parityError | now.reverse[i].tag = p);
        if now.reverse[i].valid then
          bank.writer.parityError[i] := now.reverse[i].parityError;
          if !now.reverse[i].parityError then
            bank.writer.pointer[i] := now.reverse[i].pointer;
          end;
        end;
      end;
      bank.writer.virtualWay := victims.virtualWay;
      bank.writer.stage := WRITE_SECOND;
    end;

  case WRITE_SECOND:
    e := now.writer.entry;
    v := now.writer.virtualWay;
    r := victims.reverseWay;

    -- virtual victim and its reverse entry
    if now.virtual[v].valid then
      clearVirtual(bank, v);
      clearReverse(bank, now.virtual[v].forward);
    end;
    bank.virtual[v].line := now.entries[e].line;
    bank.virtual[v].stamp := now.entries[e].stamp;

    -- reverse victim
    for i : RWay do
      bank.writer.evict[i] := false;
      if exists j : RWay do now.writer.hit[j] end then
        bank.writer.evict[i] := now.writer.hit[i] & (FILL_EVICTS_EVERY_MATCH | i = r);
      end;
    end;
    if !exists j : RWay do now.writer.hit[j] end then
      bank.writer.evict[r] := now.reverse[r].valid;
    end;
    bank.writer.reverseWay := r;
    bank.writer.stage := WRITE_THIRD;

  case WRITE_THIRD:
    e := now.writer.entry;
    v := now.writer.virtualWay;
    r := now.writer.reverseWay;

    -- reverse victims that are still valid, with their lines
    for i : VWay do
      ownVirtual[i] := false;
    end;
    for i : RWay do
      ownReverse[i] := now.writer.evict[i]
        & (now.reverse[i].valid | !FILL_SKIPS_FREED_VICTIMS);
      if ownReverse[i] then
        if now.writer.parityError[i] then
          for j : VWay do
            if now.virtual[j].valid & now.virtual[j].forward = i then
              ownVirtual[j] := true;
            end;
          end;
        else
          ownVirtual[now.writer.pointer[i]] := true;
        end;
      end;
    end;
    for i : RWay do
      if ownReverse[i] then
        clearReverse(bank, i);
      end;
    end;
    for i : VWay do
      if ownVirtual[i] then
        clearVirtual(bank, i);
      end;
    end;

    -- reverse tag, then the marks again
    bank.reverse[r].tag := physical(now.entries[e].line);
    bank.reverse[r].pointer := v;
    bank.reverse[r].parityError := false;
    if FILL_SEES_MARK_OF_SAME_CYCLE then
      marks := bank.entries[e];
    else
      marks := now.entries[e];
    end;
    written := !FILL_CHECKS_MARKS_AT_FINISH | !fillMarked(marks);
    wroteEntry := written;
    if written then
      if clearedVirtual[v] | clearedReverse[r] then
        error "valid bit set and cleared in one cycle";
      end;
      bank.virtual[v].valid := true;
      bank.virtual[v].forward := r;
      bank.reverse[r].valid := true;

      -- without the skip, a clear of a freed victim's line wins over the set
      if !FILL_SKIPS_FREED_VICTIMS & ownVirtual[v] then
        clearVirtual(bank, v);
      end;
    else
      clearVirtual(bank, v);
      clearReverse(bank, r);
    end;
    releaseEntry(bank, e);
    undefine bank.writer;
    bank.writer.stage := WRITE_IDLE;
  end;

  -- A full entry starts its write once the last one has finished, while the
  -- probe sequencer is idle or waits for its wait set.
  if fillStarts then
    started := false;
    for i : Entry do
      if now.entries[i].state = FULL & !started then
        started := true;
        bank.entries[i].state := WRITING;
        undefine bank.writer;
        bank.writer.stage := WRITE_FIRST;
        bank.writer.entry := i;
      end;
    end;
  end;

  -- INPUTS
  -- A beat that arrives together with a probe counts as earlier and keeps the
  -- old stamp.
  undefine bank.beat;
  bank.beat.valid := beatIn != ENTRIES;
  if beatIn != ENTRIES then
    bank.beat.entry := beatIn;
    bank.beat.stamp := stamp;
  end;
  if probeIn != 0 then
    stamp := stamp + 1;
  end;

  -- released entries leave the wait set
  if bank.probe.stage = PROBE_MATCH & bank.probe.op = INVALIDATE & !ECO then
    if bank.probe.matched then
      for i : Entry do
        if bank.entries[i].state = FREE
           & (PROBE_WAKES_ON_RELEASE | (wroteEntry & now.writer.entry = i)) then
          bank.probe.waitFor[i] := false;
        end;
      end;
    end;
  end;

  -- CHECKS AT DONE
  if probeDone then
    for i : VWay do
      if bank.virtual[i].valid then
        switch now.probe.op
        case SWEEP:
          if asidOf(bank.virtual[i].line) = now.probe.asid
             & !isGlobal(bank.virtual[i].line) then
            error "line of the swept ASID valid when the sweep is done";
          end;
        case INVALIDATE_ALL:
          error "line valid when invalidate-all is done";
        end;
      end;
    end;
  end;
end;

ruleset beatIn : BeatInput; probeIn : ProbeInput do
  rule "clock"
    inputsAllowed(beatIn, probeIn)
    & (bank.writer.stage = WRITE_IDLE | bank.writer.stage = WRITE_THIRD
       | (bank.writer.stage = WRITE_FIRST & fillMarked(bank.entries[bank.writer.entry])))
  ==>
  var victims : Victims;
  begin
    undefine victims;
    clockEdge(beatIn, probeIn, victims);
  end;
end;

ruleset beatIn : BeatInput; probeIn : ProbeInput; virtualWay : VWay do
  rule "clock, fill picks its virtual victim"
    bank.writer.stage = WRITE_FIRST & !fillMarked(bank.entries[bank.writer.entry])
    & inputsAllowed(beatIn, probeIn) & virtualVictimAllowed(virtualWay)
  ==>
  var victims : Victims;
  begin
    undefine victims;
    victims.virtualWay := virtualWay;
    clockEdge(beatIn, probeIn, victims);
  end;
end;

ruleset beatIn : BeatInput; probeIn : ProbeInput; reverseWay : RWay do
  rule "clock, fill picks its reverse victim"
    bank.writer.stage = WRITE_SECOND
    & inputsAllowed(beatIn, probeIn) & reverseVictimAllowed(reverseWay)
  ==>
  var victims : Victims;
  begin
    undefine victims;
    victims.reverseWay := reverseWay;
    clockEdge(beatIn, probeIn, victims);
  end;
end;

-- LOOKUP

-- A lookup that misses allocates at its compare, edge 4. It changes nothing
-- else and fires between clock edges, which keeps the inputs of an edge few.
ruleset line : VLine do
  rule "lookup misses and allocates"
    !draining & lookupAllocates(line)
  ==>
  var allocated : boolean;
  begin
    allocated := false;
    for e : Entry do
      if bank.entries[e].state = FREE & !allocated then
        bank.entries[e].state := ALLOCATED;
        bank.entries[e].line := line;
        bank.entries[e].sweepMark := false;
        bank.entries[e].dropMark := false;
        allocated := true;
      end;
    end;
  end;
end;

-- PARITY

-- single-bit error, at most once a run
ruleset r : RWay; pointerBit : boolean; tag : PLine do
  rule "reverse entry parity fails"
    !parityFailed & !draining & bank.reverse[r].valid & !bank.reverse[r].parityError
    & (pointerBit -> tag = 0)
    & (!pointerBit -> tag != bank.reverse[r].tag)
  ==>
  var stored : VWay;
  begin
    parityFailed := true;
    bank.reverse[r].parityError := true;
    if pointerBit then
      stored := bank.reverse[r].pointer;
      for v : VWay do
        if v != stored then
          bank.reverse[r].pointer := v;
        end;
      end;
    else
      bank.reverse[r].tag := tag;
    end;
  end;
end;

-- DRAIN

-- Once the fetch unit and L2 stop sending new work, the bank must finish what
-- it holds. A state in which it cannot is reported as a deadlock. Draining
-- starts only when every probe of the run has been sent. Every state of the
-- bank can also be reached that way, because a probe that finds nothing
-- changes only the stamp.
rule "fetch unit and L2 stop new work"
  !draining & stamp = LAST_STAMP
==>
begin
  draining := true;
end;

rule "bank drained"
  draining
  & bank.probe.stage = PROBE_IDLE
  & bank.writer.stage = WRITE_IDLE
  & !bank.beat.valid
  & forall e : Entry do bank.entries[e].state = FREE end
==>
begin
  draining := false;
end;

-- PROPERTIES

invariant "virtual line and reverse entry point at each other"
  forall v : VWay do
    bank.virtual[v].valid ->
      (bank.reverse[bank.virtual[v].forward].valid
       & (bank.reverse[bank.virtual[v].forward].parityError
          | (bank.reverse[bank.virtual[v].forward].tag = physical(bank.virtual[v].line)
             & bank.reverse[bank.virtual[v].forward].pointer = v)))
  end
  & forall r : RWay do
    bank.reverse[r].valid ->
      exists v : VWay do bank.virtual[v].valid & bank.virtual[v].forward = r end
  end
  & forall v : VWay do forall w : VWay do
    (v != w & bank.virtual[v].valid & bank.virtual[w].valid)
      -> bank.virtual[v].forward != bank.virtual[w].forward
  end end;

invariant "physical line cached at most once"
  forall v : VWay do forall w : VWay do
    (v != w & bank.virtual[v].valid & bank.virtual[w].valid)
      -> physical(bank.virtual[v].line) != physical(bank.virtual[w].line)
  end end;

invariant "no stale line after an acknowledge"
  forall v : VWay do
    bank.virtual[v].valid ->
      (bank.virtual[v].stamp >= floorLine[physical(bank.virtual[v].line)]
       & (isGlobal(bank.virtual[v].line)
          | bank.virtual[v].stamp >= floorAsid[asidOf(bank.virtual[v].line)]))
  end;

invariant "reverse macros used once a cycle"
  !((bank.writer.stage = WRITE_FIRST | bank.writer.stage = WRITE_THIRD)
    & bank.probe.stage = PROBE_READ & bank.probe.op = INVALIDATE);
