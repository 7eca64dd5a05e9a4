-- SCF message-level model: FTL, allocator, channel, bitmap and fold engine

const
  -- Three stripes did not finish in five minutes. With two, the window never
  -- stalls the host, so that stall is left to the testbench.
  STRIPES: 2;
  UNITS: 2;
  LBAS: 2;
  WINDOW: 2;

  -- Both true in the real design. A false value is a weakened variant that
  -- the Makefile runs and expects to fail.
  COUNT_PIPELINE_SETS: true;
  GUARD_COVERS_INVALIDATIONS: true;

type
  Stripe: 0..STRIPES-1;
  Index: 0..UNITS-1;
  Unit: 0..STRIPES*UNITS-1;
  Lba: scalarset(LBAS);
  Count: 0..UNITS;

  StripeState: enum {Free, Open, Filled, Closed, Folding, Guard};
  ProgState: enum {Idle, Programming, Programmed};
  FoldState: enum {NotFolded, Survivor, Reading, Recorded, Done};
  Message: enum {NoMessage, ProgramDescriptor, ReadCommand, MapRecord};
  LocationKind: enum {Unmapped, Slc, Qlc};

  StripeInfo: record
    state: StripeState;
    completions: Count;
    setsInPipeline: Count;
    count: Count;
    pendingDec: Count;
  end;

  UnitInfo: record
    prog: ProgState;
    lba: Lba;
    valid: boolean;
    setPending: boolean;
    fold: FoldState;
    message: Message;
    update: boolean;
    invOwed: boolean;
  end;

  Location: record
    kind: LocationKind;
    unit: Unit;
  end;

var
  stripes: array[Stripe] of StripeInfo;
  units: array[Unit] of UnitInfo;
  tail: Stripe;
  filled: Count;
  closeNext: Stripe;
  foldNext: Stripe;
  oldest: Stripe;
  writing: array[Lba] of boolean;
  map: array[Lba] of Location;

-- Helpers

function StripeOf(u: Unit): Stripe;
begin
  return u / UNITS;
end;

function UnitOf(s: Stripe; i: Index): Unit;
begin
  return s * UNITS + i;
end;

function NextStripe(s: Stripe): Stripe;
begin
  if s = STRIPES-1 then
    return 0;
  else
    return s + 1;
  endif;
end;

function InWindow(s: Stripe): boolean;
begin
  return stripes[s].state = Open | stripes[s].state = Filled;
end;

function WindowStripes(): 0..STRIPES;
var n: 0..STRIPES;
begin
  n := 0;
  for s: Stripe do
    if InWindow(s) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Popcount(s: Stripe): Count;
var n: Count;
begin
  n := 0;
  for i: Index do
    if units[UnitOf(s, i)].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function ExtractionBusy(): boolean;
begin
  for u: Unit do
    if units[u].fold = Survivor then
      return true;
    endif;
  endfor;
  return false;
end;

procedure ClearUnit(u: Unit);
begin
  units[u].prog := Idle;
  units[u].valid := false;
  units[u].setPending := false;
  units[u].fold := NotFolded;
  units[u].message := NoMessage;
  undefine units[u].lba;
  undefine units[u].update;
end;

-- Reset

startstate "reset"
begin
  for s: Stripe do
    stripes[s].state := Free;
    stripes[s].completions := 0;
    stripes[s].setsInPipeline := 0;
    stripes[s].count := 0;
    stripes[s].pendingDec := 0;
  endfor;
  for u: Unit do
    ClearUnit(u);
    units[u].invOwed := false;
  endfor;
  tail := STRIPES-1;
  filled := UNITS;
  closeNext := 0;
  foldNext := 0;
  oldest := 0;
  for l: Lba do
    writing[l] := false;
    map[l].kind := Unmapped;
    undefine map[l].unit;
  endfor;
end;

-- Host write

ruleset l: Lba do
  rule "host descriptor accepted"
    !writing[l]
    & (filled < UNITS
       | (stripes[NextStripe(tail)].state = Free & WindowStripes() < WINDOW))
  ==>
  var u: Unit;
  begin
    if filled = UNITS then
      tail := NextStripe(tail);
      filled := 0;
      stripes[tail].state := Open;
      stripes[tail].completions := 0;
      stripes[tail].setsInPipeline := 0;
      stripes[tail].count := 0;
      for i: Index do
        ClearUnit(UnitOf(tail, i));
      endfor;
    endif;

    u := UnitOf(tail, filled);
    assert units[u].prog = Idle "unit assigned twice";
    units[u].prog := Programming;
    units[u].lba := l;
    units[u].message := ProgramDescriptor;
    writing[l] := true;

    filled := filled + 1;
    if filled = UNITS then
      stripes[tail].state := Filled;
    endif;
  end;
end;

-- Program completion

ruleset u: Unit do
  rule "program completion"
    units[u].message = ProgramDescriptor
  ==>
  var l: Lba;
  var s: Stripe;
  begin
    s := StripeOf(u);
    assert units[u].prog = Programming "completion of a unit not programming";
    assert InWindow(s) "completion outside the window";
    units[u].message := NoMessage;
    units[u].prog := Programmed;
    units[u].setPending := true;
    stripes[s].completions := stripes[s].completions + 1;
    stripes[s].setsInPipeline := stripes[s].setsInPipeline + 1;

    -- The FTL maps the LBA to the new unit and owes an invalidation of the old one
    l := units[u].lba;
    if map[l].kind = Slc then
      units[map[l].unit].invOwed := true;
    endif;
    map[l].kind := Slc;
    map[l].unit := u;
    writing[l] := false;
  end;
end;

-- Bank applies a set

ruleset u: Unit do
  rule "set applied"
    units[u].setPending
  ==>
  var s: Stripe;
  begin
    s := StripeOf(u);
    assert !units[u].valid "set of a valid unit";
    units[u].valid := true;
    units[u].setPending := false;
    stripes[s].setsInPipeline := stripes[s].setsInPipeline - 1;
    if InWindow(s) then
      stripes[s].count := stripes[s].count + 1;
    endif;
  end;
end;

-- FTL invalidation

ruleset u: Unit do
  rule "invalidation accepted"
    units[u].invOwed & !units[u].setPending
  ==>
  var s: Stripe;
  begin
    s := StripeOf(u);
    units[u].invOwed := false;
    assert stripes[s].state != Free "invalidation of a free stripe";
    assert units[u].prog = Programmed "invalidation of a unit not programmed";
    assert units[u].valid "invalidation of an invalid unit";
    units[u].valid := false;
    if InWindow(s) then
      stripes[s].count := stripes[s].count - 1;
    else
      stripes[s].pendingDec := stripes[s].pendingDec + 1;
    endif;
  end;
end;

-- Decrement report reaches the count

ruleset s: Stripe do
  rule "decrement counted"
    stripes[s].pendingDec > 0
  ==>
  begin
    -- A report that arrives after its stripe was freed is dropped. A reopened
    -- stripe counts in the window, and its count is written again at close.
    if stripes[s].state = Closed | stripes[s].state = Folding | stripes[s].state = Guard then
      assert stripes[s].count > 0 "decrement below zero";
      stripes[s].count := stripes[s].count - 1;
    endif;
    stripes[s].pendingDec := stripes[s].pendingDec - 1;
  end;
end;

-- Hand-over to the age list

rule "stripe closed"
  stripes[closeNext].state = Filled
  & stripes[closeNext].completions = UNITS
  & (stripes[closeNext].setsInPipeline = 0 | !COUNT_PIPELINE_SETS)
  & stripes[closeNext].pendingDec = 0
==>
begin
  assert stripes[closeNext].count = Popcount(closeNext) "count differs from the row at hand-over";
  stripes[closeNext].state := Closed;
  closeNext := NextStripe(closeNext);
end;

-- Scan of the next stripe to fold

rule "scan or pass"
  stripes[foldNext].state = Closed & !ExtractionBusy()
==>
var s: Stripe;
begin
  s := foldNext;
  if stripes[s].count = 0 then
    assert Popcount(s) = 0 "stripe passed without a scan holds valid units";
    stripes[s].state := Guard;
  else
    assert stripes[s].count = Popcount(s) + stripes[s].pendingDec "count differs from the row at scan";
    for i: Index do
      if units[UnitOf(s, i)].valid then
        units[UnitOf(s, i)].fold := Survivor;
      endif;
    endfor;
    stripes[s].state := Folding;
  endif;
  foldNext := NextStripe(s);
end;

-- Extraction in index order, then a read-back command

ruleset u: Unit do
  rule "survivor issued"
    units[u].fold = Survivor
    & forall v: Unit do v < u -> units[v].fold != Survivor endforall
  ==>
  begin
    units[u].fold := Reading;
    units[u].message := ReadCommand;
  end;
end;

-- Read completion and recheck

ruleset u: Unit do
  rule "read completion"
    units[u].message = ReadCommand
  ==>
  begin
    assert units[u].fold = Reading "read completion without a command";
    units[u].fold := Recorded;
    units[u].message := MapRecord;
    units[u].update := units[u].valid;
  end;
end;

-- Map record applied by the FTL with compare-and-swap

ruleset u: Unit do
  rule "map record"
    units[u].message = MapRecord
  ==>
  var l: Lba;
  begin
    assert units[u].fold = Recorded "record without a read completion";
    l := units[u].lba;
    if map[l].kind = Slc & map[l].unit = u then
      assert units[u].update "drop of current data";
      map[l].kind := Qlc;
      undefine map[l].unit;
    endif;
    units[u].fold := Done;
    units[u].message := NoMessage;
    undefine units[u].update;
  end;
end;

-- Last record of a stripe left

ruleset s: Stripe do
  rule "fold finished"
    stripes[s].state = Folding
    & forall i: Index do
        units[UnitOf(s, i)].fold = NotFolded | units[UnitOf(s, i)].fold = Done
      endforall
  ==>
  begin
    stripes[s].state := Guard;
  end;
end;

-- Guard expiry, in ring order

rule "stripe freed"
  stripes[oldest].state = Guard
  & (!GUARD_COVERS_INVALIDATIONS
     | forall i: Index do !units[UnitOf(oldest, i)].invOwed endforall)
==>
begin
  stripes[oldest].state := Free;
  stripes[oldest].count := 0;
  oldest := NextStripe(oldest);
end;

-- Properties

invariant "a unit is mapped to at most one LBA"
  forall a: Lba do forall b: Lba do
    (a != b & map[a].kind = Slc & map[b].kind = Slc) -> map[a].unit != map[b].unit
  endforall endforall;

invariant "a mapped unit holds its data and stays valid"
  forall l: Lba do
    map[l].kind = Slc ->
      (stripes[StripeOf(map[l].unit)].state != Free
       & units[map[l].unit].prog = Programmed
       & units[map[l].unit].lba = l
       & (units[map[l].unit].valid | units[map[l].unit].setPending))
  endforall;

invariant "a valid unit is mapped or its invalidation is owed"
  forall u: Unit do
    (units[u].valid & stripes[StripeOf(u)].state != Free & units[u].fold = NotFolded) ->
      (units[u].invOwed | (map[units[u].lba].kind = Slc & map[units[u].lba].unit = u))
  endforall;

liveness "every stripe can drain"
  forall s: Stripe do stripes[s].state = Free endforall;
