-- ----------------------------------------------------------------------------
-- pipeline.m  Issue pipeline, scoreboard and banks, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and timing
-- ----------------------------------------------------------------------------

-- Both entries share one bank, so every read meets every write. Banks are
-- independent, and a second one adds no collision.
const
  BANKS   : 1;
  ROWS    : 2;
  ENTRIES : BANKS * ROWS;
  READ    : 1;
  WRITE   : 14;
  CREDITS : 2;
  HELD    : 3;
  OWED    : 2;

type
  Entry  : 0..ENTRIES-1;
  Bank   : 0..BANKS-1;
  Row    : 0..ROWS-1;
  Stage  : 1..WRITE;
  Offer  : 0..ENTRIES;
  Mode   : enum { Sweep, Idle, Drain, Walk };
  Kind   : enum { Empty, Sounding, Walking, ReadBack };
  Source : enum { FromIngress, FromWalk, FromReadBack };

  -- write is the op's write enable, set at issue
  Operation : record
    kind  : Kind;
    entry : Entry;
    write : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase       : 0..1;
  mode        : Mode;
  sweepRow    : Row;
  strobe      : boolean;
  ready       : boolean;
  held        : array [0..HELD-1] of Entry;
  heldCount   : 0..HELD;
  walkNext    : Entry;
  pipe        : array [Stage] of Operation;
  fifo        : array [0..CREDITS-1] of Entry;
  fifoCount   : 0..CREDITS;
  readWaiting : boolean;
  readEntry   : Entry;

  -- weight engine and reference
  expected    : Entry;
  owed        : 0..OWED;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------

function bankOf(e : Entry) : Bank;
begin
  return e / ROWS;
end;

function rowOf(e : Entry) : Row;
begin
  return e % ROWS;
end;

-- The op in its write-back cycle is left out, so a held op can issue in
-- that cycle and read the written word one cycle later.
function holdOff(e : Entry) : boolean;
begin
  for k : Stage do
    if k < WRITE & pipe[k].kind != Empty then
      if pipe[k].entry = e then
        return true;
      end;
    end;
  end;
  return false;
end;

function pipeEmpty() : boolean;
begin
  for k : Stage do
    if pipe[k].kind != Empty then
      return false;
    end;
  end;
  return true;
end;

function walkCredit() : boolean;
var used : 0..CREDITS+WRITE;
begin
  used := fifoCount;
  for k : Stage do
    if pipe[k].kind = Walking then
      used := used + 1;
    end;
  end;
  return used < CREDITS;
end;

function eligible(source : Source) : boolean;
begin
  if phase != 0 | mode = Sweep then
    return false;
  end;
  switch source
  case FromIngress:
    return heldCount > 0 & !holdOff(held[0]);
  case FromWalk:
    return mode = Walk & walkCredit();
  case FromReadBack:
    return readWaiting & !holdOff(readEntry);
  end;
  return false;
end;

function anyEligible() : boolean;
begin
  for s : Source do
    if eligible(s) then
      return true;
    end;
  end;
  return false;
end;

function readsBank(b : Bank) : boolean;
begin
  if pipe[READ].kind = Empty then
    return false;
  end;
  return bankOf(pipe[READ].entry) = b;
end;

function writesBank(b : Bank) : boolean;
begin
  if mode = Sweep then
    return true;
  end;
  if pipe[WRITE].kind = Empty then
    return false;
  end;
  return pipe[WRITE].write & bankOf(pipe[WRITE].entry) = b;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- First cycle after core_rst_n rises, with the clearing sweep under way.
startstate "sweep starts"
begin
  phase := 0;
  mode := Sweep;
  sweepRow := 0;
  strobe := false;
  ready := false;
  undefine held;
  heldCount := 0;
  undefine walkNext;
  for k : Stage do
    pipe[k].kind := Empty;
    undefine pipe[k].entry;
    undefine pipe[k].write;
  end;
  undefine fifo;
  fifoCount := 0;
  readWaiting := false;
  undefine readEntry;
  expected := 0;
  owed := 0;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

-- Inputs sampled at the closing edge: an ingress beat (ENTRIES for none), a
-- strobe, egress_tready, a read-back request (ENTRIES for none), and which
-- eligible source the arbiter picks.
ruleset beat : Offer; strobeIn : boolean; egressReady : boolean;
        request : Offer; pick : Source do
  rule "core_clk"
    (beat = ENTRIES | ready)
    & (!egressReady | fifoCount > 0)
    & (request = ENTRIES | !readWaiting)
    & (eligible(pick) | (!anyEligible() & pick = FromIngress))
  ==>
  var
    issued : Operation;
    before : Mode;
  begin
    before := mode;

    -- bank ports
    for b : Bank do
      assert !(readsBank(b) & writesBank(b)) "bank reads and writes in one cycle";
    end;
    if pipe[WRITE].kind = ReadBack then
      assert !pipe[WRITE].write "read-back writes its entry";
    end;

    -- read sees every earlier write
    if pipe[READ].kind != Empty then
      for k : Stage do
        if k > READ & pipe[k].kind != Empty then
          if pipe[k].entry = pipe[READ].entry & pipe[k].write then
            assert false "update lost";
          end;
        end;
      end;
    end;

    -- issue
    issued.kind := Empty;
    undefine issued.entry;
    undefine issued.write;
    if eligible(pick) then
      switch pick
      case FromIngress:
        issued.kind := Sounding;
        issued.entry := held[0];
        issued.write := true;
        for i : 0..HELD-2 do
          if i + 1 < heldCount then
            held[i] := held[i+1];
          end;
        end;
        heldCount := heldCount - 1;
        undefine held[heldCount];
      case FromWalk:
        assert heldCount = 0 "walk op issued before the drain ended";
        issued.kind := Walking;
        issued.entry := walkNext;
        issued.write := true;
      case FromReadBack:
        issued.kind := ReadBack;
        issued.entry := readEntry;
        issued.write := false;
        readWaiting := false;
        undefine readEntry;
      end;
    end;

    -- egress port
    if egressReady then
      assert owed > 0 "egress word with no walk owed";
      assert fifo[0] = expected "egress word out of order";
      if fifo[0] = ENTRIES-1 then
        owed := owed - 1;
        expected := 0;
      else
        expected := expected + 1;
      end;
      for i : 0..CREDITS-2 do
        if i + 1 < fifoCount then
          fifo[i] := fifo[i+1];
        end;
      end;
      fifoCount := fifoCount - 1;
      undefine fifo[fifoCount];
    end;

    -- write-back
    if pipe[WRITE].kind = Walking then
      assert fifoCount < CREDITS "egress overflow";
      fifo[fifoCount] := pipe[WRITE].entry;
      fifoCount := fifoCount + 1;
    end;

    -- pipeline advance
    for k := WRITE to 2 by -1 do
      pipe[k] := pipe[k-1];
    end;
    pipe[1] := issued;

    -- ingress
    if beat != ENTRIES then
      assert heldCount < HELD "skid buffer overflow";
      held[heldCount] := beat;
      heldCount := heldCount + 1;
    end;

    -- read-back request
    if request != ENTRIES then
      readWaiting := true;
      readEntry := request;
    end;

    -- sequencer
    switch before
    case Sweep:
      if sweepRow = ROWS-1 then
        mode := Idle;
      else
        sweepRow := sweepRow + 1;
      end;
    case Walk:
      if issued.kind = Walking then
        if walkNext = ENTRIES-1 then
          mode := Idle;
          undefine walkNext;
        else
          walkNext := walkNext + 1;
        end;
      end;
    case Drain:
      if heldCount = 0 & pipeEmpty() then
        mode := Walk;
        walkNext := 0;
      end;
    end;

    -- strobe sampled one edge ago takes effect
    if strobe & before = Idle then
      mode := Drain;
      assert owed < OWED "too many walks owed";
      owed := owed + 1;
    end;
    strobe := strobeIn;

    if mode != Sweep then
      undefine sweepRow;
    end;
    ready := mode = Idle & heldCount < HELD;
    phase := 1 - phase;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "issue on the fixed phase"
  phase = 0 -> pipe[1].kind = Empty;

liveness "pipeline returns to quiet"
  mode = Idle & heldCount = 0 & pipeEmpty() & fifoCount = 0 & !readWaiting
  & owed = 0;
