-- SCF bitmap bank pipeline, cycle by cycle

const
  ROWS: 2;
  BITS: 2;
  SLOTS: 2;
  QUEUE: 2;
  REPORTS: 1;

  -- All true in the real design. A false value is a weakened variant that
  -- the Makefile runs and expects to fail.
  FORWARD_QUEUED: true;
  HOLD_ON_FULL_REPORTS: true;
  SQUASH_AT_OPEN: true;
  MERGE_AT_READ: true;
  FOLD_WAITS_FOR_BIT: true;
  KILL_QUEUED: true;
  -- The scan masks its read with the queue as it stands in the bank's read cycle,
  -- registered there: false takes the queue of the issue cycle, or of the merge cycle
  SCAN_MASK_AT_READ: true;
  SCAN_MASK_REGISTERED: true;

  -- The drain property is proved in a second pass over every state on one thread, which
  -- at three bits a row would take hours, so the wide configuration sets this false and
  -- leaves the property to the two-bit run
  CHECK_DRAIN: true;

type
  Row: 0..ROWS-1;
  -- Bits of a row are interchangeable, so the checker keeps one state of each set of
  -- states that differ only by a permutation of the bits
  Bit: scalarset(BITS);
  Slot: 0..SLOTS-1;
  QueueCount: 0..QUEUE;
  ReportCount: 0..REPORTS;
  Count: 0..BITS;
  Word: array[Bit] of boolean;

  RowState: enum {Free, Window, Retiring, Closed, Folding, Guard};
  UnitState: enum {Unset, Live, Dead};
  FoldState: enum {NotSurvivor, Waiting, Checked};
  PortUse: enum {Idle, RecheckRead, ScanRead, RetireWrite, PendingWrite, InvalidationRead};

  Request: record
    row: Row;
    bit: Bit;
  end;

  -- Set, invalidation or recheck offered to the bank in a cycle, row and bit undefined
  -- when none is offered
  Offer: record
    present: boolean;
    row: Row;
    bit: Bit;
  end;

  Read: record
    busy: boolean;
    row: Row;
    bit: Bit;
    data: Word;
    -- A recheck's kill compare and the unit's arrival order, both taken at its issue, as
    -- the RTL registers the kill in the read cycle
    kill: boolean;
    live: boolean;
  end;

var
  -- bank
  sram: array[Row] of Word;
  slots: array[Slot] of record
    used: boolean;
    retiring: boolean;
    row: Row;
    word: Word;
  end;
  queue: array[0..QUEUE-1] of Request;
  queueCount: QueueCount;
  invRead: Read;
  recheck: Read;
  -- Recheck bit flop at the bank, taken by the record in the next cycle. Its value is
  -- checked when it is loaded, so only its row is kept. The other fields serve the late
  -- merge variant: the raw word and the arrival order at the read.
  rckBit: record
    busy: boolean;
    row: Row;
    bit: Bit;
    live: boolean;
    data: Word;
  end;
  scanRead: Read;
  scanWanted: boolean;
  -- Scan read register: queue mask and pending-word select of the read cycle, and the
  -- row's arrival order then
  scanMask: Word;
  scanForward: boolean;
  scanLive: Word;
  pending: record
    busy: boolean;
    row: Row;
    word: Word;
  end;
  reports: array[0..REPORTS-1] of Row;
  reportCount: ReportCount;

  -- alloc, age and fold side
  rows: array[Row] of RowState;
  count: array[Row] of Count;
  openNext: Row;
  closeNext: Row;
  scanNext: Row;
  freeNext: Row;
  units: array[Row] of array[Bit] of UnitState;
  fold: array[Row] of array[Bit] of FoldState;

-- Helpers

function NextRow(r: Row): Row;
begin
  if r = ROWS-1 then
    return 0;
  else
    return r + 1;
  endif;
end;

function NoOffer(): Offer;
var offer: Offer;
begin
  offer.present := false;
  undefine offer.row;
  undefine offer.bit;
  return offer;
end;

function UnitOffer(r: Row; b: Bit): Offer;
var offer: Offer;
begin
  offer.present := true;
  offer.row := r;
  offer.bit := b;
  return offer;
end;

function SlotHolds(r: Row): boolean;
begin
  for s: Slot do
    if slots[s].used & slots[s].row = r then
      return true;
    endif;
  endfor;
  return false;
end;

function FreeSlot(): boolean;
begin
  for s: Slot do
    if !slots[s].used then
      return true;
    endif;
  endfor;
  return false;
end;

function RetireSlot(): boolean;
begin
  for s: Slot do
    if slots[s].retiring then
      return true;
    endif;
  endfor;
  return false;
end;

function ReportsFor(r: Row): ReportCount;
var n: ReportCount;
begin
  n := 0;
  for i: 0..REPORTS-1 do
    if i < reportCount then
      if reports[i] = r then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Decrements still owed for a row: queued, in the read or in the report queue
function OwedFor(r: Row): 0..QUEUE+1+REPORTS;
var n: 0..QUEUE+1+REPORTS;
begin
  n := ReportsFor(r);
  for i: 0..QUEUE-1 do
    if i < queueCount then
      if queue[i].row = r then
        n := n + 1;
      endif;
    endif;
  endfor;
  if invRead.busy & invRead.row = r then
    n := n + 1;
  endif;
  return n;
end;

function Queued(r: Row; c: Bit): boolean;
begin
  return exists i: 0..QUEUE-1 do
    i < queueCount & queue[i].row = r & queue[i].bit = c
  endexists;
end;

function QueuedBits(r: Row): Word;
var w: Word;
begin
  for c: Bit do
    w[c] := Queued(r, c);
  endfor;
  return w;
end;

function Popcount(w: Word): Count;
var n: Count;
begin
  n := 0;
  for b: Bit do
    if w[b] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Read data of an SRAM row: the pending word replaces the SRAM word, and the
-- invalidation in flight and every queued one of the row clear their bits.
function Forward(r: Row; data: Word): Word;
var w: Word;
begin
  w := data;
  if pending.busy & pending.row = r then
    w := pending.word;
  endif;
  if invRead.busy & invRead.row = r then
    w[invRead.bit] := false;
  endif;
  if FORWARD_QUEUED then
    for i: 0..QUEUE-1 do
      if i < queueCount then
        if queue[i].row = r then
          w[queue[i].bit] := false;
        endif;
      endif;
    endfor;
  endif;
  return w;
end;

procedure Dequeue();
begin
  for i: 0..QUEUE-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QUEUE-1];
  queueCount := queueCount - 1;
end;

procedure PushReport(r: Row);
begin
  if reportCount < REPORTS then
    reports[reportCount] := r;
    reportCount := reportCount + 1;
  endif;
end;

-- Drop everything the bank holds for a row of the previous use of a stripe
procedure Squash(r: Row);
var i: 0..QUEUE;
var j: 0..REPORTS;
begin
  i := 0;
  while i < queueCount do
    if queue[i].row = r then
      for k: 0..QUEUE-2 do
        if k >= i then
          queue[k] := queue[k+1];
        endif;
      endfor;
      undefine queue[QUEUE-1];
      queueCount := queueCount - 1;
    else
      i := i + 1;
    endif;
  endwhile;

  if pending.busy & pending.row = r then
    pending.busy := false;
    undefine pending.row;
    undefine pending.word;
  endif;

  if invRead.busy & invRead.row = r then
    invRead.busy := false;
    undefine invRead.row;
    undefine invRead.bit;
    undefine invRead.data;
  endif;

  j := 0;
  while j < reportCount do
    if reports[j] = r then
      for k: 0..REPORTS-1 do
        if k >= j & k+1 < REPORTS then
          reports[k] := reports[k+1];
        endif;
      endfor;
      undefine reports[REPORTS-1];
      reportCount := reportCount - 1;
    else
      j := j + 1;
    endif;
  endwhile;
end;

-- Inputs allowed in this cycle

function ScanAllowed(): boolean;
begin
  return rows[scanNext] = Closed & !scanWanted & !scanRead.busy;
end;

function OpenAllowed(): boolean;
begin
  return rows[openNext] = Free & FreeSlot();
end;

function SetAllowed(r: Row; b: Bit): boolean;
begin
  return rows[r] = Window & units[r][b] = Unset;
end;

function InvalidationAllowed(r: Row; b: Bit): boolean;
begin
  return queueCount < QUEUE & rows[r] != Free & units[r][b] = Live;
end;

function RecheckAllowed(r: Row; b: Bit): boolean;
begin
  return rows[r] = Folding & fold[r][b] = Waiting;
end;

-- Reset

startstate "reset"
begin
  -- the SRAM holds stale ones from an earlier use of every stripe
  for r: Row do
    for b: Bit do
      sram[r][b] := true;
      units[r][b] := Unset;
      fold[r][b] := NotSurvivor;
    endfor;
    rows[r] := Free;
    count[r] := 0;
  endfor;
  for s: Slot do
    slots[s].used := false;
    slots[s].retiring := false;
    undefine slots[s].row;
    undefine slots[s].word;
  endfor;
  undefine queue;
  queueCount := 0;
  invRead.busy := false;
  undefine invRead.row;
  undefine invRead.bit;
  undefine invRead.data;
  recheck := invRead;
  scanRead := invRead;
  rckBit.busy := false;
  undefine rckBit.row;
  undefine rckBit.bit;
  undefine rckBit.live;
  undefine rckBit.data;
  scanWanted := false;
  undefine scanMask;
  undefine scanForward;
  undefine scanLive;
  pending.busy := false;
  undefine pending.row;
  undefine pending.word;
  undefine reports;
  reportCount := 0;
  openNext := 0;
  closeNext := 0;
  scanNext := 0;
  freeNext := 0;
end;

-- One clock cycle

procedure Cycle(setUnit: Offer; invUnit: Offer; recheckUnit: Offer;
                grant: boolean; openRow: boolean; startScan: boolean; freeRow: boolean);
var word: Word;
var head: Request;
var port: PortUse;
var headNeedsRead: boolean;
var headInSlot: boolean;
var room: boolean;
var r: Row;
var b: Bit;
begin
  -- Record takes the bank's recheck bit
  if rckBit.busy then
    assert rows[rckBit.row] = Folding "recheck bit taken after its stripe left fold";
    if !MERGE_AT_READ then
      word := Forward(rckBit.row, rckBit.data);
      assert word[rckBit.bit] = rckBit.live "recheck result differs from arrival order";
    endif;
    rckBit.busy := false;
    undefine rckBit.row;
    undefine rckBit.bit;
    undefine rckBit.live;
    undefine rckBit.data;
  endif;

  -- Recheck merge and bit select into the bank flop
  if recheck.busy then
    rckBit.busy := true;
    rckBit.row := recheck.row;
    if MERGE_AT_READ then
      -- The pending word of the row replaces the SRAM word, and the kill taken at issue
      -- clears the bit of an invalidation queued ahead of the recheck. No invalidation of
      -- the row can be in flight here, since the recheck held the port in its read cycle.
      word := recheck.data;
      if pending.busy & pending.row = recheck.row then
        word := pending.word;
      endif;
      assert !(invRead.busy & invRead.row = recheck.row) "invalidation read in flight at the recheck merge";
      assert (word[recheck.bit] & !recheck.kill) = recheck.live "recheck result differs from arrival order at issue";
    else
      rckBit.bit := recheck.bit;
      rckBit.live := units[recheck.row][recheck.bit] = Live;
      rckBit.data := recheck.data;
    endif;
    recheck.busy := false;
    undefine recheck.row;
    undefine recheck.bit;
    undefine recheck.data;
    undefine recheck.kill;
    undefine recheck.live;
  endif;

  -- Scan capture merge: the pending word picked in the read cycle, then the queue mask
  -- registered there. An invalidation that reaches the queue in the read cycle is later
  -- than the scan and leaves its bit set.
  if scanRead.busy then
    r := scanRead.row;
    word := scanRead.data;
    if scanForward then
      assert pending.busy & pending.row = r "pending word left before the scan merge";
      word := pending.word;
    endif;
    if !SCAN_MASK_REGISTERED then
      scanMask := QueuedBits(r);
    endif;
    for c: Bit do
      if FORWARD_QUEUED & scanMask[c] then
        word[c] := false;
      endif;
    endfor;
    for c: Bit do
      assert word[c] = scanLive[c] "scan capture differs from arrival order at its read";
      if word[c] then
        fold[r][c] := Waiting;
      endif;
    endfor;
    assert count[r] = Popcount(Forward(r, scanRead.data)) + OwedFor(r) "count differs from the row at scan";
    rows[r] := Folding;
    scanRead.busy := false;
    undefine scanRead.row;
    undefine scanRead.bit;
    undefine scanRead.data;
    undefine scanMask;
    undefine scanForward;
    undefine scanLive;
  endif;

  -- Invalidation read returns into the pending word
  if invRead.busy then
    r := invRead.row;
    b := invRead.bit;
    word := invRead.data;
    if word[b] then
      assert reportCount < REPORTS | !HOLD_ON_FULL_REPORTS "report queue overflow";
      PushReport(r);
    endif;
    word[b] := false;
    pending.busy := true;
    pending.row := r;
    pending.word := word;
    invRead.busy := false;
    undefine invRead.row;
    undefine invRead.bit;
    undefine invRead.data;
  endif;

  -- Queue head
  headNeedsRead := false;
  headInSlot := false;
  room := reportCount < REPORTS | !HOLD_ON_FULL_REPORTS;
  if queueCount > 0 then
    head := queue[0];
    headInSlot := SlotHolds(head.row);
    headNeedsRead := !headInSlot & !invRead.busy & !pending.busy & room;
  endif;

  -- Port priority: recheck, scan, retire, pending word, invalidation read
  if recheckUnit.present then
    port := RecheckRead;
  elsif scanWanted then
    port := ScanRead;
  elsif RetireSlot() then
    port := RetireWrite;
  elsif pending.busy then
    port := PendingWrite;
  elsif headNeedsRead then
    port := InvalidationRead;
  else
    port := Idle;
  endif;

  -- Invalidations that need no port: flop row word or pending word hit
  if queueCount > 0 then
    if headInSlot then
      for s: Slot do
        if slots[s].used & slots[s].row = head.row then
          if slots[s].word[head.bit] then
            count[head.row] := count[head.row] - 1;
          endif;
          slots[s].word[head.bit] := false;
        endif;
      endfor;
      Dequeue();
    elsif pending.busy & pending.row = head.row & port != PendingWrite & room then
      if pending.word[head.bit] then
        PushReport(head.row);
      endif;
      pending.word[head.bit] := false;
      Dequeue();
    endif;
  endif;

  -- Set from a program completion
  if setUnit.present then
    r := setUnit.row;
    b := setUnit.bit;
    for s: Slot do
      if slots[s].used & slots[s].row = r then
        assert !slots[s].word[b] "set finds the bit already set";
        slots[s].word[b] := true;
        count[r] := count[r] + 1;
      endif;
    endfor;
    units[r][b] := Live;
  endif;

  -- Port operation
  switch port
  case RecheckRead:
    recheck.busy := true;
    recheck.row := recheckUnit.row;
    recheck.bit := recheckUnit.bit;
    recheck.data := sram[recheckUnit.row];
    recheck.kill := KILL_QUEUED & Queued(recheckUnit.row, recheckUnit.bit);
    recheck.live := units[recheckUnit.row][recheckUnit.bit] = Live;
    fold[recheckUnit.row][recheckUnit.bit] := Checked;
  case ScanRead:
    scanRead.busy := true;
    scanRead.row := scanNext;
    scanRead.data := sram[scanNext];
    scanForward := pending.busy & pending.row = scanNext;
    if SCAN_MASK_AT_READ then
      scanMask := QueuedBits(scanNext);
    endif;
    for c: Bit do
      scanLive[c] := units[scanNext][c] = Live;
    endfor;
    scanWanted := false;
    scanNext := NextRow(scanNext);
  case RetireWrite:
    for s: Slot do
      if slots[s].retiring then
        r := slots[s].row;
        sram[r] := slots[s].word;
        for c: Bit do
          assert slots[s].word[c] = (units[r][c] = Live | Queued(r, c)) "row word differs at retire";
        endfor;
        assert count[r] = Popcount(slots[s].word) "count differs from the row at hand-over";
        rows[r] := Closed;
        slots[s].used := false;
        slots[s].retiring := false;
        undefine slots[s].row;
        undefine slots[s].word;
      endif;
    endfor;
  case PendingWrite:
    sram[pending.row] := pending.word;
    pending.busy := false;
    undefine pending.row;
    undefine pending.word;
  case InvalidationRead:
    invRead.busy := true;
    invRead.row := head.row;
    invRead.bit := head.bit;
    invRead.data := sram[head.row];
    Dequeue();
  case Idle:
  endswitch;

  -- Decrement report served by the round-robin
  if grant then
    r := reports[0];
    assert rows[r] != Window & rows[r] != Retiring "decrement for a stripe in the window";
    if rows[r] != Free then
      assert count[r] > 0 "decrement below zero";
      count[r] := count[r] - 1;
    endif;
    for i: 0..REPORTS-1 do
      if i+1 < REPORTS then
        reports[i] := reports[i+1];
      endif;
    endfor;
    undefine reports[REPORTS-1];
    reportCount := reportCount - 1;
  endif;

  -- Invalidation accepted into the queue
  if invUnit.present then
    queue[queueCount].row := invUnit.row;
    queue[queueCount].bit := invUnit.bit;
    queueCount := queueCount + 1;
    units[invUnit.row][invUnit.bit] := Dead;
  endif;

  -- Alloc: retire a full row, open the next stripe
  if rows[closeNext] = Window
     & forall c: Bit do units[closeNext][c] != Unset endforall then
    for s: Slot do
      if slots[s].used & slots[s].row = closeNext then
        slots[s].retiring := true;
      endif;
    endfor;
    rows[closeNext] := Retiring;
    closeNext := NextRow(closeNext);
  endif;

  if openRow then
    r := openNext;
    if SQUASH_AT_OPEN then
      Squash(r);
    endif;
    for s: Slot do
      if !slots[s].used & !SlotHolds(r) then
        slots[s].used := true;
        slots[s].row := r;
        for c: Bit do
          slots[s].word[c] := false;
        endfor;
      endif;
    endfor;
    for c: Bit do
      units[r][c] := Unset;
      fold[r][c] := NotSurvivor;
    endfor;
    rows[r] := Window;
    count[r] := 0;
    openNext := NextRow(r);
  endif;

  -- Age: scan, guard and free
  if startScan then
    scanWanted := true;
    if !SCAN_MASK_AT_READ then
      scanMask := QueuedBits(scanNext);
    endif;
  endif;

  -- A stripe leaves fold once every record is formed, so a recheck still in the
  -- bank holds it
  for x: Row do
    if rows[x] = Folding & forall c: Bit do fold[x][c] != Waiting endforall
       & !(FOLD_WAITS_FOR_BIT & recheck.busy & recheck.row = x)
       & !(FOLD_WAITS_FOR_BIT & rckBit.busy & rckBit.row = x) then
      rows[x] := Guard;
    endif;
  endfor;

  if freeRow then
    rows[freeNext] := Free;
    freeNext := NextRow(freeNext);
  endif;
end;

-- Every combination of offers, each present one over every unit. A separate rule for each
-- combination keeps the absent offers from repeating a rule once per unit. The guard is
-- tried for every parameter set in every state, so its cheap terms come first, and they are
-- written out in each rule because a shared function that takes the four flags doubled the
-- run time.
ruleset grant: boolean; openRow: boolean; startScan: boolean; freeRow: boolean do

  rule "cycle"
    (!grant | reportCount > 0) & (!freeRow | rows[freeNext] = Guard)
      & (!startScan | ScanAllowed()) & (!openRow | OpenAllowed())
  ==> begin
    Cycle(NoOffer(), NoOffer(), NoOffer(), grant, openRow, startScan, freeRow);
  end;

  ruleset setRow: Row; setBit: Bit do
    rule "cycle with a set"
      (!grant | reportCount > 0) & (!freeRow | rows[freeNext] = Guard)
      & (!startScan | ScanAllowed()) & (!openRow | OpenAllowed())
      & SetAllowed(setRow, setBit)
    ==> begin
      Cycle(UnitOffer(setRow, setBit), NoOffer(), NoOffer(), grant, openRow, startScan, freeRow);
    end;
  end;

  ruleset invRow: Row; invBit: Bit do
    rule "cycle with an invalidation"
      (!grant | reportCount > 0) & (!freeRow | rows[freeNext] = Guard)
      & (!startScan | ScanAllowed()) & (!openRow | OpenAllowed())
      & InvalidationAllowed(invRow, invBit)
    ==> begin
      Cycle(NoOffer(), UnitOffer(invRow, invBit), NoOffer(), grant, openRow, startScan, freeRow);
    end;
  end;

  ruleset recheckRow: Row; recheckBit: Bit do
    rule "cycle with a recheck"
      (!grant | reportCount > 0) & (!freeRow | rows[freeNext] = Guard)
      & (!startScan | ScanAllowed()) & (!openRow | OpenAllowed())
      & RecheckAllowed(recheckRow, recheckBit)
    ==> begin
      Cycle(NoOffer(), NoOffer(), UnitOffer(recheckRow, recheckBit), grant, openRow, startScan, freeRow);
    end;
  end;

  ruleset setRow: Row; setBit: Bit; invRow: Row; invBit: Bit do
    rule "cycle with a set and an invalidation"
      (!grant | reportCount > 0) & (!freeRow | rows[freeNext] = Guard)
      & (!startScan | ScanAllowed()) & (!openRow | OpenAllowed())
      & SetAllowed(setRow, setBit)
      & InvalidationAllowed(invRow, invBit)
    ==> begin
      Cycle(UnitOffer(setRow, setBit), UnitOffer(invRow, invBit), NoOffer(),
            grant, openRow, startScan, freeRow);
    end;
  end;

  ruleset setRow: Row; setBit: Bit; recheckRow: Row; recheckBit: Bit do
    rule "cycle with a set and a recheck"
      (!grant | reportCount > 0) & (!freeRow | rows[freeNext] = Guard)
      & (!startScan | ScanAllowed()) & (!openRow | OpenAllowed())
      & RecheckAllowed(recheckRow, recheckBit)
      & SetAllowed(setRow, setBit)
    ==> begin
      Cycle(UnitOffer(setRow, setBit), NoOffer(), UnitOffer(recheckRow, recheckBit),
            grant, openRow, startScan, freeRow);
    end;
  end;

  ruleset invRow: Row; invBit: Bit; recheckRow: Row; recheckBit: Bit do
    rule "cycle with an invalidation and a recheck"
      (!grant | reportCount > 0) & (!freeRow | rows[freeNext] = Guard)
      & (!startScan | ScanAllowed()) & (!openRow | OpenAllowed())
      & RecheckAllowed(recheckRow, recheckBit)
      & InvalidationAllowed(invRow, invBit)
    ==> begin
      Cycle(NoOffer(), UnitOffer(invRow, invBit), UnitOffer(recheckRow, recheckBit),
            grant, openRow, startScan, freeRow);
    end;
  end;

  ruleset setRow: Row; setBit: Bit; invRow: Row; invBit: Bit; recheckRow: Row; recheckBit: Bit do
    rule "cycle with a set, an invalidation and a recheck"
      (!grant | reportCount > 0) & (!freeRow | rows[freeNext] = Guard)
      & (!startScan | ScanAllowed()) & (!openRow | OpenAllowed())
      & RecheckAllowed(recheckRow, recheckBit)
      & SetAllowed(setRow, setBit)
      & InvalidationAllowed(invRow, invBit)
    ==> begin
      Cycle(UnitOffer(setRow, setBit), UnitOffer(invRow, invBit), UnitOffer(recheckRow, recheckBit),
            grant, openRow, startScan, freeRow);
    end;
  end;

end;

-- Properties

invariant "no invalidated unit is set in a row word"
  forall s: Slot do
    slots[s].used -> forall c: Bit do
      slots[s].word[c] -> (units[slots[s].row][c] = Live | Queued(slots[s].row, c))
    endforall
  endforall;

liveness "the bank can drain"
  !CHECK_DRAIN
  | (queueCount = 0 & !pending.busy & !invRead.busy & reportCount = 0
     & forall x: Row do rows[x] = Free endforall);
