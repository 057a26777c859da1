-- ----------------------------------------------------------------------------
-- messages.m  Estimates, strobes, walks and read-backs between units
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENTRIES    : 2;
  CREDITS    : 2;
  HELD       : 2;
  FLIGHT     : 4;
  OWED       : 3;

  -- read-backs of one entry, because the other adds only mirror cases
  READ_ENTRY : 0;

  -- changes of one signal in flight to the core
  LAG        : 1;

type
  Entry    : 0..ENTRIES-1;
  Count    : 0..FLIGHT;
  ToCore   : 0..LAG;
  ToFabric : 0..2;
  Mode     : enum { Sweep, Idle, Drain, Walk };
  Kind     : enum { Sounding, Walking, ReadBack };

  -- a request received or launched that has not yet taken effect
  Waiting  : enum { Nothing, Fresh, Stale };

  -- a launch register as its receiver would find it
  Launch   : enum { Ready, Taken, BeforeCoreReset, BeforeFabricReset };

  Operation : record
    kind  : Kind;
    entry : Entry;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- A lag counts the changes of one synchronized signal that its receiver has
-- not yet seen. The receiver sees them in order, one per step of its own.

var
  -- strobe sampled, counter not yet changed
  strobe        : boolean;

  -- core
  coreReset     : boolean;
  mode          : Mode;
  controlWait   : boolean;
  held          : array [0..HELD-1] of Entry;
  heldCount     : 0..HELD;
  walkNext      : Entry;
  flight        : array [0..FLIGHT-1] of Operation;
  flightCount   : Count;
  egress        : array [0..CREDITS-1] of Entry;
  egressCount   : 0..CREDITS;
  enable        : boolean;
  enableNext    : boolean;
  enableStale   : boolean;
  loadWaiting   : Waiting;

  -- core half of the crossings
  resetHeld     : boolean;
  answerSeen    : boolean;
  answerLag     : ToCore;
  answerOld     : boolean;
  fabricSeen    : boolean;
  fabricLag     : ToCore;
  controlAck    : boolean;
  controlLag    : ToCore;
  requestLag    : ToCore;
  readPending   : boolean;
  readCurrent   : boolean;
  response      : boolean;
  captureCurrent : boolean;

  -- fabric side
  fabricReset   : boolean;
  resetSeen     : boolean;
  resetLag      : ToFabric;
  ctrlEnable    : boolean;
  wordPending   : boolean;
  oneShot       : Waiting;
  controlRequest : boolean;
  ackSeen       : boolean;
  ackLag        : ToFabric;
  word          : Launch;
  wordEnable    : boolean;
  wordOneShot   : Waiting;
  rbBusy        : boolean;
  rbRequest     : boolean;
  rbLaunch      : Launch;
  responseLag   : ToFabric;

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
  return !coreReset & mode = Idle & !controlWait & enable & heldCount < HELD;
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

procedure clearCore();
begin
  strobe := false;
  mode := Sweep;
  controlWait := true;
  undefine held;
  heldCount := 0;
  undefine walkNext;
  undefine flight;
  flightCount := 0;
  undefine egress;
  egressCount := 0;
  enable := true;
  enableNext := true;
  enableStale := false;
  loadWaiting := Nothing;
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
  if kind != ReadBack then
    unwritten[e] := unwritten[e] + 1;
  end;
  flightCount := flightCount + 1;
end;

-- control word out of date
procedure outdateWord(reason : Launch);
begin
  word := reason;
  undefine wordEnable;
  undefine wordOneShot;
end;

-- ----------------------------------------------------------------------------
-- Crossing halves
-- ----------------------------------------------------------------------------

function coreHalfReset() : boolean;
begin
  return coreReset | fabricSeen | resetHeld | answerSeen;
end;

function fabricHalfReset() : boolean;
begin
  return fabricReset | resetSeen;
end;

function rising(seen : boolean; lag : ToFabric) : boolean;
begin
  return lag > (seen ? 1 : 0);
end;

-- The core clock is the faster one and never stops. A change from the fabric
-- reaches it within one ahb_hclk cycle, so a fabric step that launches
-- another waits for the synchronizers into the core to empty.
function coreKeepsUp() : boolean;
begin
  return answerLag < LAG & fabricLag < LAG & controlLag < LAG & requestLag < LAG;
end;

procedure passToCore(var lag : ToCore);
begin
  assert lag < LAG "synchronizer overrun";
  lag := lag + 1;
end;

-- ahb_hclk can be slower than a pulse from the core, or stopped, so a third
-- change in flight cancels the last one, as a pulse that was never sampled.
procedure passToFabric(var lag : ToFabric);
begin
  if lag = 2 then
    lag := 1;
  else
    lag := lag + 1;
  end;
end;

-- Each signal that clears a half changes before the toggles that it clears,
-- and a receiver sees the two in that order. A toggle change launched behind
-- a reset that is still on its way would be cleared on arrival, so it is
-- dropped at launch.
procedure toCore(var lag : ToCore);
begin
  if !coreHalfReset() & !rising(answerSeen, answerLag) & !rising(fabricSeen, fabricLag) then
    passToCore(lag);
  end;
end;

procedure toFabric(var lag : ToFabric);
begin
  if !fabricHalfReset() & !rising(resetSeen, resetLag) then
    passToFabric(lag);
  end;
end;

-- A synchronizer held in reset samples its source again on release.
procedure coreHalfChanged(was : boolean);
begin
  if !was & coreHalfReset() then
    if controlAck then
      controlAck := false;
      toFabric(ackLag);
    end;
    controlLag := 0;
    requestLag := 0;
    readPending := false;
    undefine readCurrent;
    if response then
      response := false;
      toFabric(responseLag);
    end;
  elsif was & !coreHalfReset() then
    if controlRequest then
      toCore(controlLag);
    end;
    if rbRequest then
      toCore(requestLag);
    end;
  end;
end;

-- The pending word is set in reset, so the whole word without its one-shot
-- requests is sent again on release.
procedure fabricHalfChanged(was : boolean);
begin
  if !was & fabricHalfReset() then
    wordPending := true;
    oneShot := Nothing;
    if controlRequest then
      controlRequest := false;
      toCore(controlLag);
    end;
    ackSeen := false;
    ackLag := 0;
    rbBusy := false;
    captureCurrent := false;
    if rbRequest then
      rbRequest := false;
      toCore(requestLag);
    end;
    responseLag := 0;
  elsif was & !fabricHalfReset() then
    if controlAck then
      toFabric(ackLag);
    end;
    if response then
      toFabric(responseLag);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "both resets low"
begin
  coreReset := true;
  clearCore();

  resetHeld := true;
  answerSeen := true;
  answerLag := 0;
  answerOld := false;
  fabricSeen := true;
  fabricLag := 0;
  controlAck := false;
  controlLag := 0;
  requestLag := 0;
  readPending := false;
  undefine readCurrent;
  response := false;
  captureCurrent := false;

  fabricReset := true;
  resetSeen := true;
  resetLag := 0;
  ctrlEnable := true;
  wordPending := true;
  oneShot := Nothing;
  controlRequest := false;
  ackSeen := false;
  ackLag := 0;
  outdateWord(Taken);
  rbBusy := false;
  rbRequest := false;
  rbLaunch := Taken;
  responseLag := 0;

  settling := false;
end;

-- ----------------------------------------------------------------------------
-- Estimator and timing unit
-- ----------------------------------------------------------------------------

-- The tag of an estimate is free, so the counter value is not kept and only
-- estimates that match it are followed.
ruleset e : Entry do
  rule "estimate accepted"
    ready()
  ==>
  begin
    held[heldCount] := e;
    heldCount := heldCount + 1;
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
  if mode = Idle & !controlWait then
    mode := Drain;
    assert owed < OWED "too many walks owed";
    owed := owed + 1;
  end;
  assert loadWaiting != Stale "counter load from before ahb_hresetn";
  loadWaiting := Nothing;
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

-- The capture follows the issue by a cycle, far less than any reset takes
-- to cross, so the reply is launched in the same step.
rule "issue read-back"
  !coreReset & mode != Sweep & readPending & !inFlight(READ_ENTRY)
==>
begin
  issue(ReadBack, READ_ENTRY);
  captureCurrent := readCurrent;
  readPending := false;
  undefine readCurrent;
  response := !response;
  toFabric(responseLag);
end;

rule "write-back"
  !coreReset & flightCount > 0
==>
begin
  alias op : flight[0] do
    if op.kind != ReadBack then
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
  assert !enableStale "ENABLE from before ahb_hresetn took effect";
  enable := enableNext;
  if enable then
    mode := Walk;
    walkNext := 0;
  else
    mode := Idle;
    owed := owed - 1;
  end;
end;

rule "sweep ends"
  !coreReset & mode = Sweep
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
-- Fabric registers
-- ----------------------------------------------------------------------------

-- A fabric half in reset ignores the send, and CTRL still takes the value.
ruleset b : boolean do
  rule "fabric writes CTRL"
    !fabricReset & !settling
  ==>
  begin
    ctrlEnable := b;
    if !fabricHalfReset() then
      wordPending := true;
    end;
  end;
end;

-- SLOT_LOAD and the OVERRUN clear share the pending and launch registers, so
-- one flag stands for both.
rule "fabric requests a load"
  !fabricHalfReset() & !settling
==>
begin
  wordPending := true;
  oneShot := Fresh;
end;

rule "fabric writes RB_ENTRY"
  !fabricHalfReset() & !rbBusy & coreKeepsUp() & !settling
==>
begin
  rbBusy := true;
  rbRequest := !rbRequest;
  toCore(requestLag);
  rbLaunch := Ready;
  if readPending then
    readCurrent := false;
  end;
  captureCurrent := false;
end;

-- ----------------------------------------------------------------------------
-- Control word crossing
-- ----------------------------------------------------------------------------

rule "fabric launches control word"
  !fabricHalfReset() & wordPending & controlRequest = ackSeen & coreKeepsUp()
==>
begin
  controlRequest := !controlRequest;
  toCore(controlLag);
  word := Ready;
  wordEnable := ctrlEnable;
  wordOneShot := oneShot;
  wordPending := false;
  oneShot := Nothing;
end;

-- The acknowledge follows the synchronized request, so they are one variable.
rule "core takes control word"
  controlLag > 0
==>
begin
  controlLag := controlLag - 1;
  controlAck := !controlAck;
  toFabric(ackLag);

  assert word != Taken "control word taken twice";
  assert word != BeforeCoreReset "control word from before core_rst_n";
  assert word != BeforeFabricReset "control word from before ahb_hresetn";
  assert wordOneShot != Stale "counter load or OVERRUN clear from before core_rst_n";

  enableNext := wordEnable;
  enableStale := false;
  if mode = Sweep | controlWait then
    enable := wordEnable;
  end;
  controlWait := false;
  if wordOneShot != Nothing then
    loadWaiting := Fresh;
  end;
  outdateWord(Taken);
end;

rule "fabric sees control acknowledge"
  ackLag > 0
==>
begin
  ackLag := ackLag - 1;
  ackSeen := !ackSeen;
  assert ackSeen = controlRequest "acknowledge with no control word open";
end;

-- ----------------------------------------------------------------------------
-- Read-back crossing
-- ----------------------------------------------------------------------------

rule "read-back request reaches core"
  requestLag > 0
==>
begin
  requestLag := requestLag - 1;

  assert rbLaunch != Taken "read-back request taken twice";
  assert rbLaunch != BeforeCoreReset "read-back request from before core_rst_n";
  assert rbLaunch != BeforeFabricReset "read-back request from before ahb_hresetn";
  assert !readPending "second read-back request in the core";

  readPending := true;
  readCurrent := true;
  rbLaunch := Taken;
end;

-- RB_DATA loads the capture register when the reply is seen.
rule "read-back reply reaches fabric"
  responseLag > 0
==>
begin
  responseLag := responseLag - 1;
  if rbBusy then
    assert captureCurrent "RB_DATA loaded with another read-back";
    rbBusy := false;
    captureCurrent := false;
  else
    error "read-back reply with no read-back under way";
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

rule "core_rst_n asserted"
  !coreReset & !settling
==>
var was : boolean;
begin
  was := coreHalfReset();
  coreReset := true;
  answerOld := answerLag > 0;
  if !resetHeld then
    resetHeld := true;
    passToFabric(resetLag);
  end;

  if word != Taken then
    outdateWord(BeforeCoreReset);
  end;
  if rbLaunch != Taken then
    rbLaunch := BeforeCoreReset;
  end;
  if oneShot = Fresh then
    oneShot := Stale;
  end;

  clearCore();
  coreHalfChanged(was);
end;

-- core_rst_n lasts longer than the answer takes to cross, so an answer that
-- was on its way when core_rst_n fell has landed when it rises. The reset
-- request stays up until the fabric half has answered, so the core half
-- leaves reset after the fabric half.
rule "core_rst_n released"
  coreReset & !answerOld
==>
var was : boolean;
begin
  was := coreHalfReset();
  coreReset := false;
  if fabricSeen then
    controlWait := false;
  end;
  coreHalfChanged(was);
end;

rule "reset request answered"
  !coreReset & resetHeld & answerSeen
==>
begin
  resetHeld := false;
  passToFabric(resetLag);
end;

rule "fabric sees reset request"
  resetLag > 0 & ackLag = 0 & responseLag = 0 & coreKeepsUp()
==>
var was : boolean;
begin
  was := fabricHalfReset();
  resetLag := resetLag - 1;
  resetSeen := !resetSeen;
  passToCore(answerLag);
  fabricHalfChanged(was);
end;

rule "core sees answer"
  answerLag > 0 & controlLag = 0 & requestLag = 0
==>
var was : boolean;
begin
  was := coreHalfReset();
  answerLag := answerLag - 1;
  answerSeen := !answerSeen;
  answerOld := false;
  coreHalfChanged(was);
end;

-- ----------------------------------------------------------------------------
-- Fabric reset
-- ----------------------------------------------------------------------------

rule "ahb_hresetn asserted"
  !fabricReset & !settling & coreKeepsUp()
==>
var was : boolean;
begin
  was := fabricHalfReset();
  fabricReset := true;
  passToCore(fabricLag);
  ctrlEnable := true;
  fabricHalfChanged(was);
end;

-- The core drops a received word that is not yet active and a counter load,
-- and the wait after core_rst_n ends.
rule "core sees ahb_hresetn"
  fabricLag > 0 & controlLag = 0 & requestLag = 0
==>
var was : boolean;
begin
  was := coreHalfReset();
  fabricLag := fabricLag - 1;
  fabricSeen := !fabricSeen;
  if fabricSeen then
    if word != Taken then
      outdateWord(BeforeFabricReset);
    end;
    if rbLaunch != Taken then
      rbLaunch := BeforeFabricReset;
    end;
    enableStale := enableNext != enable;
    if loadWaiting = Fresh then
      loadWaiting := Stale;
    end;

    if !coreReset then
      enableNext := enable;
      enableStale := false;
      loadWaiting := Nothing;
      controlWait := false;
    end;
  end;
  coreHalfChanged(was);
end;

-- The minimum length of ahb_hresetn covers its synchronizer.
rule "ahb_hresetn released"
  fabricReset & fabricSeen & fabricLag = 0
==>
var was : boolean;
begin
  was := fabricHalfReset();
  fabricReset := false;
  passToCore(fabricLag);
  fabricHalfChanged(was);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A reset brings every state back to quiet, so liveness is judged with
-- resets held off. Every state has a copy with settling set, from which no
-- reset can be asserted and the fabric writes no register, so that only the
-- block itself can bring the copy back to quiet.
rule "resets stop"
  !settling
==>
begin
  settling := true;
end;

invariant "walk only after the drain"
  mode = Walk -> heldCount = 0;

invariant "synchronizers in reset hold nothing"
  (coreHalfReset() -> controlLag = 0 & requestLag = 0)
  & (fabricHalfReset() -> ackLag = 0 & responseLag = 0);

-- Every state reaches its own copy with settling set, so only the copies
-- need the proof.
liveness "block returns to quiet"
  settling ->
    (!coreReset & !fabricReset & !coreHalfReset() & !fabricHalfReset()
     & mode = Idle & !controlWait & heldCount = 0 & flightCount = 0
     & egressCount = 0 & owed = 0 & !rbBusy & !wordPending
     & controlRequest = ackSeen);
