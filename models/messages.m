-- ----------------------------------------------------------------------------
-- messages.m  Estimates, strobes, walks and read-backs between units
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENTRIES : 2;
  SLOTS   : 4;
  CREDITS : 2;
  HELD    : 3;
  FLIGHT  : 4;
  OWED    : 3;

type
  Entry : 0..ENTRIES-1;
  Slot  : 0..SLOTS-1;
  Count : 0..FLIGHT;
  Mode  : enum { Sweep, Idle, Drain, Walk };
  Kind  : enum { Sounding, Walking, ReadBack };

  -- reply is cleared for a cancelled read-back
  Operation : record
    kind  : Kind;
    entry : Entry;
    reply : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- strobe sampled, counter not yet changed
  strobe        : boolean;

  -- core
  coreReset     : boolean;
  mode          : Mode;
  counter       : Slot;
  held          : array [0..HELD-1] of Entry;
  heldCount     : 0..HELD;
  walkNext      : Entry;
  flight        : array [0..FLIGHT-1] of Operation;
  flightCount   : Count;
  egress        : array [0..CREDITS-1] of Entry;
  egressCount   : 0..CREDITS;
  enable        : boolean;
  enableNext    : boolean;
  readPending   : boolean;
  readEntry     : Entry;
  coreSeesFabricReset : boolean;

  -- crossings
  wordSent      : boolean;
  wordEnable    : boolean;
  requestSent   : boolean;
  requestEntry  : Entry;
  replySent     : boolean;
  replyEntry    : Entry;

  -- fabric side
  fabricReset   : boolean;
  fabricSeesCoreReset : boolean;
  ctrlEnable    : boolean;
  rbBusy        : boolean;
  rbEntry       : Entry;

  -- weight engine
  expected      : Entry;

  -- reference
  unwritten     : array [Entry] of Count;
  owed          : 0..OWED;
  settling      : boolean;

-- ----------------------------------------------------------------------------
-- Common procedures
-- ----------------------------------------------------------------------------

function ready() : boolean;
begin
  return !coreReset & mode = Idle & enable & heldCount < HELD;
end;

function inFlight(e : Entry) : boolean;
begin
  for i : 0..FLIGHT-1 do
    if i < flightCount then
      if flight[i].entry = e then
        return true;
      end;
    end;
  end;
  return false;
end;

function walkCredit() : boolean;
var used : 0..CREDITS+FLIGHT;
begin
  used := egressCount;
  for i : 0..FLIGHT-1 do
    if i < flightCount then
      if flight[i].kind = Walking then
        used := used + 1;
      end;
    end;
  end;
  return used < CREDITS;
end;

procedure sendWord();
begin
  wordSent := true;
  wordEnable := ctrlEnable;
end;

procedure clearWord();
begin
  wordSent := false;
  undefine wordEnable;
end;

procedure clearRequest();
begin
  requestSent := false;
  undefine requestEntry;
end;

procedure clearReply();
begin
  replySent := false;
  undefine replyEntry;
end;

procedure clearCore();
begin
  strobe := false;
  mode := Sweep;
  counter := 0;
  undefine held;
  heldCount := 0;
  undefine walkNext;
  undefine flight;
  flightCount := 0;
  undefine egress;
  egressCount := 0;
  enable := true;
  enableNext := true;
  readPending := false;
  undefine readEntry;
  for e : Entry do
    unwritten[e] := 0;
  end;
  expected := 0;
  owed := 0;
end;

-- Every op reads its entry at issue. A write still owed to that entry means
-- the read misses an update.
procedure issue(kind : Kind; e : Entry);
begin
  assert flightCount < FLIGHT "scoreboard overflow";
  assert unwritten[e] = 0 "update lost";
  flight[flightCount].kind := kind;
  flight[flightCount].entry := e;
  if kind = ReadBack then
    flight[flightCount].reply := true;
  else
    unwritten[e] := unwritten[e] + 1;
  end;
  flightCount := flightCount + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "both resets low"
begin
  coreReset := true;
  clearCore();
  coreSeesFabricReset := true;

  clearWord();
  clearRequest();
  clearReply();

  fabricReset := true;
  fabricSeesCoreReset := true;
  ctrlEnable := true;
  rbBusy := false;
  undefine rbEntry;
  settling := false;
end;

-- ----------------------------------------------------------------------------
-- Estimator and timing unit
-- ----------------------------------------------------------------------------

-- The tag is checked against the counter before the accepting edge.
ruleset e : Entry; tag : Slot do
  rule "estimate accepted"
    ready()
  ==>
  begin
    if tag = counter then
      held[heldCount] := e;
      heldCount := heldCount + 1;
    end;
  end;
end;

rule "strobe sampled"
  !strobe & !coreReset
==>
begin
  strobe := true;
end;

rule "counter changes"
  strobe
==>
begin
  if mode = Idle then
    mode := Drain;
    assert owed < OWED "too many walks owed";
    owed := owed + 1;
  end;
  counter := (counter + 1) % SLOTS;
  strobe := false;
end;

-- ----------------------------------------------------------------------------
-- Issue and write-back
-- ----------------------------------------------------------------------------

rule "issue sounding"
  !coreReset & mode != Sweep & heldCount > 0 & !inFlight(held[0])
==>
begin
  issue(Sounding, held[0]);
  for i : 0..HELD-2 do
    if i + 1 < heldCount then
      held[i] := held[i+1];
    end;
  end;
  heldCount := heldCount - 1;
  undefine held[heldCount];
end;

rule "issue walk op"
  !coreReset & mode = Walk & walkCredit()
==>
begin
  assert heldCount = 0 "walk op issued before the drain ended";
  issue(Walking, walkNext);
  if walkNext = ENTRIES-1 then
    mode := Idle;
    undefine walkNext;
  else
    walkNext := walkNext + 1;
  end;
end;

rule "issue read-back"
  !coreReset & mode != Sweep & readPending & !inFlight(readEntry)
==>
begin
  issue(ReadBack, readEntry);
  readPending := false;
  undefine readEntry;
end;

rule "write-back"
  !coreReset & flightCount > 0
==>
begin
  alias op : flight[0] do
    if op.kind = ReadBack then
      if op.reply then
        assert !replySent "read-back reply overruns the crossing";
        replySent := true;
        replyEntry := op.entry;
      end;
    else
      unwritten[op.entry] := unwritten[op.entry] - 1;
    end;

    if op.kind = Walking then
      assert egressCount < CREDITS "egress overflow";
      egress[egressCount] := op.entry;
      egressCount := egressCount + 1;
    end;
  end;

  for i : 0..FLIGHT-2 do
    if i + 1 < flightCount then
      flight[i] := flight[i+1];
    end;
  end;
  flightCount := flightCount - 1;
  undefine flight[flightCount];
end;

-- ----------------------------------------------------------------------------
-- Drain, walk and sweep
-- ----------------------------------------------------------------------------

rule "drain ends"
  !coreReset & mode = Drain & heldCount = 0 & flightCount = 0
==>
begin
  enable := enableNext;
  if enable then
    mode := Walk;
    walkNext := 0;
  else
    mode := Idle;
    owed := owed - 1;
  end;
end;

-- The sweep lasts far longer than a crossing, so the word sent again after
-- core_rst_n lands before the sweep ends unless ahb_hresetn is low.
rule "sweep ends"
  !coreReset & mode = Sweep & ((!fabricSeesCoreReset & !wordSent) | fabricReset)
==>
begin
  mode := Idle;
end;

-- ----------------------------------------------------------------------------
-- Weight engine
-- ----------------------------------------------------------------------------

rule "weight engine takes word"
  !coreReset & egressCount > 0
==>
begin
  assert owed > 0 "egress word with no walk owed";
  assert egress[0] = expected "egress word out of order";
  if egress[0] = ENTRIES-1 then
    owed := owed - 1;
    expected := 0;
  else
    expected := expected + 1;
  end;

  for i : 0..CREDITS-2 do
    if i + 1 < egressCount then
      egress[i] := egress[i+1];
    end;
  end;
  egressCount := egressCount - 1;
  undefine egress[egressCount];
end;

-- ----------------------------------------------------------------------------
-- Fabric registers and crossings
-- ----------------------------------------------------------------------------

ruleset b : boolean do
  rule "fabric writes CTRL"
    !fabricReset
  ==>
  begin
    ctrlEnable := b;
    if !fabricSeesCoreReset then
      sendWord();
    end;
  end;
end;

rule "control word reaches core"
  wordSent & !coreReset & !fabricReset
==>
begin
  enableNext := wordEnable;
  if mode = Sweep then
    enable := wordEnable;
  end;
  clearWord();
end;

ruleset e : Entry do
  rule "fabric writes RB_ENTRY"
    !fabricReset & !fabricSeesCoreReset & !rbBusy
  ==>
  begin
    assert !requestSent "read-back request overruns the crossing";
    rbBusy := true;
    rbEntry := e;
    requestSent := true;
    requestEntry := e;
  end;
end;

rule "read-back request reaches core"
  requestSent & !coreReset & !fabricReset
==>
begin
  assert !readPending "second read-back request in the core";
  readPending := true;
  readEntry := requestEntry;
  clearRequest();
end;

rule "read-back reply reaches fabric"
  replySent & !fabricReset
==>
begin
  assert rbBusy "read-back reply with no read-back under way";
  assert replyEntry = rbEntry "read-back reply for another entry";
  rbBusy := false;
  undefine rbEntry;
  clearReply();
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- A reply already in the crossing is left alone, because the fabric side
-- can take it before CORE_RESET is seen.
rule "core_rst_n asserted"
  !coreReset & !settling
==>
begin
  coreReset := true;
  clearCore();
  clearWord();
  clearRequest();
end;

rule "fabric sees CORE_RESET"
  coreReset & !fabricSeesCoreReset
==>
begin
  fabricSeesCoreReset := true;
  rbBusy := false;
  undefine rbEntry;
  clearWord();
  clearRequest();
  clearReply();
end;

rule "core_rst_n released"
  coreReset & fabricSeesCoreReset
==>
begin
  coreReset := false;
end;

rule "fabric sees core out of reset"
  !coreReset & fabricSeesCoreReset
==>
begin
  fabricSeesCoreReset := false;
  if !fabricReset then
    sendWord();
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric reset
-- ----------------------------------------------------------------------------

rule "ahb_hresetn asserted"
  !fabricReset & !settling
==>
begin
  fabricReset := true;
  coreSeesFabricReset := false;
  ctrlEnable := true;
  rbBusy := false;
  undefine rbEntry;
  clearWord();
  clearRequest();
  clearReply();
end;

-- The core drops its read-back request and mutes the reply of one in
-- flight, to avoid a stale reply landing after the fabric side was cleared.
rule "core sees ahb_hresetn"
  fabricReset & !coreSeesFabricReset
==>
begin
  coreSeesFabricReset := true;
  enableNext := enable;
  readPending := false;
  undefine readEntry;
  for i : 0..FLIGHT-1 do
    if i < flightCount then
      if flight[i].kind = ReadBack then
        flight[i].reply := false;
      end;
    end;
  end;
  clearWord();
  clearRequest();
  clearReply();
end;

rule "ahb_hresetn released"
  fabricReset & coreSeesFabricReset
==>
begin
  fabricReset := false;
  if !fabricSeesCoreReset then
    sendWord();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A reset brings every state back to quiet, so liveness is judged with
-- resets held off. Every state has a copy with settling set, from which no
-- reset can be asserted.
rule "resets stop"
  !settling
==>
begin
  settling := true;
end;

invariant "walk only after the drain"
  mode = Walk -> heldCount = 0;

liveness "block returns to quiet"
  !coreReset & !fabricReset & mode = Idle & heldCount = 0 & flightCount = 0
  & egressCount = 0 & owed = 0 & !rbBusy;
