=================
SCF specification
=================

SCF is the SLC cache write stager and fold scheduler of a DRAM-less QLC SSD
controller. Host writes land first in a 1 GiB static SLC cache of 256 stripes,
each of 1,024 units of 4 KiB. The block gives every host write descriptor a
unit, sends it to one of four flash channels for programming, tracks which
units are still valid, and refolds the survivors of the oldest stripe into
128 KiB QLC program units of 32 units. It moves descriptors and addresses,
never data.

The block is one flat ASAP7 level (top module ``scf``) with 18 SRAM macros,
about 63,000 cells at synthesis, a 1 GHz core clock ``clk`` and a 200 MHz
register ring clock ``ring_clk``. Release 2.0 is the 1 GHz grade, and its
layout is also signed off at the 900 MHz of the 1.x releases. The gather width W is 4. The ports, fields
and ordering rules are specified in *SCF interface*, the ring registers in
*SCF register map*, and what the chip team needs in *SCF integration notes*.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Unit
     - Module and instance
     - Memory
     - Job
   * - Allocator
     - ``scf_alloc``, ``u_alloc``
     - none
     - Takes host descriptors, assigns units in ring order, pushes each
       descriptor to its channel's program queue, and keeps the programming
       window and its counters.
   * - Program queue (4)
     - ``scf_progq``, ``g_progq[N].u_progq``
     - ``fakeram7_128x64`` (1RW)
     - Per-channel FIFO of descriptors with a prefetch buffer. Drives
       ``chN_prog_*`` under credits and regenerates the unit address on the
       read side.
   * - Validity bitmap
     - ``scf_vbm``, ``u_vbm``, banks ``g_bank[0..7].u_bank``
     - ``fakeram_256x128`` (1RW) per bank
     - One bit per unit. Serves sets, invalidations, scans and rechecks, and
       reports every bit that changed.
   * - Age list
     - ``scf_age``, ``u_age``
     - ``fakeregfile_128x64`` (1R1W)
     - Valid count per stripe, the stripe pool, fold policy, scan issue,
       record counts of stripes in fold, and guard timers.
   * - Gather extractor
     - ``scf_gather``, ``u_gather``
     - none
     - Extracts the valid units of a captured row, W a cycle, and numbers
       them into program units.
   * - Fold engine
     - ``scf_fold``, ``u_fold``, slices ``g_chan[0..3].u_chan``
     - ``fakeregfile_64x64`` (1R1W) per channel
     - Issues read-back commands, holds in-flight units, rechecks each
       returned unit and forms map records.
   * - Map queue
     - ``scf_mapq``, ``u_mapq``
     - ``fakeregfile_128x64`` (1R1W)
     - FIFO of map records with an empty bypass, drives ``map_*``.
   * - Ring node
     - ``scf_ring``, ``u_ring``
     - none
     - Flit node in ``ring_clk`` and the four-phase bridge to the core.
   * - Registers
     - ``scf_regs``, ``u_regs``
     - none
     - Configuration, status, event counters and BIST control.
   * - BIST
     - ``scf_bist``, ``u_bist``, and ``scf_bist_collar`` in every wrapper
     - none
     - One March C- sequencer broadcasting to 18 collars.

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
(``scf_sram_256x128``, ``scf_sram_128x64``, ``scf_sram_rf128x64``,
``scf_sram_rf64x64``, ``scf_clock_gate``, ``scf_sync``, ``scf_reset_sync``).
Every SRAM wrapper instance is called ``u_sram`` and its macro ``u_macro``,
so bank 3's macro is ``u_vbm.g_bank[3].u_bank.u_sram.u_macro``. The two reset
synchronizers are ``u_rst_sync`` (``clk``) and ``u_ring_rst_sync``
(``ring_clk``).

Each SRAM wrapper also holds a clock gate for every clock pin of its macro:
``u_clock_gate`` in the single-port wrappers, and ``u_read_gate`` and
``u_write_gate`` in the register-file wrappers. A gate is enabled by the
collar's output for its port (``ce``, or ``ren`` and ``wen``), so every
functional and every BIST access opens it, and ``scan_en`` on its test enable
passes every edge in shift. The kit's SRAM views charge clock power at every
edge, enabled or not, and a macro that is not accessed in a cycle needs no
edge, because its read data holds until the next read. The wrappers take
``scan_en`` for the gates.

Addresses and stripes
=====================

A unit address is 18 bits, ``{stripe[7:0], index[9:0]}``. Three mappings
follow from the index and are used everywhere.

=====================  ==============  ============================================
Mapping                Rule            Reason
=====================  ==============  ============================================
channel                ``index[1:0]``  consecutive units rotate over four channels
bitmap bank            ``index[2:0]``  consecutive units rotate over eight banks
bit in the bank word   ``index[9:3]``  a stripe is one 1,024-bit row over the banks
bitmap row             stripe          one SRAM word per stripe in every bank
=====================  ==============  ============================================

For example, unit ``0x152C`` is stripe 5, index 300. It is programmed and read
back on channel 0, its valid bit is bit 37 of row 5 in bank 4, and a scan
finds it in group 2 at ``group_bits[69]`` (bank 4, bit 5 of the group).
Because channel is ``index[1:0]`` and bank is ``index[2:0]``, bank *b* only
ever sees units of channel ``b[1:0]``, so banks *c* and *c* + 4 belong to
channel *c*.

Stripe lifecycle
----------------

Stripes are used as a circular log. They are opened, closed, folded and freed
in ring order (0, 1, ... 255, 0, ...), so the age order is the ring order and
needs no links.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Meaning
     - Leaves when
   * - free
     - In the pool counted by ``free_stripes``.
     - The allocator takes it as its open stripe (``stripe_open``).
   * - open
     - Units are assigned to host descriptors, one a cycle, in index order.
       Its bitmap row lives in a flop row word at each bank.
     - All 1,024 units are assigned. The stripe stays in the programming
       window.
   * - programming
     - Filled, with program completions still arriving.
     - 1,024 completions have arrived, no set is in a bank pipeline, and all
       eight banks have written the row to the SRAM (``retire_ack``). The
       valid count then goes to the age list (``close_valid``).
   * - closed
     - Waits in the age list with its valid count.
     - It is the next stripe to fold and folding is on. A stripe with count
       zero is passed without a scan (``stripe_empty``).
   * - folding
     - Its row is captured and extracted, and its survivors are read back
       and rechecked.
     - Every record of the stripe has left through the map port.
   * - guard
     - Waits ``GUARD`` cycles (64 after reset) while later stripes fold.
     - The guard count expires. The stripe is freed (``stripe_freed``).

The programming window holds two stripes, the open one and the one before
it. The allocator stalls the host when a third would be needed, or when no
free stripe is left. Records are counted for up to three stripes in fold at
once, so a stripe's guard can run while later stripes fold.

A stripe's row is never cleared in the SRAM. While a stripe is open and
programming, each bank holds its 128 bits in a flop row word that starts from
zero when the stripe opens (``open_valid``), and the word is written whole to
the SRAM when the stripe leaves the window. A reused stripe therefore cannot
inherit a stale bit, whatever its old row held.

Fold policy
-----------

Folding starts when the free stripe count falls below ``FOLD_LOW`` (16 after
reset) and stops when it rises above ``FOLD_HIGH`` (32), and only while
``CONTROL.fold_enable`` is 1. A stop takes effect at a row boundary. The row
being extracted is finished, its last survivor carries the close flag, and no
further row is captured. The scheduler captures the next closed stripe as soon
as the extractor has released the capture registers (``row_taken``), so
folding runs across stripe boundaries without a gap.

For example, with the host writing one unit a cycle and nothing folding, a
stripe fills every 1,024 cycles. After reset the pool holds 256 stripes, so
folding first starts when stripe 240 is opened and the count falls to 15. It
stops once frees outnumber opens by enough to take the count above 32.

Pipelines
=========

Cycle numbers below count clock edges. Cycle *n* is the period that begins at
edge *n*, and a port input sampled at edge *c* is said to arrive in cycle *c*.

Allocator and program queues
----------------------------

``host_desc`` is registered at the port. The allocator assigns the next unit
of the open stripe and pushes the descriptor to program queue ``index[1:0]``,
so each queue gets one push every fourth cycle at the full host rate.
``host_ready`` is a flop. It is computed from ``progq_ready``, which means at
least two free entries counting every push up to the previous cycle, so a
ready that was granted one cycle ahead is always honoured. Its input is a 2:1
mux between the room for the unit offered now and the room for the unit after
it, selected by whether a transfer happens in this cycle. The allocator
therefore takes one descriptor a cycle across channel turns and stripe
boundaries.

Stripe *s* uses window slot *s*\ [0]. ``open_valid`` and ``stripe_open`` go
out with the push of the stripe's first descriptor, and the slot's counters
restart on ``open_valid``. ``progq_desc`` is loaded every cycle and is only
meaningful with ``progq_push``.

The program queue holds 128 descriptors in its 128x64 single-port SRAM and two
more in a prefetch buffer of flops. A push goes straight to the buffer while
the SRAM is empty. Otherwise it takes the SRAM port, and reads that refill the
buffer use the free cycles. At the full host rate the port needs one write and
one read every four cycles, and a backlog drains at three descriptors in four
cycles while pushes go on. ``progq_ready`` is 1 while at least two SRAM
entries are free after the pushes up to the previous cycle. It does not store
the unit. Because stripes are filled completely and in ring order, channel *c*
sends indexes *c*, *c* + 4, ... 1020 + *c* of stripe 0, then of stripe 1, and
so on, so the queue regenerates ``chN_prog_unit`` from its own stripe and
index counters. A descriptor leaves only with a program credit (8 after
reset).

Validity bitmap bank
--------------------

Each bank has its 256x128 SRAM, two flop row words with their stripe tags for
the programming window, an in-order queue of four invalidations, a
read-modify-write pipeline with one pending write word, a capture register for
scans with a 16-bit 8:1 group mux beside it, the recheck bit select, and a
queue of two count reports.

Sets only touch the flop row words, so a program completion never waits for
the SRAM port and the completion ports need no ready. A set is presented to
the bank in the cycle after its completion is sampled (``set_valid``), and the
bank whose stripe tag matches sets the bit and reports on ``win_set_*`` in the
following cycle whether it changed.

An invalidation is registered at the port and pushed into its bank's queue.
Requests to one bank take effect in arrival order. For an invalidation
accepted at edge *a*:

* if its stripe is in the window, it clears the bit in the flop row word at
  edge *a* + 2 and reports on ``win_inv_*`` in that cycle,
* otherwise it reads the SRAM row in cycle *a* + 1, merges in *a* + 2, writes
  the pending word back in *a* + 3 when the port is free, and its decrement
  report can leave on ``dec_valid`` in *a* + 4.

A completion sampled at edge *c* and an invalidation of the same unit
accepted at edge *c* reach the bank together, and the set is applied first,
so the bit ends clear and both report a change. Only a changed bit is
reported or written back. The pending word is not coalesced with later
invalidations, and the next invalidation read waits until it is written.

The bank's SRAM port is given in this order:

1. recheck read, which keeps the recheck latency fixed,
2. scan capture read,
3. pending word write,
4. retire write,
5. invalidation read, only while the pending word is empty.

The pending write goes before the retire write, so that a late write of a
reused stripe's old row can never overwrite a freshly retired row. Every
request after the recheck is one-shot, so none of them starves while rechecks
pause.

Rechecks can hold one bank's port for as long as completions of that bank
arrive one a cycle, so the bitmap bounds how long a scan read waits behind
them. It counts the cycles from the scan's first bank request, and when a bank
is still waiting in the 8th, it raises ``scan_hold`` in the next cycle. The
fold engine takes no completion into the record pipeline in that cycle, so two
cycles later no recheck reaches any bank and every waiting bank reads its row.
A bank whose read falls in the 8th cycle itself still raises the hold, which
then costs one record slot and nothing else. ``inv_ready`` falls for the next cycle when, in any bank, the queued
invalidations plus the one held at the port plus one taken in this cycle
would exceed three.

The read data of a recheck or a scan capture is the SRAM word merged with the
pending write word when its row matches, and with every invalidation the bank
has accepted for that row and not yet written, queued ones included. Because
every older invalidation is merged, the port order cannot change what a read
returns. The queue, kill and forward compares are registered ahead of the SRAM
cycle. A recheck issued in cycle *x* decodes its bank and drives the SRAM
pins in *x*. In *x* + 1 the read data passes the pending-word mux, the kill
of queued invalidations and the 128:1 bit select into the bank's own
``rck_hit`` flop. In *x* + 2 the OR of the eight bank flops goes to the fold
engine, which puts it into the record in that cycle. *Recheck bit stage*
below gives the reasons and the hazards of this split.

An invalidation accepted at edge *a* is seen by a recheck issued in
cycle *a* + 1, whose bank read is at *a* + 2, and not by one issued in *a*.
The requirement allows five cycles, which leaves three cycles of margin.

The ports give the recheck's cycle *x* of a read completion sampled at edge *c*
only where it is the only read completion sampled at that edge, at most 123
records are owed (read completions sampled before *c* whose records have not
been taken at the map port), and cycle *c* + 1 is not one in which parked
completions go first (*Fold engine and record pipeline*). The map queue then has
room, so *x* = *c* + 2, and the record is a drop exactly when the unit was
invalidated before *x*. A scan hold in cycle *c* + 1, which the ports do not
show, makes *x* = *c* + 3. Any other completion is rechecked in *c* + 3 or later
if it was parked, in *c* + 2 otherwise, and never later than three cycles before
its record first shows on ``map_valid`` (cycle *v*). Its record is a drop for an
invalidation at or before *c* + 1 and an update for one at *v* - 3 or later.

A scan issued in cycle *s* (``scan_valid``) raises every bank's scan request
for *s* + 1. Each bank reads its row in the first cycle from *s* + 1 on in
which no recheck takes its port, and that cycle *r* is the bank's own. With a
hold in *s* + 9, no recheck is issued in *s* + 11, so *r* is *s* + 11 at the
latest. The capture is merged in *r* + 1 and loaded at the end of it, and
``scan_done`` is 1 two cycles after the last bank's read, from *s* + 3 to
*s* + 13. A
capture register holds until its bank's next scan read.

What a scan sees is decided per bank, in that bank's read cycle *r*. The
pending-word select and the compares with the bank's queue are registered in
*r*, so the capture is the SRAM word of *r*, or the pending word if it held
the row in *r*, with the bit of every invalidation of the row queued in *r*
cleared. An invalidation accepted at edge *a* enters its bank's queue at
edge *a* + 1, so it is seen by that bank's scan read in *r* if *a* < *r* and
not if *a* ≥ *r*. Because *r* is at least *s* + 1, a scan issued in *a* or
later always sees it, five cycles inside the requirement. A unit whose
invalidation the scan sees is not a survivor and is never read back. A unit
whose invalidation it does not see is read back, and its recheck turns the
record into a drop. The scan's issue cycle only sets the earliest read.
Rechecks to a bank in every cycle from *s* + 1 to *s* + *k* delay that
bank's read to *s* + *k* + 1, and it then sees the invalidations accepted up
to edge *s* + *k*, while the other banks of the same row may have read at
*s* + 1.

For example, a scan is issued in cycle 200 and an invalidation of a unit in
bank 5 is accepted at edge 200. The unit enters bank 5's queue at edge 201,
and bank 5's read in 201 masks its bit, so the unit is not read back. An
invalidation of another bank 5 unit of the row accepted at edge 201 is
queued only at 202, so that unit is read back and its record is a drop. If
rechecks to bank 5 take its port in 201, 202 and 203, the read moves to 204
and sees every invalidation of bank 5 accepted up to edge 203.

The scan's issue and the banks' read cycles are not seen at the ports, so the
testbench checks the two bounds that the ports fix. A unit invalidated before
its stripe's close is never read back. The least time from a bank's scan read
in cycle *r* to the stripe's first read-back command is 9 cycles: ``scan_done``
in *r* + 2, the first survivor row written in *r* + 5, released in *r* + 6 and
taken by the fold engine in *r* + 7, and the command on the channel port in
*r* + 9, sampled at edge *r* + 10. Every step can only be later. So a unit
invalidated at edge *t* - 10 or later, where *t* is the edge that samples the
stripe's first command, is read back, and its record is a drop.

A retire issued in cycle *s* writes each bank's row from *s* + 1 and
acknowledges in the cycle after the write. If the slot word changes in the
write cycle the write is repeated.

When ``open_valid`` names a stripe, the bitmap drops all work still held for
the stripe's previous use. Rechecks can hold an allowed guard-interval
invalidation in a bank's queue past the guard, and the bank pipeline model
shows that such stale work can otherwise clear a bit of the new use or
decrement its count. In the cycle of the open:

* each bank marks its queued invalidations of the row as dropped. They keep
  their place and still count against ``inv_ready``, and each leaves the head
  in one cycle without clearing a bit, matching a recheck or masking a scan,
* a bank discards an invalidation read of the row whose merge falls in or
  after the open cycle, and clears its pending write word if it holds the
  row,
* each bank marks every decrement report of the stripe in its report queue,
  and ``scf_vbm`` drops a marked report when the round-robin serves it,
* ``scf_vbm`` does not push an invalidation of the stripe that sits in its
  input register, and masks a registered report for the stripe, so
  ``dec_valid`` is the report flop gated by an 8-bit compare with
  ``open_stripe``.

An invalidation accepted at the edge that ends the open cycle, or later,
belongs to the new use.

Recheck bit stage
-----------------

Up to release 1.2.1 the recheck went from the macro through the merge, the
bit select and the OR over the bank row into a single ``u_vbm.rck_hit`` flop,
all in the cycle after the read. With the macros' slow-corner estimate that
path does not fit in 1.0 ns, so from release 2.0 each bank registers its own
bit and the OR moves to the next cycle.

========  ================================================================
Cycle     Recheck issued in cycle *x* to bank *b*
========  ================================================================
*x*       ``rck_valid`` and ``rck_unit`` from the fold engine's flops, bank
          decode and SRAM pins, with the kill and forward compares
          registered at the end of the cycle
*x* + 1   SRAM read data, pending-word merge, kill of queued invalidations
          and 128:1 bit select into ``g_bank[b].u_bank.rck_hit``
*x* + 2   OR of the eight bank flops (``u_vbm.rck_hit``, a wire), record
          formed in the fold engine's stage 4 and pushed to the map queue
========  ================================================================

The OR and the record share cycle *x* + 2, so the bank flop adds no cycle.
The map latency stays at 5 cycles, and the record pipeline, the map queue's
room limit of 123 and the fold channels' tags and credits are unchanged. A
second flop after the OR, as first planned, would have added a fifth record
stage and a sixth cycle of map latency, and it fails two checks of the
testbench (*SCF design review*, D3).

Global placement at 1.0 ns, with ideal clocks and the macros' late derate of
the slow corner, gives the setup slacks below (runs recheck-1 and recheck-2).
They rest on the typical SRAM view and are estimates.

======================================  ==========================  ==========================
Path                                    One flop (recheck-1)        Bank flops (recheck-2)
======================================  ==========================  ==========================
bank macro to the recheck flop          +123.8 ps (bank 6)          +147.5 ps (bank 3), the
                                                                    eight banks +147.5 to
                                                                    +230.5 ps
recheck bit to ``map_data[63]``         +522.5 ps                   +349.7 ps
recheck bit to the queue's write data   +560.2 ps                   +410.3 ps
======================================  ==========================  ==========================

The worst bank path loses about 50 ps of setup to the slow edge of its last
gate, which drives the flop over a long wire at this stage.

The stage brings the following hazards. Each is closed in the RTL as stated.
``bank.m`` checks the first two on one bank, with the kill compare and the
arrival order taken at the recheck's issue as the RTL registers them, and
fails with ``MERGE_AT_READ`` or ``KILL_QUEUED`` off. The testbench judges
every record by the rule above, exactly for lone completions, and its
``+test=recheck`` places an invalidation at each cycle from *x* - 4 to
*x* + 1 in every bank. A merge after the flop, a missing pending-word forward
and a kill registered one cycle late each fail that run. Every run that makes
records sees a stale bank flop as an update for an invalidated unit.

* An invalidation accepted after the recheck was issued is later in arrival
  order and must not clear the bit. Its queue entry is not in the kill
  compare, which was registered in *x*, and a merge of it into the pending
  word happens after the read. The merge and the kill are applied in *x* + 1,
  before the flop, so nothing that happens in *x* + 1 or *x* + 2 can change
  the bit. For example, the recheck of unit 5 of a folding stripe is issued
  in cycle 100 and an invalidation of unit 5 is accepted at edge 100. The
  bit loaded at the end of cycle 101 still shows the unit valid and the
  record is an update, which the FTL handles by its compare on the old unit.
* The recheck holds the port only in *x*. In *x* + 1 the port is free again
  and can write the pending word back, which empties it at the end of the
  cycle. A merge after the flop would then take the SRAM word of the read
  without the pending word, and send an update for a unit whose
  invalidation was older than the recheck. It would also clear the bit for
  an invalidation that is newer than the recheck and already queued. The
  merge therefore stays in *x* + 1, the cycle after the read. ``bank.m``
  with ``MERGE_AT_READ`` off finds the second case first.
* Every bank flop reloads in every cycle, from ``read_rck``, which is 1 only
  in the cycle in which that bank's own recheck data come back. At most one
  flop is 1 in any cycle, so the plain OR needs no bank select, also for
  rechecks to different banks in consecutive cycles. A flop with a load
  enable would keep an old 1 and turn a later drop of another bank into an
  update.
* The record is formed two cycles after the recheck is issued, while its
  stripe is still in fold, because the age list counts a stripe's records
  by their departures from the map port. The stripe therefore cannot be
  freed and opened again while its bit is in a bank flop, and the drop of
  stale work at open never meets a recheck. ``bank.m`` with ``FOLD_WAITS_FOR_BIT`` off lets a stripe
  leave fold at the recheck's issue and fails.
* A set never meets a recheck of its unit, because sets go to the window's
  flop row words and rechecks to rows in fold.
* The bank flop has no reset. Its only input that can be 1 is ``read_rck``,
  which is reset, and the fold engine's stage flags are reset with the core,
  so a bit that stands in the flop when ``rst_n`` falls is never recorded.
  ``port_rst`` clears the map port one cycle ahead of the record pipeline,
  as before.

Count reports and the age list
------------------------------

Every set or invalidation reports whether it changed a bit, and only a change
moves a valid count.

* A change in a flop row word is reported on ``win_set_*`` or ``win_inv_*``
  and counted by the allocator in the window stripe's own counter.
* A change in an SRAM row is put in the bank's report queue. The queues are
  served round-robin, one report a cycle, on ``dec_valid``, so while the
  reports are not paused a queued report waits for at most one report of each
  other bank. A bank holds its
  next SRAM invalidation while its report queue is full, since eight banks can
  report in one cycle while the age list takes one update a cycle.
* The age list can pause the reports with ``dec_hold``, and the bitmap then
  serves none. The report queues fill and hold further invalidations back,
  which lowers ``inv_ready``. This hold is described with the age list below.
* A report for a stripe that is retiring (retire issued, close not yet sent)
  goes to the allocator's counter. All others pass to the age list.
* An invalidation of a free stripe, which is out of contract, does a
  read-modify-write on the stale SRAM row and can report a decrement for it.
  The age list ignores decrements of free stripes, since the count is written
  afresh when the stripe closes again. A decrement for a stripe in the window
  is never produced, because of the drop at open described above.
* A count can lag the bitmap by the decrements still owed (queued, in a read
  or in a report queue), so the invariant is that a stripe's count equals the
  popcount of its row plus the decrements owed. A stripe whose count is still
  above zero when its last units are invalidated is scanned, yields no
  survivor, and is not counted in ``STRIPES_EMPTY``.

Each window stripe has flop counters of completions received, sets still in a
bank pipeline, and valid units. It leaves the window only when 1,024
completions have arrived, none is in a pipeline, and every bank has
acknowledged the retire write, so its last set is counted before the count is
handed over. The allocator registers completions, window reports, retire
acknowledges and incoming decrements on entry, so a set and its report see the
same delay and the pipeline count stays exact. The oldest window stripe
issues ``retire_valid`` once its completion count is 1,024 and no set is in a
pipeline, and ``close_valid`` follows three cycles after the last
``retire_ack`` pulse, with the count settled. A decrement that reaches the
allocator in or before the cycle of the last ``retire_ack`` goes into the
stripe's own count. Later ones pass to the age list on ``dec_valid``, at the
earliest in the ``close_valid`` cycle.

The age list holds the valid count of every stripe (11 bits, 0 to 1,024), two
stripes to a 64-bit word of the 128x64 register file. Stripe *s* lives in word
*s*\ [7:1], in bits [10:0] when *s* is even and [42:32] when it is odd, and
the write mask updates one half. After reset the list is cleared in 128
cycles, and ``init_done`` rises in the 129th, before the host and invalidation
ports open.

Decrements, record departures and row ends are registered on entry. A
decrement reads the word, merges it with any buffered close of that stripe and
with the writes of this cycle and the last one, and writes it back two cycles
after the read. A close goes into a two-entry buffer and is written in the
first cycle without a decrement write. Decrements of a stripe whose close is
still buffered adjust the buffered count instead.

With an invalidation of a programmed row every cycle, every decrement would
take the write port and the read port, so a buffered close could wait forever
and the scheduler could never read a count. The age list therefore raises
``dec_hold`` (a flop) while a close is buffered, or while a closed stripe
waits for the scheduler's count read and no read is issued yet. The bitmap
then stops serving its report queues, the decrements already in flight drain,
and the close or the read takes the free cycle. The held reports stay in the
bank queues, so the banks hold further invalidations of programmed rows, and
``inv_ready`` falls until the hold ends. With the hold in place the workload
run still takes 500 invalidations per 1,000 cycles.

The scheduler prefetches the count of the next closed stripe. Decrements of
that stripe that arrive after the prefetch are applied to the prefetched
count, so a stripe whose last units were invalidated while it waited is still
passed as empty. A stripe with count zero is passed at once (``stripe_empty``,
counted in ``STRIPES_EMPTY``). Otherwise a scan is issued, but only in the
cycle after the previous row's ``row_taken``. ``scan_done`` is not used by the
age list, because ``row_taken`` always comes later.

At most three stripes are in fold at once, counting scanned and passed
stripes that are not yet free. Records are counted per stripe, and a stripe is
freed ``GUARD`` + 4 cycles after its last ``rec_left`` pulse, or ``GUARD`` + 2
cycles after its ``stripe_empty`` pulse. Stripes are freed in ring order, so a
stripe whose guard has expired waits while an older one is still in fold.

``more_rows`` is 1 only while folding is on, a closed stripe is waiting, and
fewer than three stripes are in fold. When folding has caught up with the
closed stripes, or the fold list is full, this counts as a stop, and the
extractor releases its held-back survivor with the close flag. With a full
list, holding it would deadlock, because no stripe in the list can be freed
before that survivor's record has left. As a consequence, a read completion
that the channel withholds for the oldest stripe in fold stops the capture of
new stripes once two more stripes are in fold, even empty ones.

Scan and gather extractor
-------------------------

The scheduler issues ``scan_valid`` with the stripe. Every bank reads the row
into its capture register, merged as above, and ``scan_done`` rises once all
eight hold it. The extractor then takes the row in eight groups of 128 units.
Group *j* is bits 16\ *j* to 16\ *j* + 15 of every bank, so only 128 bits
converge on the extractor, through a 16-bit 8:1 mux at each bank
(``group_bits[b*16+k]`` is index 128\ *j* + 8\ *k* + *b*).

The extractor works as a pipeline. Counting from the cycle of ``scan_valid``
(cycle 0), the capture is complete and ``scan_done`` is 1 in cycle 3 when
no recheck delays a bank's read, and two cycles after the last bank's read
otherwise, in cycle 13 at the latest.

======  =========================================================================
Stage   Work
======  =========================================================================
fetch   From the ``scan_done`` cycle on, group *j* is loaded into a 128-bit
        register in the cycle in which ``group_sel`` is *j*, one group a cycle.
        Empty groups are dropped, except group 7, which carries the row end.
rank 1  offsets of each chunk within its 32-bit block, and the block totals,
        each counted by a tree of 3:2 counters that ends in one
        carry-propagate add
rank 2  chunk bases, prefix within the chunk, lane and carry of every set bit
emit    the survivors of ranks *t*\ W to *t*\ W + W - 1 are written as one row
        of the survivor queue, one row a cycle
======  =========================================================================

The first queue write of a row is in cycle 6. A group of *n* survivors takes
ceil(*n*/W) write cycles, and a queue row holds the survivors of one write
cycle in lanes 0 upward, so the end of a group can leave a row partly filled.
At W = 4 a full row of 1,024 survivors is written in cycles 6 to 261, which
the scan time counts as 261 cycles against the bound of 1,024/4 + 32 = 288.
Rechecks can delay the capture by 10 cycles at most, which gives 271.
Any W from 4 to 16 works. A power of two takes the lane from the low bits of
the rank, and other widths keep a relative rank per unit that falls by W each
write cycle, which costs more cells.

The extractor does not send ``row_taken`` as soon as the capture registers are
free. It sends it when the row's last group is in the emit stage with at most
eight write cycles left, because ``row_taken`` to the next row's first write
takes eight cycles. Asked for earlier, the next row would wait behind this one
and the wait would count in its scan time.

The survivor queue holds four rows of W lanes (16 survivors at W = 4). Its
output register drives ``surv_*`` from flops. ``row_end`` and
``row_survivors`` follow in the cycle after the row's last queue write, or the
cycle after an empty last group passes the emit stage.

The scan time reported on ``scan_cycles`` runs from the ``scan_valid`` cycle,
one cycle before the first bank read, to the cycle of the row's last queue
write, less the cycles in which a full survivor queue held the emit stage.

Survivors are numbered where they leave the queue. Position runs 0 to 31
within a program unit, and the 6-bit program unit number advances after
position 31 and after a close. The close flag is set on position 31 and on the
last survivor before a fold stop. To know whether a survivor is the last, the
extractor never releases the newest queued survivor while it is the only one
in the queue. It is released as soon as another survivor is written, with
close set only if it is position 31. It is also released, with close set, when
no row is open (no scan since the last row end and ``scan_valid`` low) and
``more_rows`` is 0. This also holds the newest survivor for a few cycles
inside a row while later groups are fetched. A stop therefore always has a
survivor to carry the flag, unless the program unit was already closed.

Fold engine and record pipeline
-------------------------------

The fold engine takes one survivor a cycle. It needs a free tag in the unit's
channel (64 a channel) and a command credit (16 after reset). A credit that
comes back in the same cycle can be used at once. The survivor is accepted in
cycle *A* with a tag prefetched from the channel's free list (lowest free tag
first). In *A* + 1 the channel's issue register writes the unit, program
unit, position and close flag into the in-flight memory at the tag, and in
*A* + 2 the command leaves from its port flop. Survivors are taken in order,
so a survivor whose channel has no tag or credit holds back the ones behind
it.

An in-flight entry is laid out like the map record, so a parked entry holds
the whole record but the update bit.

=========  ============================================
Bits       Field
=========  ============================================
[31:0]     LBA, written when the completion is parked
[49:32]    unit
[50]       0
[55:51]    position
[61:56]    program unit
[62]       close
[63]       0
=========  ============================================

Issue and park write opposite halves of the entry through the write mask. The
done bits of entries parked in the memory are flops, 64 a channel, because the
park selector must see every tag at once.

A read completion returns the tag and the LBA. One record pipeline serves all
four channels, one completion a cycle. A lone completion sampled at edge *c*
goes through it as follows, counting cycles from *c*.

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
0      completion in the port register, in-flight read at the tag, arbitration
1      entry data arrives, tag returned to the free list at the end of the cycle
2      recheck request ``rck_valid``, ``rck_unit`` from flops
3      bank read or pending-word hit, forwarding merge, bit select into the
       bank's ``rck_hit`` flop
4      OR of the bank flops, record formed and pushed to the map queue or its
       bypass
5      ``map_valid`` from the output register
=====  ==========================================================================

The requirement is 7 cycles for a completion without contention, so the plan
leaves two cycles of margin.

A new read completion enters the pipeline in the cycle after it is sampled.
When several arrive in one cycle the lowest channel goes first and the others
are parked. A completion is also parked whenever ``mapq_room`` is 0. Parking
first puts the tag and the LBA into the channel's park buffer, two entries of
flops. An entry in the buffer can enter the pipeline from the next cycle on. It
then takes its LBA from the buffer and the rest of the record from the
in-flight read at its tag, so it never needs a memory write. The older buffer
entry moves into the memory whenever the issue register leaves the write port
free: its LBA is written into its own in-flight entry, its done bit is set, and
from the next cycle it is served from there. Only a full buffer takes the write
port from an issue. The issue register then holds and its channel stops taking
survivors for that cycle, which needs two parked completions of one channel
waiting while that channel issues.

Parked entries enter the pipeline in cycles with room in the map queue and no
new read completion, round-robin over the channels starting after the last one
served. The fold engine counts the cycles in a row in which a new completion
entered while one was parked. At 16 a parked entry goes first in the next cycle,
and every slice that holds parked entries then reads a parked one, so its new
completion parks behind them. The count restarts whenever a parked entry enters
or none is parked. A cycle without room holds it. Within a channel, the entries
in the memory go first, in circular tag order, and the older buffer entry after
them. Completions are therefore never refused or lost, read-backs are bounded
only by the 256 tags, and the map queue needs no reservation. Four completions
in one cycle, with the map port open and nothing else arriving, reach
``map_valid`` at cycles 5, 6, 7 and 8.

While any completion is parked and the map queue has room, a parked one
enters at least every 17th cycle, however the new ones arrive. A parked
completion therefore waits at most 17 cycles for each parked entry served
before it, and the round-robin and the circular tag order bound how many those
are. New completions still go first in every other cycle, so a lone
completion keeps its fixed latency. The number of parked completions does not
depend on this order, because the pipeline takes one completion in every
cycle in which one is waiting and the map queue has room. Because a parked
completion is eligible in the cycle after it parks, the pipeline never idles
while a sampled completion is waiting and the map queue has room, except in a
cycle of scan hold. A cycle without a record is otherwise always a cycle in
which no completion is waiting anywhere in the block.

The park buffer replaced a single park register after the RTL freeze, and it was
the first RTL change made since commit 857a003. That register wrote every parked
LBA into the memory in the next cycle, ahead of any issue write, so each park
held its channel's issue register for a cycle and its entry could be served
only two cycles after it parked. The fold rate then missed its limit on 6 of 20
traffic seeds of the sustained workload, as *Rates and latencies* describes,
and that miss is the reason for the change. Three other ways out were
considered. A second write path would need a second write port or macro per channel,
and the 18 macros are fixed. An issue skid register keeps survivors flowing but
still delays the command, so the command stream keeps the hole and the pair of
commands that make the next collision. Serving the old park register directly
removes only the late eligibility and keeps the issue holds. The buffer removes
both and leaves the lone completion's path as it was. The write port owner is a
flop decided a cycle ahead, so the in-flight memory's write address and mask
still come straight from flops. A trial synthesis of the block (``make synth``
at commit fbc4c1e and with the park buffer) gives the cost as 160 registers,
2,455 cells (58,845 to 61,300) and 263 um2 of cell area (21,729.9 to 21,992.8
um2). A synthesis of ``scf_fold`` alone grows by 660 cells (8,176 to 8,836),
and the rest of the difference was not traced to a unit. The synthesis estimate
of the layout meets the period with a spare of 4 ps, against 10 ps before. Its
latest path is now the park selector of a channel
(``u_fold.g_chan[0].u_chan.pick_tag``), which the old RTL also had.

A program completion (``chN_cpl[63]`` = 0) is not a record. It is registered
at the port and passed to the bitmap and the allocator as ``set_valid`` and
``set_unit`` in the following cycle.

Map queue
---------

Records are pushed into a FIFO in the 128x64 register file, with a bypass
when it is empty, and leave through an output register. The queue holds 130
records: 128 in the register file, one in its read data as a head stage, and
one in the port register. ``map_ready`` drives the output register's load
enable, the queue's read enable and, through the bypass decision, the
register file's write enable directly, so one record a cycle can leave. This
is the one port input that does not go to a flop first. After the 445 ps
input budget and the 30 ps uncertainty, 525 ps of the 1,000 ps period remain
for it (633 ps of 1,111 ps at 900 MHz). ``mapq_room`` is a flop that is 1 while the stored entries plus this
cycle's push are at most 123, which leaves room for the pushes already in
flight in the record pipeline, and the fold engine parks a completion rather
than push without room. ``rec_left`` and the record's stripe and kind are
registered one cycle after the transfer edge.

``map_ready`` reaches the count of stored records through a select alone. The
next count for a loading and for a holding port register is formed ahead from
registered terms, and ``map_ready`` picks one of the two.

Ring node, registers and BIST
-----------------------------

The ring node forwards flits that are not requests for this node one
``ring_clk`` cycle later and takes its own requests off the ring. A request
crosses to the core over a four-phase handshake. A level request from the ring
side and a level acknowledge from the core side each pass through a two-flop
synchronizer, while the request payload is held in ring flops and the response
in core flops until the other side has sampled them. The registers are in the
core domain. The handshake and the resets are specified in *SCF interface* and
the registers in *SCF register map*. The node is busy from taking a request
until its response leaves. The response is launched 4 ``ring_clk`` cycles
after the request flit is sampled, or 5 depending on the phase of the two
clocks, against 1 cycle for a forwarded flit. Only bits 15 to 0 of the write
data cross to the core, because no register has writable bits above them.

The core sees an access as a one-cycle ``acc_valid`` pulse. The bridge raises
it at its start edge, the first ``clk`` edge at which the synchronized request
is 1 while the acknowledge and ``acc_valid`` are 0, and takes the write flag
and the write data into core flops at the same edge. The core keeps no copy of
the address. Instead, ``scf_regs`` loads a one-hot select of 19 bits, one for
each register address, from the ring side's held request address at that
start edge. In the access cycle every write enable, the three ``CLEAR``
decodes, the BIST start, the error flag and the read data mux come from this
select and ``acc_valid``, so none of them has an address compare in front of
it. The decode itself runs in the cycle before the access. This is safe
because the ring side loads the request address no later than it raises the
request, the request needs two core edges to pass its synchronizer, and the
address is held until the acknowledge is seen. Up to release 1.2.1 the bridge
copied the address into a core flop at the start edge, together with the
strobe. That copy was never stable a cycle ahead of the strobe, and decoding
it first would have moved the strobe one core cycle later. Taking the decode
from the held request address instead keeps the start edge, the strobe and
the response where they were, so no cycle count at the ports changes. The
crossing path from the request address through the decode to the select is
held to the same one-period maximum delay as the rest of the payload and
qualified by the same synchronized request.

For example, a write of 1 to ``CLEAR`` sets select bit 15 at the start edge.
In the access cycle ``acc_valid``, the write flag, select bit 15 and write data
bit 0 clear the six event counters at the end of the cycle. A counter that is
cleared loads its event of that cycle alone, and every other counter loads
count + event. That is the value of a clear followed by the event, and it
keeps the clear and its 192 loads off the counters' carry chains.

The decode adds no pipeline stage, but it does change when the address is
looked at. These are the cases where that could matter.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Covered by
   * - An access in the first cycle after a core reset
     - In reset the acknowledge follows the synchronized request, so a start
       edge can still load the select, but ``acc_valid`` stays 0 and nothing
       else reads the select. The first access after the reset loads its own
       select at its own start edge.
     - ``+test=reset_core`` (a ring read in the first cycle after each reset,
       and a core reset in each ``clk`` cycle of an access),
       ``+test=reset_both +seed=3``
   * - Back-to-back accesses
     - A new start edge needs the acknowledge of the last access to fall,
       which takes a round trip through both synchronizers. The select of an
       access is therefore never reloaded before its access cycle has ended.
     - ``+test=race`` (error responses and the busy error),
       ``+test=random +seed=2`` (dense ring traffic)
   * - A ring reset during an access
     - The request address changes only when the node takes a new request,
       which it cannot do until the ring reset has ended, at least 10
       ``ring_clk`` cycles after the request fell. An access that has started
       completes with the select it loaded.
     - ``+test=reset_ring``
   * - A ``CLEAR`` in the same cycle as a counter event or a zero free count
     - As before, the clear acts at the end of the access cycle and the event
       or the zero count is taken after it.
     - ``+test=pool_empty`` for the flag. The bench clears the counters only
       at a quiet point (``+test=random +seed=2``).
   * - Read data against the response
     - The select holds from the start edge through the access cycle, the
       bridge takes the read data at the end of that cycle as before, and the
       ring side samples it only once it sees the acknowledge.
     - Every register read of the bench, and the ``STATUS`` reads of
       ``+test=pool_empty``, which are placed on single core cycles.

The change was timed at 1 GHz through detailed routing, with parasitics
extracted from the routes and the functional constraints at the slow corner,
on this RTL and on the RTL before it. The flow's ECO and final stages and the
sign-off were not run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Worst path
     - Before
     - After
   * - Address into the event counters
     - +68.4 ps (``access_addr[7]`` to ``MAP_UPDATES[31]``)
     - +390.1 ps (select bit 15 to ``INVALIDATIONS[13]``)
   * - Any access flop into any register
     - +68.4 ps
     - +245.0 ps (``access_write`` to ``SCAN_CYCLES_MAX``)
   * - Request address into the core (1,000 ps bound)
     - +791.1 ps
     - +658.5 ps
   * - A counter's own increment
     - +145.8 ps
     - +35.3 ps (``MAP_DROPS[1]`` to ``MAP_DROPS[31]``)

The counters' own increment is now the register file's worst path. Synthesis
builds it as a ripple sized to its own estimate. Unlike the clear, it has no
net of many loads whose buffers synthesis leaves to the layout, so that
estimate holds, but the slack moves from one netlist to the next. The same
routed run reads +18.4 ps for the whole design (``map_ready`` to the map
queue's count).

The BIST sequencer runs March C- on all 18 macros at once, one operation a
cycle over addresses 0 to 255, and broadcasts each operation on
``bist_ctl``.

=========  ==================================================================
Bits       ``bist_ctl`` field
=========  ==================================================================
[7:0]      address
[8]        write
[9]        read
[10]       data to write, or data expected from a read
[11]       clear the fail flops, held in core reset and pulsed at each start
[12]       collar select, the ``bist_enable`` register of ``u_bist``
[15:13]    reserved, driven 0
=========  ==================================================================

Every collar registers bits 11 to 0, so the long broadcast wires have a whole
cycle. It puts one 2:1 mux on each macro input between the functional flop and
its own BIST flop, and compares the read data in the cycle after a read
against the expected value into a sticky fail bit. Register files are written
with an all-ones mask. A collar ignores addresses past its memory's depth, so
each memory still sees every element in order. March C- is 10 operations a
word, so the 256-word banks set the length at 2,560 operations. With the
sequencer's first and last cycles the RTL takes 2,564 cycles from the start
pulse to done, against the 20,000-cycle limit, and the bench's BIST run
measures it as ``bist_cycles``. Starting BIST stops every port as a
reset does, and only a core reset ends BIST mode.

Rates and latencies
===================

.. list-table::
   :header-rows: 1
   :widths: 22 16 42 20

   * - Requirement
     - Target
     - How it is met
     - Measured
   * - Host units accepted
     - 1 a cycle
     - One descriptor a cycle, spread over four queues that each take one
       every four cycles. ``progq_ready`` counts pushes one cycle ahead, so
       ``host_ready`` has no bubble at channel turns or stripe boundaries.
     - 1,000 per 1,000 cycles
   * - Invalidations accepted
     - 1 every 2 cycles
     - 0.5 a cycle over eight banks is 0.0625 of each bank's cycles for the
       read and as much for the write.
     - 500 per 1,000 cycles
   * - Units folded
     - 1 a cycle
     - One survivor a cycle into the fold engine, one record a cycle through
       the record pipeline and the map port.
     - 1,000 per 1,000 cycles
   * - Scan of a row
     - 1,024/W + 32 cycles, 288 at W = 4
     - 1,024/W + 5 cycles for a full row, 261 at W = 4, and 10 more behind
       rechecks of one bank.
     - 267 cycles
   * - Invalidation visible
     - 5 cycles
     - Merged from the bank queue from cycle *a* + 2.
     - 2 cycles
   * - Completion to ``map_valid``
     - 7 cycles
     - 5 cycles without contention.
     - 5 cycles
   * - BIST
     - under 20,000 cycles
     - 10 operations on each of 256 words, plus the sequencer's first and
       last cycles.
     - 2,564 cycles

The measured column is from the whole sign-off run signoff-64 (release 4.1).
Each figure is the worst over the runs that measure it. The rates
come from the workload run's five sustained windows of 3,000 cycles, each
opening 1,000 cycles after the first map record. The first window follows
power-up with ``+seed=1``, and the other four follow an exact restart of the
whole bench with seeds 2 to 5, so window *k* repeats ``+seed=k`` cycle for
cycle. The scan figure comes from ``+test=stop``, which scans full rows (every
unit programmed, none invalidated): a row alone and a row whose extractor a
full survivor queue holds for 426 cycles both read 261, and a full row right
behind another reads 263, because the first row's last unheld cycles count
toward the second. The workload's own rows are not full and read up to 178. The
worst, 267, comes from ``+test=scan_rechecks``, whose second row waits behind
the first row's rechecks of one bank until the scan hold.

A window counts host units, invalidations and records, and also the read-back
commands sent on the four channels and its starved record slots. A slot is
starved when no record leaves in a cycle and no read completion sampled five
or more cycles earlier is still waiting for its record, so that the block had
nothing it could have recorded. The fold rate of a window is the lower of the
commands per cycle and the records per cycle that was not starved, and
``fold_per_kcycle`` is the lowest window. The command term keeps a stall of
survivor acceptance in view, which would otherwise show only as starved slots
200 cycles later. A starved slot also fails the run unless the bench's channel
model held back a read completion that was due five cycles before it, so each
one is explained by the channels and not by the block.

The fold rate is held at one record a cycle by the park buffer (see *Fold
engine and record pipeline*). In the RTL of commit 857a003 each park write held
its channel's issue register for a cycle, so the command stream got a hole
followed by two commands in one cycle. One read round trip later those two
completions met, one of them parked again, and the pattern sustained itself,
about 200 issue holds in a window of 3,000 cycles. Where a hole in the
completions came within two cycles of a park, the parked entry was not yet
eligible and a record slot was lost. A parked completion is now eligible in the
next cycle and parking no longer holds the issue register, so the pattern has
no source. The table gives single windows (``+test=workload +windows=1
+seed=N``) with the bench of commit feb17d7, built once with the RTL of commit
857a003 and once with the park buffer.

==========================  ==============================  ====================
Seeds 1 to 20               RTL of 857a003                  park buffer
==========================  ==============================  ====================
Short of records            6 (seeds 5, 12, 14, 17 and 18   1 (seed 2)
                            by one, 20 by two)
Starved slots               0                               1 (seed 2)
Short of commands           1 (seed 6)                      0
Lowest ``fold_per_kcycle``  999.3 (seed 20)                 1,000
==========================  ==============================  ====================

With the RTL of 857a003 no lost slot was starved: each was lost while a
completion was parked in the block. With the park buffer the block never idles
while it holds a completion, and the one empty slot of seed 2 is starved. The
bench's channel model sends program and read completions on the same
``chN_cpl`` port, one a cycle, so a program completion pushes a read
completion back by a cycle, and when such delays pile up several read
completions arrive together after a gap. No record pipeline could fill that
slot, because the completion has not yet arrived. Over 12,000 cycles
(``+window=12000``, seeds 1 to 10) seeds 1, 6 and 7 show one starved slot each
and every window reads 1,000. The long-run rate stays one record a cycle, and a
window's plain shortfall is bounded by the longest pile-up of displaced
completions.

Bank port budget
----------------

Each bank gives one SRAM access a cycle. Sets use no SRAM cycle until the
retire write, one per bank per stripe. Rechecks arrive at one a cycle over
eight banks, 0.125 of each bank's cycles on average. An invalidation of a
programmed row costs a read and a write, 0.125 of each bank's cycles at the
sustained rate. A scan costs one read per bank per stripe. The average load is
therefore about a quarter of each port. Rechecks can burst into one bank,
because completions return in any order, and then invalidations wait in the
bank's queue and ``inv_ready`` falls. Only invalidations can be refused.

Programming round trip
----------------------

The window holds two stripes, 2,048 units. At one host unit a cycle the
allocator needs a third stripe 1,024 cycles after the last unit of the older
one was assigned, and by then that stripe must have all its completions, its
last set counted and its retire written. A channel's program round trip,
queueing included, must therefore stay under about 1,000 cycles for the host
to run at one unit a cycle. At that rate each channel sends one descriptor
every four cycles, so with 8 credits the channel must return a credit within
32 cycles of taking a descriptor to avoid stalling the queue.

Read round trip
---------------

A tag is held from the survivor's acceptance, two cycles before its command
leaves, until the cycle after its completion. At one fold a cycle with
channels evenly loaded, each channel takes one survivor every four cycles, so
64 tags cover 64 x 4 = 256 cycles. Less those four cycles and a margin for
parked completions and uneven channel turns, one fold a cycle holds for read
round trips up to about 240 cycles.
With 16 command credits the channel must return each credit within 64 cycles
of taking the command. When the survivors of a row fall unevenly on the
channels, the busiest channel limits the rate. A row whose survivors are all
on one channel folds at about 64 units per round trip.

Timing at 1 GHz
---------------

The period is 1,000 ps and the setup uncertainty 30 ps, so a cycle holds
970 ps at the slow corner, about 18 to 22 levels of simple logic. The port
budgets are absolute figures, so the block keeps 555 ps of a west input's
cycle and 445 ps of an east input's. The SRAM clock-to-output is 218 ps at
the typical corner and its setup 50 ps. The slow corner's estimate puts the
clock-to-output at 334 ps (derate 1.53), which leaves a bank read about
640 ps. Every path into or out of an
SRAM has a flop on the other side, with the collar mux and a little logic
between.

* Recheck address: ``rck_unit`` flop, bank decode and port mux, collar mux,
  SRAM pins, with 50 ps of setup at the macro.
* Recheck data: SRAM read data, forwarding merge (row compare registered
  earlier), kill, 128:1 bit select, the bank's ``rck_hit`` flop, all next to
  the bank's pins.
* Recheck record: the eight bank flops, the 8:1 OR along the bank row, the
  map queue's port register mux and the register file's write data.
* Scan data: SRAM read data, merge, capture register. The 16-bit group mux
  and the extractor's rank logic start from the capture register's flops.
* In-flight and map queue reads land in a flop before any other logic.

No functional path into or out of an SRAM has a timing exception in any
mode, and the BIST paths are timed at the core period with the collars in
place. The
enables of the macro clock gates are timed like any other path: the collar's
port enable reaches the gate's latch before the rising edge, with no
exception in any mode.

After global placement (run place-1, commit 5cc6c62) the block met the period
at the slow corner with ideal clocks, with a worst slack of +12.3 ps. The worst
paths are the extractor's rank counters (``u_gather.count_block``) and the
program queue's ready, which carries the credit arithmetic. On the routed
layout with propagated clocks, the sign-off run signoff-4 reads a setup slack of
+64.5 ps at the slow corner and a hold slack of +12.3 ps at the fast corner in
every mode. SLVT cells are 2.7% of the placed cells. Every path through a macro
rests on SRAM views characterized at the typical corner only, so its slack is
an estimate.

Clocks, resets and modes
========================

==============  =====================================  ==============================
Clock           Period                                 Source
==============  =====================================  ==============================
``clk``         1.0 ns (1 GHz), 10 ns in shift         port ``clk``, north edge middle
``ring_clk``    5.0 ns (200 MHz), 10 ns in shift       port ``ring_clk``, asynchronous
==============  =====================================  ==============================

Setup uncertainty is 3% of each period (30 ps, 150 ps, 300 ps in shift) and
hold uncertainty 8 ps. Setup is timed at the slow corner (SS, 0.63 V, 100 C)
and hold at the slow and fast corners, with 5% OCV on cells and nets. The
900 MHz grade has a period of 1.111 ns and a setup uncertainty of 33.4 ps.
The mode's variables ``CORE_PERIOD_PS`` and ``CORE_SETUP_MARGIN_PS`` give
both figures to the constraints, and nothing else in them follows the
period: every port budget, the 444 ps scan budget included, is absolute.

The SRAM views are characterized at the typical corner only, so the other
corners are estimated from the kit's own flop. At the slow corner the macros'
late derate is the SS/TT ratio of the clock-to-output of ``SDFHx1`` (RVT) at
the first point of its tables, 1.523 on the falling output (70.9/48.2 ps
rising, 71.8/47.2 ps falling), rounded up to 1.53. At the fast corner their
early derate is the FF/TT ratio, 0.707 on the falling output, rounded down to
0.70. The other side of each corner keeps 10%. ``scripts/sram_derates.py``
reads both ratios from the kit's Liberty and checks the constraints against
them. Every SRAM figure remains an estimate.

The macros' own setup and hold checks (50 ps in the views) are estimated the
same way, as check derates in ``constraints/sram_checks.sdc``. The timer
scales setup checks by the late check factor and hold checks by the early
one, so both factors are above 1. At the slow corner the setup checks take
the SS/TT ratio of the flop's setup on pin D, at the table points that
bracket the slews measured at the macro pins of the release 2.0 layout
(``runs/macro_pin_slews_2.0.tsv``). The clock pins see 62 to 65 ps on the
rising edge and the data pins 19 to 155 ps, so the points are a clock slew of
40 and 80 ps and a data slew of 10 to 160 ps, on both constraint edges and
every condition of the pin. A point is taken only where the flop's typical
setup is 10 ps or more. Below that the setup is a small difference of the
flop's data and clock paths, so its ratio (2.35 at 6.8 ps, negative where the
table crosses zero) says nothing about a 50 ps check. The largest ratio
taken is 1.723 (18.4/10.7 ps at a data slew of 10 ps and a clock slew of
80 ps), so the factor is 1.73, above the clock-to-output derate of 1.53 that
is its floor. The flop's hold changes sign across its tables and gives no
ratio, so the hold checks at the fast corner take 1.10, as does the other
check of each corner. A session that holds both corners takes 1.10 and 1.73.
The macros' setup is then 86.5 ps at the slow corner and their hold 55 ps at
the fast one. ``scripts/sram_derates.py`` derives both lines and checks the
file, and after each sign-off it checks that the slews of the layout still lie
in the bracket.

Synthesis and the layout stages read the mode constraints without these check
derates, as release 2.0's layout was built, and sign-off, the hand-off views
and the critical-path report read them after each mode's file. A later base
should put them in the layout's constraints too.

The delay derate scales the macros' clock to output but not their output
slew. On release 2.0's layout the worst bank read loses 0.7 ps when the bank
macros' output slews are scaled by 1.53 as well (58.9 to 58.2 ps, func at the
slow corner, ``scripts/critical_paths.tcl``), so the estimate leaves that out.

Both resets are asynchronous active-low pins, synchronized in their own clock
domain by three flops and used as synchronous resets, because no ASAP7 scan
flop has an asynchronous reset. Port flops are reset from the second stage
and the logic from the third, so a port enters reset one cycle before the
logic behind it and leaves it in the same cycle. No port shows ready or valid
in a cycle in which its logic is reset. In ``test_mode`` both synchronizers
are bypassed and the pins reset directly, so the tester controls the resets.

The minimum lengths are set by the ring bridge. ``rst_n`` must be held for at
least 48 ``clk`` cycles (48 ns, 53 ns at 900 MHz). That covers the three synchronizer stages and
a whole four-phase transfer caught by the reset, whose ring side needs about
seven ``ring_clk`` cycles (35 ns) for the acknowledge to be seen, the request
to fall and the acknowledge to follow it. ``ring_rst_n`` must be held for at
least 10 ``ring_clk`` cycles (50 ns). That covers the three synchronizer
stages, the core's acknowledge falling after the request is cleared, and the
two-flop synchronizer that brings it back, so the ring side leaves reset
idle. What each reset does alone is specified in *SCF interface*.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 1.0 ns (1.111 ns at 900 MHz), ``ring_clk`` 5.0 ns
     - ``scan_en`` 0, ``test_mode`` 0. BIST paths stay timed at the core
       period.
   * - ``bist``
     - as ``func``
     - ``scan_en`` 0, ``test_mode`` 0, the BIST enable register
       (``bist_enable`` in ``u_bist``) 1
   * - ``shift``
     - both 10 ns, timed together
     - ``scan_en`` 1, ``test_mode`` 1

The ring crossing is bounded by a maximum delay of one core period
(1,000 ps, clock latency ignored) in both directions between ``clk`` and
``ring_clk``, in ``func`` and ``bist`` only, with hold not checked. It is
qualified by the handshake, so the payloads need no synchronizer. In
``shift`` the two clocks are timed together. The reset pins have an input
delay of 0 and a maximum delay of one core period to the logic they reach,
again with hold not checked, in every mode. Every exception in the
constraints carries its reason.

The reset pins are synthesized as timed inputs. Synthesized as asynchronous
inputs, the test-mode bypass of each synchronizer became a hazard-free
multiplexer whose consensus term let ``rst_n`` reach about 1,600 flops around
the synchronizer even with ``test_mode`` at 0, and the reset crossing check
failed on it. The reset crossing is judged in ``func``, where the
synchronizers alone act.

The scan flops are swapped in after the floorplan, and 16 chains of 681 or
682 flops are stitched by location after the first global placement. The
chains run in strips from west to east, each down and back up, so both ends
of every chain are on the north side. In a chain that holds ``ring_clk``
flops these come first, then one lockup latch (``DLLx1_ASAP7_75t_R``, clocked
by ``ring_clk`` and open while it is low), then the ``clk`` flops. Every scan
output is therefore launched by a ``clk`` flop. The opposite order left four
chains with ``ring_clk`` flops on their scan outputs, which the crossing check
flagged. No chain ends on the first stage of a synchronizer. Clock gates take
``scan_en`` on their test enable.

Floorplan
=========

The outline was sized from the synthesized netlist at RTL freeze (commit
857a003), and the figures below are those of run place-1 (commit 5cc6c62), the
first placement of the whole block at W = 4. Since then the core and margin are
fixed numbers in ``flow/settings.tcl``, so that a later netlist is placed in
the same outline. The floorplan stage reports the starting utilization of the
netlist that it places, and the floorplan check holds it within one point
below and two points above 50%.

Area and outline
----------------

========================  =====  ============  ==========
Macro                     Count  Size (um)     Area (um2)
========================  =====  ============  ==========
``fakeram_256x128``       8      16.72 x 84.0  11,236
``fakeram7_128x64``       4      16.72 x 21.6  1,445
``fakeregfile_128x64``    2      8.36 x 33.6   562
``fakeregfile_64x64``     4      8.36 x 28.0   936
total                     18                   14,179
========================  =====  ============  ==========

The cells of the synthesized netlist take 8,686 um2 when every flop is counted
at the area of its scan twin, which replaces it right after the floorplan.
With the macros and 50% starting utilization the core is (8,686 + 14,179) /
0.5 = 45,730 um2. At 1.5:1, long east-west, and rounded to the site and row
grid, that gives a core of 261.85 x 174.69 um. A margin of 1.08 um on every
side makes the die 264.01 x 176.85 um (46,689 um2). The plan, from an estimate of 6,000 um2
of cells, had a core of about 246 x 164 um.

After placement, with port buffers, repair buffers and tap cells added, the
utilization is 51.3% of the core.

Placement
---------

Every macro has a 2 um keep-out, in which the rows are cut and a placement
blockage keeps global placement off the pin edges. Tap cells are placed every
25 um.

* The eight banks form one row along the south edge, flush with it, in pairs
  (0, 1), (2, 3), (4, 5) and (6, 7). Even banks are mirrored (MY) and odd
  banks are placed R0, so each pair's pin edges face an 18 um channel that
  holds both banks' pipelines, row words and capture registers. The pairs
  stand back to back. All macro pins are on one edge on M4, so orientation
  decides which side a macro serves. The row is 8 x 16.72 + 4 x 18 = 205.8 um
  long and 84 um tall, which leaves 90.7 um of core height above it.
* The four channel slices stand along the east edge, channel 0 southmost,
  each centred in its quarter of the core height (43.7 um). In each slice the
  program queue is mirrored with its pin edge 15 um from the east core edge
  (a 10 um logic channel and a 5 um port strip), and the in-flight memory
  stands back to back with it on the west. A slice is 8.36 + 16.72 + 15 =
  40.1 um wide, so about 16 um remain between the bank row and the in-flight
  memories.
* The age list memory is centred over the middle of the bank row, at 55% of
  the height above the row. The bitmap front end, the gather extractor and the
  fold scheduler are placed around it, which keeps the 128 converging group
  bits short.
* The map queue memory is 20 um from the west edge and 5 um below the north
  edge. The allocator, the host and invalidation input logic and the map
  output register are placed in the north-west, beside the west pins.
* The ring node, registers and BIST controller are placed under the ring
  pins on the north edge.

The plan estimated 750 to 850 um2 of cells in each 18 x 84 um pair channel,
a density of 50 to 56%. Run place-1 recorded only the utilization of the whole
core, not the density or congestion around each pair.

Pins
----

=====  ========================================  =====  ========================================
Side   Ports                                     Pins   Place on the edge (route-5)
=====  ========================================  =====  ========================================
west   host, invalidation, map record            152    y = 87.18 to 149.20 um, 0.41 um apart on
                                                        average, on M4
east   channels 0 to 3, channel 0 southmost      796    199 pins in 41.6 um of each 43.7 um
                                                        quarter, 0.21 um apart, on M4
north  ring, ring and core clocks and resets,    142    groups from x = 0.78 to 263.15 um, on M5
       scan, ``test_mode``
=====  ========================================  =====  ========================================

The west region starts 2 um above the bank row, and the pin placer orders the
pins inside each region, so their exact places move with the netlist. Pins
are at least two tracks (0.096 um) apart. ``clk`` is at the middle of the
north edge. *SCF integration notes* gives every group's span.

Metal and power
---------------

Signals route on M2 to M7 and clocks on M4 to M7. Macros block M1 to M4, so
only M5 to M7 cross them. A third of the M7 tracks are reserved for the top's
flash-channel buses, 64 tracks of every 192. M7 runs north-south at a 64 nm
pitch, so that is a 4.096 um band every 12.288 um. Over the 264.01 um die
these are 22 bands holding 1,408 of 4,125 tracks (34.1%). They are blocked in
the layout and left open in the abstract.

The grid uses M1 and M2 rails and M5 straps (0.12 um wide, 0.072 um apart). The
M5 straps are laid in VDD and VSS pairs in the open part of each band period, so
no supply via sits in a reserved band. The open part has room for four pairs.
Over the cells the grid takes the outer two. Each macro has its own grid with
all four pairs, 0.312 um wide, which pick up its M4 pins. Above them, M8 straps
of 1.6 um every 8 um and M9 straps of 1.6 um every 24.576 um form the mesh, and
the M9 straps are the block's power pins. The M5 to M8 via stacks have five
rows of cuts, which keeps their M6 pads 0.51 um tall, inside M6's 0.64 um
maximum width.

Static IR drop is held to 2.5% per rail, 17.5 mV at the nominal 0.7 V, with
2.0 mW on each 256x128 macro and 1.0 mW on each other macro (26 mW of macro
load in all). In release 1.0 the block drew 101.7 mW on the sustained workload
(signoff-11). Of that, 26.0 mW was the fixed macro load above, 60.7 mW the
macros' own Liberty power, almost all of it charged on their clock pins at
every edge, and 15.0 mW the logic (``runs/power.rst``). With the macro clock
gates of release 1.1 the block draws 57.7 mW (signoff-14): the same 26.0 mW
of fixed load, 17.2 mW in the macros and 14.4 mW of logic. The
project's own goal is 76 mW, 25% below release 1.0. Even so, a 64x64 register
file with the fixed load draws 2 to 4 mW in 8.36 by 28 um, so the macros set
the drop, and their grid is the densest. The
sign-off run signoff-4 reads 1.16% on VDD and 1.08% on VSS, worst at the map
queue (``runs/power_grid.rst``).

Compact floorplan
-----------------

The compact derivative places the same netlist in a die a fifth smaller, for a smaller slot
in the top. It is signed off at 1 GHz beside the requirements' outline, which stays the
hand-off of record and keeps its 50% start. The derivative's starting utilization is its own
figure, and the floorplan check holds it to 62% to 66%.

The largest core on the site and row grid whose die stays within 37,350 um2 at 1.5:1 is
234.684 x 155.52 um (4,346 sites and 576 rows). With the 1.08 um margin the die is
236.844 x 157.68 um, 37,345.6 um2. The 9,085 um2 of cells and the 14,179 um2 of macros take
63.7% of the core at the start.

2.0's arrangement does not fit this core. Its bank row is 205.8 um long, the floorplan
keeps at least 8 um between bank 7 and the in-flight memories, whose pins face that gap, and
the channel slices are 40.1 um wide, 253.9 um in all against 234.7. Narrower pair channels
do not help. A pair channel of width *w* leaves *w* - 6 um of row run between the two 2 um
keep-outs and the 1 um spare clearances on either side, and a spare group needs 8.1 um, so a
channel under 14.1 um strands the bank flops at the bottom of the row far from any spare.
The south band is therefore budgeted as follows.

==========================  ==========  ================================================
Item                        Width (um)  Reason
==========================  ==========  ================================================
8 banks                     133.76      16.72 um each, flush with the south edge
4 pair channels             72.0        18 um, 12 um of row run for a spare group
bank row                    205.83      ends at x = 206.91 after rounding to the sites
keep-out east of bank 7     2.0         bank 7's east edge has no pins
east strip                  26.9        channels 0 and 1 port logic, 84 um tall
total                       234.7       the core width
==========================  ==========  ================================================

The four channel slices stand north of the bank row, in two columns. The data flow sets
the order. Channels 2 and 3 have their pins in the northern half of the east edge, so their
slices stand at the east edge as in 2.0, each program queue facing east. Channels 0 and 1
have their pins beside the bank row, where no slice fits, so their port logic takes the east
strip beside the pins and their memories stand west of channels 2 and 3. Each column keeps
the 2.0 slice, the in-flight memory back to back with the program queue, 25.08 um wide.

==========================  ==========  ================================================
Item (east to west)         Width (um)  Reason
==========================  ==========  ================================================
logic and port strip        22.4        at least 15 um as in 2.0, more where the
                                        in-flight memory is moved to the band grid
column of channels 2 and 3  25.08       queue and in-flight memory
pin-facing gap              11.8        at least 10 um between the pins of channel 0
                                        and 1's queues and channel 2 and 3's in-flight
                                        memories
column of channels 0 and 1  25.08       queue and in-flight memory
north-west band             150.3       gather extractor, age list, bitmap front end,
                                        allocator, fold scheduler, registers, ring node,
                                        map queue and BIST controller
==========================  ==========  ================================================

Each in-flight memory starts 0.1 um west of the end of an M7 band. An 8.36 um memory
across a band holds one M5 strap pair of its macro grid, and the grid lost the only VDD vias
of such a memory in the first trial. Placed after a band, it covers the whole open part of
the period and holds all four pairs. The lower slices start 5 um above the bank row (two
keep-outs and a row of clearance), and the upper slices end 6 um below the north edge,
which leaves room for the cells under the north pins. Between the two slices of a column
only the keep-outs remain at the in-flight memories, and 11.1 um at the queues.

The age list stays over the middle of the bank row at 55% of the band's height. The map
queue stands against the north edge, 20 um from the west edge, because a strip of rows
above it would lie between two M8 straps and cut its M5 straps off from the grid. The
narrower die shortens the gather extractor's 128 converging group bits and the recheck OR
across the bank row, and makes the channel 0 and 1 port paths longer, from the east strip up
to their memories.

Pins keep the requirements' sides and order. West pins keep their places (y = 87.18 to
148.33 um). Each channel's 199 east pins are 0.192 um apart, four M4 tracks, in 38.0 um at
the middle of its 39.42 um quarter of the edge. North pins keep their order at x scaled by
236.844 / 264.006, at least two M5 tracks apart, with ``clk`` at the middle of the edge.
The die is 19.27 band periods wide, so 19 whole M7 bands and a 3.33 um band cut at the east
edge hold 1,269 of 3,701 tracks (34.3%). The supply grid is the same design as on the
requirements' outline.

Wide derivative
===============

The wide derivative (``scf_wide``) holds the validity bitmap in four ``fakeram7_256x256``
banks (1RW, 256 words of 256 bits, 33.25 x 84 um) in place of eight 256x128 banks, so the
block has 14 macros. The ports and their protocol, the units, the ten other macros, the
modes, the clocks, the ring, the scan chains and the spare groups are those of the 1 GHz
grade, and so are the outline, pins, M7 bands and supply straps, so a top can take either
block. The derivative's RTL differs only in four files that its own design file lists
(``design_wide.json``): the bitmap (``scf_vbm_wide.v``, module ``scf_vbm`` with the
eight-bank port list), its bank (``scf_vbm_bank_wide.v``), the 256x256 wrapper and its BIST
collar. Every other file, and the netlist and layouts of the eight-bank block, stay as
released.

Mapping
-------

=====================  ==============  ============================================
Mapping                Rule            Reason
=====================  ==============  ============================================
channel                ``index[1:0]``  as in the eight-bank block
bitmap bank            ``index[1:0]``  bank *c* takes channel *c*'s sets alone
bit in the bank word   ``index[9:2]``  a stripe is one 1,024-bit row over the banks
bitmap row             stripe          one SRAM word per stripe in every bank
=====================  ==============  ============================================

Unit ``0x152C`` (stripe 5, index 300) goes to channel 0 in both blocks. In the eight-bank
block its valid bit is bit 37 of row 5 in bank 4. In the wide derivative it is bit 75 of
row 5 in bank 0. A scan still finds it in group 2 at ``group_bits[69]``.

Bank equals channel, so each bank takes the sets of one channel, at most one a cycle, and
keeps one set port, as each eight-bank bank does with its one channel (*SCF design
review*, section Review of release 4.0, D1). Under any mapping that puts units of several
channels into one bank, those channels can complete units of that bank in the same cycle,
up to four sets against one port, and completions cannot be refused. With four banks and
four channels, ``index[1:0]`` is the only mapping that avoids this, up to a renaming of the
banks. For example, with bank = ``index[3:2]`` the ``burst`` run, which completes units
``(j << 3) | (c + 4*half)`` on all four channels in one cycle for 512 cycles, puts all four
into bank ``{j[0], half}``. That is two sets a cycle on average against one port, and 256
sets behind after 256 cycles. The ``race`` run's four completions of one cycle (units
``0x00205``, ``0x00600``, ``0x00602`` and ``0x00603``) would put three sets into bank 0.

The gather extractor still takes 128 bits a group (units 128\ *j* to 128\ *j* + 127) in
the eight-bank order, where ``group_bits[16b + k]`` is the unit at offset 8\ *k* + *b* of the
group. In the wide bank the unit at offset *o* is bit 32\ *j* + (*o* >> 2) of bank *o* & 3,
so each bank drives a 32-bit 8:1 group mux and the bitmap's top level only permutes the
wires.

Wide bank
---------

The bank is the eight-bank block's bank at twice the width: two 256-bit flop row words for
the window, a queue of four invalidations, one 256-bit pending word, a 256-bit scan capture
and a queue of two count reports. The port order, the visibility rules, the row compares
and the cycle of every step are unchanged. The 8-bit row compare and the 256-bit merge of
the pending word stay in the cycle after the read, so forwarding keeps its cycle. The
recheck takes a 256:1 bit select in that cycle into the bank's ``rck_hit`` flop, and the OR
across the row shrinks from eight bank flops to four.

========  ================================================================
Cycle     Recheck issued in cycle *x* to wide bank *b*
========  ================================================================
*x*       ``rck_valid`` and ``rck_unit`` from the fold engine's flops, bank
          decode of ``index[1:0]`` and SRAM pins, with the kill and forward
          compares registered at the end of the cycle
*x* + 1   SRAM read data, 256-bit pending-word merge, kill of queued
          invalidations and 256:1 bit select on ``index[9:2]`` into
          ``g_bank[b].u_bank.rck_hit``
*x* + 2   OR of the four bank flops (``u_vbm.rck_hit``, a wire), record
          formed in the fold engine's stage 4 and pushed to the map queue
========  ================================================================

The hazards of *Recheck bit stage* hold as stated there, so the merge and the kill stay
ahead of the bank flop. The 256:1 select has one 2:1 level more than the eight-bank
block's 128:1 select, and the OR one level less. On the wide layout the recheck class
reads +96.4 ps of setup against 3.0's +155.4 ps, and the record path gains from the
shorter OR (``runs/wide_trial.rst``).

The bitmap's per-bank outputs keep eight positions. ``retire_ack`` repeats bank *k*'s
acknowledge at bits *k* and *k* + 4, because the allocator waits for all eight. The change
reports (``win_*``) read 0 at bits 4 to 7, because the allocator adds them up. The room
rule of ``inv_ready`` is per bank and holds for four banks as written.

Bank port budget
----------------

With four banks each port carries twice an eight-bank port's share. At the sustained rates
a bank spends on average a quarter of its cycles on rechecks (one a cycle over four banks)
and a quarter on invalidation reads and writes (one invalidation every two cycles, each a
read and a write, over four banks), plus one scan read and one retire write per stripe.
That is about half the port, against a quarter in the eight-bank block.

========================================  ==================  ==================
Port load of one bank                     Eight banks         Four wide banks
========================================  ==================  ==================
Rechecks, sustained                       0.125               0.25
Invalidation reads and writes, sustained  0.125               0.25
Sets                                      none (flop words)   none (flop words)
Scan reads and retire writes              1 each a stripe     1 each a stripe
Rechecks in a burst of one channel        up to 1             1
========================================  ==================  ==================

Read completions can arrive back to back on one channel, and each puts a recheck on that
channel's bank in every cycle of the burst. The recheck takes the port first, so the
bank's invalidation reads wait, its queue of four fills with the invalidations that arrive
for it (about one in eight cycles at the sustained rate), and ``inv_ready`` falls for the
whole block until the burst ends and the queue drains, as the eight-bank specification
already accepts. A scan read waits too, at most the burst's length. The invalidation rate
of one every two cycles is therefore a sustained figure over the workload, which the bench
measures on every workload seed, and bursts only delay it. The ``race`` and ``burst`` runs
put one set a cycle on each bank, which the flop words take without the port.

The locked ``race`` run makes such a burst on both blocks. It returns at least twelve held
read-backs of units with ``index[2:0]`` = 2 on channel 2, one a cycle, and these units are
in bank 2 of either block, so bank 2's port serves a recheck in every cycle of the burst.
Six invalidations of the burst's last units are offered during it, more than the queue
takes while rechecks hold the port, so ``inv_ready`` falls. Every one must be accepted, and
the reference judges each record by the recheck rule.

A queue deeper than four entries would hold more invalidations through a burst, but each
entry adds a 256-bit decode to the scan and recheck merge, the bank's longest logic. It is
therefore a fix for a measured shortfall, not a default. The measurement that would call
for it is an ``inv_per_kcycle`` below 500 on a workload seed of the derivative, with the
refused cycles traced to a bank whose full queue waited behind rechecks. The wide
sign-off reads 500 in the lowest of the workload's five windows (signoff-54), so the queue
stays at four.

BIST
----

The sequencer is unchanged and broadcasts to 14 collars. ``BIST_FAIL`` keeps the bit
positions of the eight-bank block, so banks 0 to 3 are bits 0 to 3 and bits 4 to 7 read 0
(*SCF register map*, section *BIST*). March C- still takes 2,564 cycles from start to done.
The wide collar compares each 32-bit group of the read word into a sticky fail flop of its
own and reports the OR of the eight flops. A registered compare stage would set the fail
flop one cycle after ``done``, and a ``BIST_STATUS`` read sampled in that cycle would show
done without the last read's fail. The group flops take the same clear and are set in the
same cycle as the base collar's single flop, so the result is exact, and the compare into
each flop is a 32-bit OR instead of a 128-bit one. The plan allowed a registered compare,
since the result is read over the ring much later, on the condition that March C- stays
exact, ``done`` and the ring read see every read's result, and BIST mode closes at the core
clock with no timing exception. The group flops meet it without a stage, and the wide
sign-off's ``bist`` mode reads +59.0 ps (signoff-54).

Macro power for supply drop
---------------------------

Each 256x256 bank counts 4.0 mW and every other macro 1.0 mW, because a wide bank holds
the bits and carries the traffic of two 256x128 banks (2.0 mW each). The fixed macro load
is 26 mW in both blocks.

Bank model
----------

``bank.m`` models one bank cycle by cycle (*Verification*). The wide bank keeps every
resource that the model has, and its inputs in a cycle are still at most one set, one
invalidation and one recheck. The model offers any of them in every cycle, so a wide port's
doubled load and a recheck in every cycle of a burst are inside what it explores. The width
changes only the row, for which the model's ``BITS`` stands. A wider row lets more units of
one row be in the pipeline at once and lengthens the longest burst of rechecks.

``make model-wide`` runs ``bank.m`` with three bits a row. Three distinct units of one row
can then hold the pending word, a queue entry and the recheck together, and rechecks can
hold the port for six cycles against the model's queue of two. Four bits, the proportional
row, are out of reach. At three bits the drain property would take hours in its own pass,
so the wide run checks every assertion and the invariant, and the drain property stays with
the two-bit run (``runs/models.rst``).

===============================  ============  ==============  =========================
Run (``make``, two threads)      Row           States          Result
===============================  ============  ==============  =========================
``model``, ``bank.m``            two bits      185,010         no error, drain property
                                                               proved, in 108 s
``model-wide``, ``bank.m``       three bits    4,759,371       no error, drain property
                                                               left out, in 2,208 s
``model-wide``, the eight        three bits    1,526 to        each fails on an
weakened variants                              68,662          assertion, as expected
===============================  ============  ==============  =========================

The runs are those of commit 370e25b, recorded in ``runs/models.rst``.

Wide floorplan
--------------

The wide derivative keeps the requirements' outline, pin table, M7 bands and supply straps,
and only the bank row changes. Its four banks stand along the south edge in two facing pairs,
bank 0 (MY) and bank 1 (R0), then bank 2 (MY) and bank 3 (R0), so that each pair's pin edges
face one shared logic channel and banks 1 and 2 stand back to back.

The pair channel was budgeted from its pins and cells before the first placement. In 3.0 an
18 um channel serves two 256x128 pin edges (267 signal pins each, 0.288 um apart) and two
banks' pipelines and collars (688 flops each after scan). A 256x256 bank has 523 signal pins
on the same 84 um edge, 0.144 um apart, and its pipeline and collar hold 1,213 flops, so a
pair channel carries twice the pins and 1.8 times the flops of a 3.0 channel:

==========================================  ================  ================
Pair channel                                3.0 (8 banks)     Wide (4 banks)
==========================================  ================  ================
Pin edges, signal pins                      2 x 267           2 x 523
Pin pitch on M4                             0.288 um          0.144 um
Bank flops served (scan flops)              2 x 688           2 x 1,213
Flop area served                            504 um2           887 um2
Channel width                               18.0 um           36.0 um
Channel area between the pin edges          1,512 um2         3,024 um2
Flop area per channel area                  33%               29%
==========================================  ================  ================

Doubling the channel keeps the pins per um of channel and the flop area per channel area
at 3.0's figures, whose channels were 24% to 33% full after routing. A narrower channel would
put the two 256-bit read and write buses of a pair through less than 3.0's width per bus.

The row is then 4 x 33.25 + 2 x 36.0 = 205.0 um, against 3.0's 205.8 um, and leaves about
16 um before the in-flight memories, so the channel slices keep the east column as in 3.0,
and the age list, the map queue and the slices stand where they stood. The macro area is
14,114.7 um2 against 14,178.6 um2. The floorplan stage measured the wide netlist at 49.1%
of the core at the start, within the requirements' 49% to 52% (*Wide derivative: trial and
closure* gives the runs).
The floorplan check (``make check-floorplan OUTLINE=wide``) holds the arrangement, the 36 um
channels and the starting utilization.

Cell budget
===========

The plan budgeted 45,000 cells at W = 8 against a target of 45,000 to 50,000.
Trial synthesis of the whole block at the slow corner, with registers kept,
scan twins excluded and clock gates kept (runs trial-w4, trial-w8 and
trial-w16 in ``runs/runs.csv``, described in ``runs/trial_synthesis.rst``),
counted the following.

====  ======  =========  ====================
W     Cells   Registers  Area with macros
====  ======  =========  ====================
4     57,986  10,899     21,677.5 um2
8     61,579  10,999     21,971.3 um2
16    65,036  11,338     22,353.8 um2
====  ======  =========  ====================

Every width is above the plan, so W = 4 is the width nearest it, and the
scan bound becomes 1,024/4 + 32 = 288 cycles. W remains a parameter of
``scf_gather`` and reads back in ``CONFIG``, with 4 to 16 accepted.

At W = 4 the block is 57,986 cells against the plan's 45,000, about 29% over.
The excess sits mainly in two places, counted unit by unit in the same trial.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Unit
     - Plan
     - Trial synthesis
   * - bitmap, 8 banks with row words, capture, queues
     - 17,000
     - about 31,800 with the collars
   * - fold engine, map queue, program queues and allocator
     - 9,000
     - about 12,200 without the allocator
   * - gather extractor
     - 8,000
     - not counted alone
   * - BIST controller and collars
     - 5,000
     - not counted alone
   * - ring node, bridge, registers and counters
     - 4,000
     - not counted alone
   * - age list and fold scheduler
     - 2,000
     - not counted alone
   * - total
     - 45,000
     - 57,986

The merge of the four queued invalidations into every recheck and scan read,
added by the second review (S2), costs 4,000 to 5,000 of the bitmap's cells.
The plan's rows for the fold engine and for the allocator and program queues
are merged here to compare them with the trial. The placed netlist of run
place-1 has 64,715 cells, which include the cells that placement adds.

The planned size is therefore corrected to the trial count at W = 4: 57,986
cells, 29% above the first plan's 45,000. The bitmap (about 14,800 over its
budget) and the fold engine with the queues (about 3,200 over) hold the
excess. Every comparison of the block's size is made against this figure.
The park buffer, the first RTL change after freeze, adds 2,455 cells in trial
synthesis (*Fold engine and record pipeline*), and the sign-off netlist of
release 1.0 has 61,282 cells, 5.7% above the corrected plan (signoff-11).
The clock gates of release 1.1 bring it to 61,700, 6.4% above (signoff-14).

Spare cells
===========

From release 1.2 the base layers hold groups of spare cells, so that a
functional change after the masks are made needs new metal and vias only. A
group holds what a change to the register map, a counter, a comparator or a
state bit typically needs.

=========================  =====  ==========================================
Cell                       Count  Use in an ECO
=========================  =====  ==========================================
``INVx1``                  2      inversion, the select of the mux
``NAND2x1``, ``NOR2x1``    2 + 2  decode and compare terms
``NAND3x1``, ``NOR3x1``    1 + 1  wider decode in one level
``AOI21x1``, ``OAI21x1``   1 + 1  set and clear terms of a state bit
``XOR2x1``                 1      compare and count bits
``AO22x1``                 1      2:1 mux with one inverter, since the kit has
                                  no mux cell
``BUFx2``                  1      hold delay, the size that hold repair uses
``SDFHx1``                 2      state bits
``TIELOx1``, ``TIEHIx1``   1 + 1  tie-off of the inputs, constants for an ECO
=========================  =====  ==========================================

Every cell is of the regular Vt, like most of the logic. The layout of release
1.2 (route-7) has 66 groups, 1,122 cells in all, of which 990 are spare gates
and flops (1.6% of the 61,718 cells of synthesis) and 132 are tie cells. The
flow stops if reach needs more than 68 groups, which with their tie cells are
1.9% of the synthesized cells.

The groups follow the data flow. Each unit gets a share roughly in proportion
to its registers, with at least one group, and its groups stand where its
registers cluster after the first global placement. The clusters are found by
k-means over the unit's flops, and each centre then moves to the flop nearest
it, so it lies in the standard-cell area. The group is fixed on the nearest
run of free sites in the rows, found by query, at least 1 um outside every
macro keep-out and outside the age list's wider pin-side keep-out.

======================================  ======
Unit (register names)                   Groups
======================================  ======
bitmap banks (``u_vbm.g_bank``)         12
bitmap front end (rest of ``u_vbm``)    2
gather extractor (``u_gather``)         6
fold channels (``u_fold.g_chan``)       8
fold engine (rest of ``u_fold``)        2
program queues (``g_progq``)            4
age list and fold scheduler             4
(``u_age``)
allocator (``u_alloc``)                 3
registers (``u_regs``)                  3
ring node (``u_ring``)                  2
map queue (``u_mapq``)                  2
BIST controller (``u_bist``)            1
reach                                   17
======================================  ======

Clusters leave the outliers of a spread unit far from any spare, such as the
ring node's port flops at both ends of the north edge. So the register, or
port pin, furthest from every group then gets a group of its own, until all
are within 24 um of a group centre at the first placement. Port pins count
because port flops move next to their pins in the second placement.

The reach is bounded by the delay of the wire that an ECO adds. A spare at
distance *d* from a register takes about 2\ *d* of wire out and back on M4 or
M5, driven by the spare itself. With the spare's drive resistance *R* from the
slow Liberty (6.4 to 6.7 kOhm for the x1 gates, 7.7 kOhm for the flop),
the wire's 20.3 Ohm/um and 0.19 fF/um, and the 0.51 fF of a flop's D pin,
that adds 100 ps, 10% of the 1 GHz period, at 35.4 to 36.5 um for the gates,
56.7 um for the buffer and 31.4 um for the flop (at 900 MHz, 111 ps gave 39,
62 and 35 um). An ECO's new logic of up to five x1
levels (45 to 80 ps each at SS) between two flops then still closes with the
wire. ``scripts/spare_distance.py`` measures the distance from every register
to the nearest free spare of each type, by unit, and fails above these bounds.
A spare is free while its inputs hang on its group's tie nets and nothing else
(for a flop, its D pin), so the spares that a metal ECO has used drop out, and
a used flop counts as a register. On
route-7 the worst distance is 29.7 um (``OAI21``, map queue), and the 95th
percentile is at most 18.6 um over the block and 24.5 um in any unit. The flop comes closest to its bound, at 27.1 of
35 um.

Every input of a spare is tied to its group's ``TIELOx1``, and every output
is left open. The ``TIEHIx1`` output is a net of its own with no load. Spares
are named ``spare_g<NN>_<kind>_<index>`` (``spare_g07_nand2_1``), and the tie
nets ``spare_g<NN>_low`` and ``spare_g<NN>_high``. The gates, the tie cells
and the tie nets are marked dont_touch, so that no repair step resizes,
buffers or removes them. The flops are not, because the tree builder must
connect their clock pins.

The spare flops are clocked from ``clk`` and stitched into the 16 scan chains
like every other flop, with ``scan_en`` on SE and D on the tie net. The base's
scan test then shifts through them, and an ECO rewires only D and the output.
Unclocked flops off the chains would need a new branch of the clock tree and
a new chain hop in metal, which changes the balanced tree, the chain lengths
and the tester's patterns all at once. The 132 flops bring the chains to
11,194 flops, 699 or 700 a chain.

Verification
============

The ordering between sets, invalidations, scans, rechecks, map records and
stripe reuse is the core of the block, so it is model-checked in two Murphi
models under ``model/``, at the smallest size at which requests collide.
``make model`` runs them outside CI, each with a five-minute limit, together
with weakened variants that must each fail. The bits of ``bank.m`` are a scalarset, so the
model checker keeps one state for every order of the bits, and ``make model-wide`` runs it
with the wide derivative's row (*Wide derivative*, section Bank model).

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Model
     - Scope and size
     - Variants expected to fail
   * - ``fold.m``
     - Message level: FTL, allocator, channel with any reordering, bitmap,
       fold engine with recheck, stripe reuse and the guard. 3 stripes of 2
       units, 2 LBAs, a window of 2 stripes.
     - ``COUNT_PIPELINE_SETS`` off (the R3 hand-off),
       ``GUARD_COVERS_INVALIDATIONS`` off (invalidations after the guard)
   * - ``bank.m``
     - One bank pipeline cycle by cycle: row words, invalidation queue,
       read-modify-write with the pending word, forwarding, port priority,
       the recheck bit flop, retire and count reports. 2 rows of 2 bits, 2
       slots, a queue of 2, 1 report entry.
     - ``FORWARD_QUEUED`` off (S2), ``HOLD_ON_FULL_REPORTS`` off (S3),
       ``SQUASH_AT_OPEN`` off (stale work at reuse), ``MERGE_AT_READ`` off
       (merge after the recheck flop), ``FOLD_WAITS_FOR_BIT`` off (stripe
       leaves fold with a bit in flight), ``KILL_QUEUED`` off (recheck
       without the kill), ``SCAN_MASK_AT_READ`` off (scan mask of the issue
       cycle), ``SCAN_MASK_REGISTERED`` off (scan mask of the merge cycle)

The models decide the following, and the RTL must agree.

* The FTL serialises writes to one LBA and applies map records with a
  compare on the old unit, in any order.
* Stale work of a row's previous use is dropped at open, and decrements of
  free stripes are ignored, as described under the count reports.
* A count is compared with the bitmap including the decrements still owed.
* ``bank.m`` gives the port to the retire write before the pending word
  write, where the RTL does the reverse. The RTL's order keeps a late pending
  write of a row's old use from overwriting a freshly retired row, which the
  drop at open also prevents. An invalidation in the model hits the pending
  word without the port unless that word is written in the same cycle.
* Neither model has the age list's ports, so the decrement hold rests on the
  RTL and the bench alone.
* ``bank.m`` checks every scan capture against arrival order at the bank's
  read cycle, so an invalidation that reaches the queue in that cycle must
  leave its bit set. A recheck in the cycle after the scan's issue delays the
  read, and a mask taken at issue then misses an invalidation queued in
  between. The model dequeues an invalidation when its read is issued and
  holds it beside the queue, where the RTL keeps it at the head until the
  merge edge. Both clear the bit of a scan read in the merge cycle.
* ``bank.m`` checks the recheck bit against arrival order when the flop is
  loaded and keeps only the flop's row after that, because nothing changes
  the flop's value. A stripe counts as done in fold only once its bit has
  left the flop. With one bank, the model cannot show the OR over the bank
  row, and the rule that at most one bank flop is set rests on the RTL and
  the bench.

The self-checking testbench under ``tb/`` is written from this specification
and *SCF interface*. It has a reference model of the stripe pool, the bitmap,
the valid counts, the fold order and the records. It sorts commands by program
unit and position before it checks the fold order, because commands of
different channels may leave out of that order. Every run ends
with a drain, in which the host stops at a stripe boundary and folding
continues until ``STRIPES_FREED`` equals the closed stripes, and then compares
the model with ``HOST_UNITS``, ``INVALIDATIONS``, ``MAP_UPDATES``,
``MAP_DROPS`` and ``STRIPES_EMPTY``. Its tests are selected by plusargs, and a
second test can follow the first in one run (``+then=``), because the sign-off
command takes twelve runs at most. ``+test=recheck`` runs after
``+test=stop``, ``+test=init_completions`` after ``+test=reset_both``,
``+test=parked_completion`` after ``+test=inv_stream`` and
``+test=scan_rechecks`` after ``+test=random``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``+test=workload``
     - Ten stripes are prefilled with folding off, then folding is enabled and
       a 3,000-cycle window opens 1,000 cycles after the first record. The
       host offers a unit every cycle and the FTL an invalidation every
       second cycle, spread over the channels so that the survivors load them
       evenly. The read round trip is 200 cycles and ``map_ready`` is held
       at 1. Each window must span at least four stripe boundaries. Four more
       windows follow, each after an exact restart with seeds 2 to 5, and a
       starved record slot must be explained by a read completion that the
       channel model held back. A sweep then places invalidations from 2
       cycles after to 8 cycles before the recheck read of lone read
       completions. It prints the rates, the latencies, W and the scan time
       of its rows, and marks the first window for the power figure.
   * - ``+test=race``
     - The register map and ring node (error responses, writes to read-only
       registers, the busy error, dense forwarding). Stripe 0 keeps only its
       last-completed unit, which meets three completions of stripe 1 in one
       cycle. Stripes 1 and 2 are emptied by SRAM-row invalidations in every
       bank and must be passed without a scan (``STRIPES_EMPTY`` exactly +2).
       Back-to-back completions of bank 2 keep its port on rechecks while
       invalidations of later units of the same burst queue behind them, and
       those must drop.
   * - ``+test=burst``
     - Four channels complete in one cycle, each alternating between both
       window stripes in one bank, for 512 cycles. Up to 256 read
       completions, four a cycle, go into a stalled map port, which then
       becomes ready at random. Four read completions sampled at one edge of
       a quiet block must reach ``map_valid`` after 5, 6, 7 and 8 cycles.
   * - ``+test=full``
     - All 256 stripes fill with the map port stalled, the host is refused
       with no free stripe, and ``STATUS`` shows 0 free. ``map_ready``
       toggles. With a guard of 8 cycles, an invalidation after stripe 0's
       last record waits in bank 3 behind a queued SRAM invalidation and 32
       rechecks while stripe 0 is freed, reopened and its unit 3 programmed
       again. Stripe 1 is reused after invalidations in its last guard cycles
       with ``GUARD`` at 64. Both reused stripes must be folded whole, and
       ``STRIPES_EMPTY`` must be exactly 252.
   * - ``+test=stop``
     - Folding is stopped by ``CONTROL.fold_enable`` and by ``FOLD_HIGH``
       while a program unit is partly filled. The last command before each
       stop must carry close, and the next program unit must start at
       position 0. Full rows are then scanned alone, with the extractor held
       by a full survivor queue, and back to back. ``SCAN_CYCLES_MAX`` must
       read 261 for a row alone, the same when held, and at most 288 for
       the second of two. It prints ``scan_cycles_max``.
   * - ``+test=reset_core``
     - Each reset alone in mid-traffic, a 48-cycle core reset at each of the
       36 ``clk`` cycles of a register access, a ring read in the first cycle
       after each reset, and host descriptors and invalidations offered in
       every cycle across each reset. Also a core and a ring reset in
       ``test_mode``. Then March C- on all 18 macros with no stuck bit:
       ``BIST_FAIL`` must read 0 and ``BIST_STATUS`` done without fail over
       the ring, also after a second start. It prints ``bist_cycles``.
   * - ``+test=reset_ring``
     - A 10-cycle ring reset at every ring cycle of a register write, then a
       write 0 to 4 ring cycles after the reset ends. Core traffic and the
       registers must be untouched.
   * - ``+test=reset_both +seed=3``
     - Both resets together, in random order, skew and length, from random
       points of traffic and of a register access.
   * - ``+test=bist +stuck_macro=u_vbm.g_bank[5] +stuck_word=200 +stuck_bit=77``
     - BIST on all 18 macros with bit 77 of word 200 of bank 5 stuck at 1.
       Exactly ``BIST_FAIL`` bit 5 must be set, a second start after done
       must repeat it, and the ports must stay stopped until a core reset.
       Prints ``bist_cycles``.
   * - ``+test=bist +stuck_macro=u_fold.g_chan[2] +stuck_word=37 +stuck_bit=11 +stuck_value=0``
     - The same with bit 11 of word 37 of channel 2's in-flight memory stuck
       at 0, which must set exactly bit 15.
   * - ``+test=random +seed=2``
     - A random mix of every port, rate and credit return, with phases of
       slow program credits that fill the program queues, map stalls, changes
       of ``FOLD_LOW``, ``FOLD_HIGH`` and ``CONTROL``, dense ring traffic,
       and ``CLEAR`` at the end.
   * - ``+test=recheck``
     - The read-backs of one folded stripe are held and sent back one at a
       time as lone completions, eight in each bank. The unit is invalidated
       at one cycle from *x* - 4 to *x* + 1 of its recheck, or another unit of
       its row at *x* - 3, so that the row's pending word is written back in
       *x* + 1, alone or with the unit's own invalidation at *x* - 2 queued
       behind it. Offsets -2 and -1 leave the invalidation queued, so the
       recheck must kill it, and one at *x* must not be seen. Each record must
       be a drop exactly for an invalidation before *x*.
   * - ``+test=init_completions``
     - 32 core resets of 48 cycles. After each, one read completion of a tag
       that was in flight is sampled at edge *R* + *j* (*j* = 0 to 11, then
       every sixth cycle to 126) and a program completion on another channel.
       No record may appear, and the registers and the traffic after the
       initialisation must be those of a clean reset.
   * - ``+test=scan_rechecks``
     - A first row keeps only the survivors of one bank (64 at ``index[3:0]``
       = 3 with read round trips of 1 to 12 cycles, then 128 at ``index[2:0]``
       = 0, 5 and 6 with fixed round trips of 20, 33 and 52), a second row
       keeps every unit, and the fold starts with both closed.
       ``SCAN_CYCLES_MAX`` must read at most 289. It prints
       ``scan_cycles_max``.
   * - ``+test=parked_completion``
     - Fixed channel latencies inside the contracts (program completion 600,
       program credit 24, read 150, command credit 48 cycles), 20,000 units
       written with 70% of the aligned groups of four invalidated, then the
       fold. One read completion of channel 0 is moved onto the edge of
       channel 1's next one. Every 1,000-cycle window with survivors left
       must send 1,000 commands, and no record may come more than 22 cycles
       after its completion. It prints ``fold_per_kcycle``.

The bench prints the figures below, which the limits use. Their measured
values are under Rates and latencies.

===============================  ========================================================
Figure                           Meaning
===============================  ========================================================
``host_per_kcycle``              host units accepted per 1,000 cycles, lowest sustained window
``inv_per_kcycle``               invalidations accepted per 1,000 cycles, lowest window
``fold_per_kcycle``              per 1,000 cycles, the lowest window's lower of commands sent
                                 and map records per cycle that was not starved
``scan_cycles_max``              highest ``SCAN_CYCLES_MAX`` read after a window or full row
``gather_width``                 W
``inv_visible_cycles_max``       longest time from an invalidation's acceptance until
                                 scans and rechecks see it
``map_latency_cycles_max``       longest time from a read completion to its record's
                                 ``map_valid``, without contention
``bist_cycles``                  cycles from BIST start to done
``power_from_ns``,               simulation time at which the workload's first window opens
``power_to_ns``                  and closes, which bound the activity of the power figure
===============================  ========================================================

The workload run also checks that ``SCAN_CYCLES_MAX`` is at least the
survivors of the widest row scanned divided by W, and at most 1,024/W + 32,
with W read from ``CONFIG``. The review findings and the runs that cover them
are listed in *SCF design review*, together with what the bench cannot see.

RTL freeze
----------

The RTL is frozen from commit 857a003, after the bench passed with 99.8% line
and 99.4% branch coverage and both mutant bars. A later RTL change needs a
reason from a report, a review or a failing test, and the commit that makes
it says which. Two changes have been made since. The fold engine's park
buffer (commit 69821ab) was made because the sustained fold rate missed one
record a cycle on several traffic seeds, as *Rates and latencies* shows. The
clock gates of release 1.1 (commits a0ca41a and 5d1f172) were made because the
power breakdown of release 1.0 (``runs/power.rst``) put 58.1 of the cells'
75.7 mW on the 24 macro clock pins, which are accessed in 0 to 83% of the
window's cycles, and showed each fold channel's 64-bit ``parked`` vector
changing in at most 14% of them. The vector is now clocked only in a cycle
that spills an entry into the memory, serves a stored one, or resets. The
other wide ungated registers change too often, or sit in the extractor's
critical rank logic, for a gate to pay: the breakdown gives at most 2.0 mW for
the twenty largest groups, and 0.2 mW for smaller clock buffers, which were
left as they are. The outline of the freeze-time netlist stays fixed.

For release 2.0 the register decode moved off the access cycle, as described
under *Ring node, registers and BIST*. The review of the 1 GHz grade put the
path from the bridge's address flop to the ``INVALIDATIONS`` clear about 20 ps
short at 1.0 ns, scaled from +87.6 ps at 1.111 ns on the routed layout of
release 1.2 (route-7), with release 1.2.1's flag loading that net further. The
routed trial of the RTL before the change read +69.3 ps on that path at
1.0 ns, ahead of the ECO and final stages and the sign-off's extraction.

Each bank also registers its recheck bit for release 2.0 (*Recheck bit stage*).
The review of the 1 GHz grade expected the path from the bank macros through
the merge, the bit select and the OR across the row to ``u_vbm.rck_hit`` to
miss 1.0 ns once the macros carry their slow-corner estimate. The routed
trial of the RTL before the change read +90.7 ps on it in sign-off's timing
(run trial-1g), so the stage was not needed to meet the period there. It was
put in as planned, because that figure rests on the estimated macro delay.
