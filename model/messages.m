-- CONSTANTS

const
  ENTRIES : 2;
  LINES : 2;                          -- virtual lines of the one physical line
  FILL_CREDITS : 4;
  SNOOP_CREDITS : 2;                  -- fewer than the snoops of a run
  LAST_VERSION : 3;                   -- snoops that L2 sends in one run

  ECO : false;                        -- snoop drops matching fills, no wait

  -- rules that L2 keeps, switched off only to see a check fail
  BEAT_INDEPENDENT_OF_ACK : true;     -- no beat held behind an acknowledge
  FILL_NEWER_THAN_EARLIER_SNOOPS : true; -- data read when the beat is sent
  FILL_BEFORE_LATER_SNOOP : true;     -- no snoop passes an earlier fill

-- TYPES

type
  Entry : scalarset(ENTRIES);
  Line : scalarset(LINES);            -- also names the ASID of the line
  Beat : 0..1;
  Version : 0..LAST_VERSION;

  FillEntry : record
    allocated : boolean;
    line : Line;
    beats : array [Beat] of boolean;
    version : Version;                -- oldest data among the beats taken
    sweepMark : boolean;
    dropMark : boolean;
  end;

  CachedLine : record
    valid : boolean;
    version : Version;
  end;

  MissMessage : record
    entry : Entry;
    line : Line;
  end;

  FillMessage : record
    entry : Entry;
    beat : Beat;
    version : Version;
  end;

  SnoopOp : enum { INVALIDATE, SWEEP, INVALIDATE_ALL };

  SnoopMessage : record
    op : SnoopOp;
    asid : Line;                      -- sweep only
    version : Version;                -- L2's version once the packet is sent
    fillsAhead : 0..FILL_CREDITS;     -- beats sent earlier and not yet at the pins
  end;

  AckStatus : enum { ACK_MISS, ACK_HIT, ACK_DONE };

  AckMessage : record
    status : AckStatus;
    version : Version;
  end;

  MissChannel : record
    count : 0..ENTRIES;
    item : array [0..ENTRIES - 1] of MissMessage;
  end;

  FillChannel : record
    count : 0..FILL_CREDITS;
    item : array [0..FILL_CREDITS - 1] of FillMessage;
  end;

  SnoopChannel : record
    count : 0..SNOOP_CREDITS;
    item : array [0..SNOOP_CREDITS - 1] of SnoopMessage;
  end;

  Outstanding : record
    count : 0..LAST_VERSION;
    item : array [0..LAST_VERSION - 1] of SnoopMessage;
  end;

  L2Fill : record
    active : boolean;
    sent : array [Beat] of boolean;
    version : Version;                -- data read at the miss
  end;

-- STATE

var
  entries : array [Entry] of FillEntry;
  lines : array [Line] of CachedLine;
  missChannel : MissChannel;
  fillChannel : FillChannel;
  snoopChannel : SnoopChannel;
  probe : SnoopMessage;
  probeBusy : boolean;

  l2Version : Version;
  l2FillCredits : 0..FILL_CREDITS;
  l2SnoopCredits : 0..SNOOP_CREDITS;
  l2Fills : array [Entry] of L2Fill;
  l2Outstanding : Outstanding;
  floor : array [Line] of Version;    -- oldest version allowed to stay cached

-- PAGE TABLE

function asidOf(line : Line) : Line;
begin
  return line;
end;

-- CHANNEL OPERATIONS

procedure pushMiss(message : MissMessage);
begin
  assert missChannel.count < ENTRIES "miss channel overrun";
  missChannel.item[missChannel.count] := message;
  missChannel.count := missChannel.count + 1;
end;

procedure popMiss();
begin
  for i : 0..ENTRIES - 2 do
    missChannel.item[i] := missChannel.item[i + 1];
  end;
  undefine missChannel.item[ENTRIES - 1];
  missChannel.count := missChannel.count - 1;
end;

procedure pushFill(message : FillMessage);
begin
  assert fillChannel.count < FILL_CREDITS "fill credits overrun";
  fillChannel.item[fillChannel.count] := message;
  fillChannel.count := fillChannel.count + 1;
end;

procedure popFill();
begin
  for i : 0..FILL_CREDITS - 2 do
    fillChannel.item[i] := fillChannel.item[i + 1];
  end;
  undefine fillChannel.item[FILL_CREDITS - 1];
  fillChannel.count := fillChannel.count - 1;
end;

procedure pushSnoop(var channel : SnoopChannel; message : SnoopMessage);
begin
  assert channel.count < SNOOP_CREDITS "snoop credits overrun";
  channel.item[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure popSnoop(var channel : SnoopChannel);
begin
  for i : 0..SNOOP_CREDITS - 2 do
    channel.item[i] := channel.item[i + 1];
  end;
  undefine channel.item[SNOOP_CREDITS - 1];
  channel.count := channel.count - 1;
end;

procedure pushOutstanding(message : SnoopMessage);
begin
  assert l2Outstanding.count < LAST_VERSION "too many snoops outstanding";
  l2Outstanding.item[l2Outstanding.count] := message;
  l2Outstanding.count := l2Outstanding.count + 1;
end;

procedure popOutstanding();
begin
  for i : 0..LAST_VERSION - 2 do
    l2Outstanding.item[i] := l2Outstanding.item[i + 1];
  end;
  undefine l2Outstanding.item[LAST_VERSION - 1];
  l2Outstanding.count := l2Outstanding.count - 1;
end;

-- CACHE HELPERS

function buffered(e : Entry) : boolean;
begin
  return entries[e].allocated & (entries[e].beats[0] | entries[e].beats[1]);
end;

function hasEntry(line : Line) : boolean;
begin
  for e : Entry do
    if entries[e].allocated & entries[e].line = line then
      return true;
    end;
  end;
  return false;
end;

procedure release(e : Entry);
begin
  undefine entries[e];
  entries[e].allocated := false;
end;

procedure invalidateLine(line : Line);
begin
  undefine lines[line];
  lines[line].valid := false;
end;

-- CREDITS

-- A credit reaches L2 as soon as it is freed. Its delay changes no order.
procedure returnFillCredit();
begin
  assert l2FillCredits < FILL_CREDITS "fill credit returned twice";
  l2FillCredits := l2FillCredits + 1;
end;

procedure returnSnoopCredit();
begin
  assert l2SnoopCredits < SNOOP_CREDITS "snoop credit returned twice";
  l2SnoopCredits := l2SnoopCredits + 1;
end;

-- RESET

startstate "reset"
begin
  for e : Entry do
    release(e);
    undefine l2Fills[e];
    l2Fills[e].active := false;
  end;
  for line : Line do
    invalidateLine(line);
  end;
  undefine missChannel;
  missChannel.count := 0;
  undefine fillChannel;
  fillChannel.count := 0;
  undefine snoopChannel;
  snoopChannel.count := 0;
  undefine l2Outstanding;
  l2Outstanding.count := 0;
  undefine probe;
  probeBusy := false;
  l2FillCredits := FILL_CREDITS;
  l2SnoopCredits := SNOOP_CREDITS;
  l2Version := 0;
  for a : Line do
    floor[a] := 0;
  end;
end;

-- FETCH

ruleset line : Line; e : Entry do
  rule "fetch misses and allocates"
    !lines[line].valid & !hasEntry(line) & !entries[e].allocated
  ==>
  var message : MissMessage;
  begin
    entries[e].allocated := true;
    entries[e].line := line;
    entries[e].beats[0] := false;
    entries[e].beats[1] := false;
    entries[e].sweepMark := false;
    entries[e].dropMark := false;
    message.entry := e;
    message.line := line;
    pushMiss(message);
  end;
end;

-- L2

rule "L2 takes miss"
  missChannel.count > 0
==>
var message : MissMessage;
begin
  message := missChannel.item[0];
  if l2Fills[message.entry].active then
    error "miss for an id whose fill has not been sent";
  end;
  l2Fills[message.entry].active := true;
  l2Fills[message.entry].sent[0] := false;
  l2Fills[message.entry].sent[1] := false;
  if !FILL_NEWER_THAN_EARLIER_SNOOPS then
    l2Fills[message.entry].version := l2Version;
  end;
  popMiss();
end;

-- L2 sends beat 0 first. The cache treats the two beats alike.
ruleset e : Entry; beat : Beat do
  rule "L2 sends fill beat"
    l2Fills[e].active & !l2Fills[e].sent[beat] & l2FillCredits > 0
    & (beat = 0 | l2Fills[e].sent[0])
    & (BEAT_INDEPENDENT_OF_ACK | !l2Fills[e].sent[1 - beat] | l2Outstanding.count = 0)
  ==>
  var message : FillMessage;
  begin
    message.entry := e;
    message.beat := beat;
    if FILL_NEWER_THAN_EARLIER_SNOOPS then
      message.version := l2Version;
    else
      message.version := l2Fills[e].version;
    end;
    pushFill(message);
    l2FillCredits := l2FillCredits - 1;
    l2Fills[e].sent[beat] := true;
    if l2Fills[e].sent[1 - beat] then
      undefine l2Fills[e];
      l2Fills[e].active := false;
    end;
  end;
end;

-- L2 sends a snoop after a write or remap that makes older data stale. The
-- snoop advances the version that later fills carry.
procedure sendSnoop(op : SnoopOp; sweep : SnoopMessage);
var message : SnoopMessage;
begin
  l2Version := l2Version + 1;
  message := sweep;
  message.op := op;
  message.version := l2Version;
  message.fillsAhead := fillChannel.count;
  pushSnoop(snoopChannel, message);
  pushOutstanding(message);
  l2SnoopCredits := l2SnoopCredits - 1;
end;

rule "L2 writes the line and sends invalidate"
  l2SnoopCredits > 0 & l2Version < LAST_VERSION
==>
var message : SnoopMessage;
begin
  undefine message;
  sendSnoop(INVALIDATE, message);
end;

ruleset asid : Line do
  rule "L2 remaps an ASID and sends sweep"
    l2SnoopCredits > 0 & l2Version < LAST_VERSION
  ==>
  var message : SnoopMessage;
  begin
    undefine message;
    message.asid := asid;
    sendSnoop(SWEEP, message);
  end;
end;

rule "L2 sends invalidate all"
  l2SnoopCredits > 0 & l2Version < LAST_VERSION
==>
var message : SnoopMessage;
begin
  undefine message;
  sendSnoop(INVALIDATE_ALL, message);
end;

-- L2 takes each acknowledge as the bank finishes. The completion table and the
-- pins only delay acknowledges, in packet order.
procedure takeAck(ack : AckMessage);
var sent : SnoopMessage;
begin
  if l2Outstanding.count = 0 then
    error "acknowledge without a snoop";
  end;
  sent := l2Outstanding.item[0];
  if ack.version != sent.version then
    error "acknowledge out of packet order";
  end;
  if (sent.op = INVALIDATE) != (ack.status != ACK_DONE) then
    error "acknowledge status does not fit the operation";
  end;

  -- stale data may not outlive the acknowledge
  for a : Line do
    if sent.op != SWEEP | sent.asid = a then
      if floor[a] < sent.version then
        floor[a] := sent.version;
      end;
    end;
  end;
  popOutstanding();
end;

-- CACHE PINS

rule "cache takes fill beat"
  fillChannel.count > 0
==>
var message : FillMessage;
begin
  message := fillChannel.item[0];
  if !entries[message.entry].allocated then
    error "fill beat for an id with no entry";
  end;
  if entries[message.entry].beats[message.beat] then
    error "fill beat taken twice";
  end;

  if !buffered(message.entry) | message.version < entries[message.entry].version then
    entries[message.entry].version := message.version;
  end;
  entries[message.entry].beats[message.beat] := true;
  returnFillCredit();

  -- beats that L2 sent ahead of a snoop
  for i : 0..SNOOP_CREDITS - 1 do
    if i < snoopChannel.count then
      if snoopChannel.item[i].fillsAhead > 0 then
        snoopChannel.item[i].fillsAhead := snoopChannel.item[i].fillsAhead - 1;
      end;
    end;
  end;
  popFill();
end;

-- The channel also stands for the snoop queue at the top. A snoop waiting
-- there looks the same to the bank as one still on its way from L2.
rule "snoop issues to the bank"
  snoopChannel.count > 0 & !probeBusy
  & (snoopChannel.item[0].fillsAhead = 0 | !FILL_BEFORE_LATER_SNOOP)
==>
begin
  probe := snoopChannel.item[0];
  probeBusy := true;
  popSnoop(snoopChannel);
  returnSnoopCredit();
end;

-- BANK

ruleset e : Entry do
  rule "fill writes"
    entries[e].allocated & entries[e].beats[0] & entries[e].beats[1]
  ==>
  begin
    if !entries[e].sweepMark & !entries[e].dropMark then
      -- the synonym is the reverse victim
      for line : Line do
        invalidateLine(line);
      end;
      lines[entries[e].line].valid := true;
      lines[entries[e].line].version := entries[e].version;
    end;
    release(e);
  end;
end;

rule "bank probes"
  probeBusy
  & (ECO | probe.op != INVALIDATE | !exists e : Entry do buffered(e) end)
==>
var ack : AckMessage;
begin
  undefine ack;
  ack.version := probe.version;
  ack.status := ACK_DONE;

  switch probe.op
  case INVALIDATE:
    if ECO then
      for e : Entry do
        if buffered(e) then
          entries[e].dropMark := true;
        end;
      end;
    end;
    ack.status := ACK_MISS;
    for line : Line do
      if lines[line].valid then
        ack.status := ACK_HIT;
      end;
      invalidateLine(line);
    end;

  case SWEEP:
    for line : Line do
      if asidOf(line) = probe.asid then
        invalidateLine(line);
      end;
    end;
    for e : Entry do
      if entries[e].allocated then
        if asidOf(entries[e].line) = probe.asid then
          entries[e].sweepMark := true;
        end;
      end;
    end;

  case INVALIDATE_ALL:
    for line : Line do
      invalidateLine(line);
    end;
    for e : Entry do
      if entries[e].allocated then
        entries[e].dropMark := true;
      end;
    end;
  end;

  takeAck(ack);
  undefine probe;
  probeBusy := false;
end;

-- PROPERTIES

invariant "no stale copy after an acknowledge"
  forall line : Line do
    lines[line].valid -> lines[line].version >= floor[asidOf(line)]
  end;

invariant "physical line cached at most once"
  forall first : Line do forall second : Line do
    first != second -> !(lines[first].valid & lines[second].valid)
  end end;

invariant "fill credits conserved"
  l2FillCredits + fillChannel.count = FILL_CREDITS;

invariant "snoop credits conserved"
  l2SnoopCredits + snoopChannel.count = SNOOP_CREDITS;

liveness "every snoop is acknowledged"
  l2Outstanding.count = 0;

liveness "every fill entry is released"
  forall e : Entry do !entries[e].allocated end;
