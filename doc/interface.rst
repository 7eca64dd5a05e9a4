=============
SCF interface
=============

SCF meets the host and the FTL on its west side, four flash channels on its
east side, and the register ring and test pins on its north side. Host
descriptors come in on the west and leave as program descriptors on the east.
Read-back commands leave on the east, their completions come back there, and
each completion turns into one map record on the west. The FTL's invalidations
enter on the west. The register map and the flit format are in *SCF register
map*, and the port timing budgets in *SCF integration notes*.

Every port is synchronous to the rising edge of ``clk``, except the ``ring_*``
ports, which are synchronous to ``ring_clk``. A valid/ready transfer happens at
a rising edge at which both are 1. Valid and ready may rise and fall freely,
and nothing is taken at an edge at which either is 0. Edges are numbered, and
an input is said to be sampled at edge *c* when it is 1 at that edge.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 8 44

   * - Side
     - Port
     - Dir
     - Width
     - Meaning
   * - west
     - ``host_valid``, ``host_ready``, ``host_desc``
     - in, out, in
     - 1, 1, 64
     - host write descriptor
   * - west
     - ``inv_valid``, ``inv_ready``, ``inv_unit``
     - in, out, in
     - 1, 1, 18
     - invalidation of a unit by the FTL
   * - west
     - ``map_valid``, ``map_ready``, ``map_data``
     - out, in, out
     - 1, 1, 64
     - map record, update or drop
   * - east
     - ``chN_prog_valid``, ``chN_prog_unit``, ``chN_prog_desc``
     - out
     - 1, 18, 64
     - program descriptor for channel N (N = 0 to 3)
   * - east
     - ``chN_prog_credit``
     - in
     - 1
     - returns one program credit
   * - east
     - ``chN_cmd_valid``, ``chN_cmd``
     - out
     - 1, 48
     - read-back command
   * - east
     - ``chN_cmd_credit``
     - in
     - 1
     - returns one command credit
   * - east
     - ``chN_cpl_valid``, ``chN_cpl``
     - in
     - 1, 64
     - completion, program done or read done, never refused
   * - north
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, asynchronous active-low core reset
   * - north
     - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - ring clock, asynchronous active-low ring reset
   * - north
     - ``ring_in_valid``, ``ring_in``
     - in
     - 1, 48
     - flit from the previous node
   * - north
     - ``ring_out_valid``, ``ring_out``
     - out
     - 1, 48
     - flit to the next node
   * - north
     - ``ring_node_id``
     - in
     - 6
     - this node's address, a static strap
   * - north
     - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode (both 0 in functional use)
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain inputs and outputs

Every output comes from a flop and every input goes to a flop first, except
``map_ready``, which drives the map output register's enable directly.

Host write descriptors
======================

``host_desc`` is opaque to the block and is passed unchanged to
``chN_prog_desc``. The *k*-th descriptor accepted after reset (counting from
0) gets unit *k* modulo 2\ :sup:`18` in ring order, so stripes are filled 0,
1, 2, ... 255, 0, ... and each stripe with index 0 to 1023 in order. The unit
is ``{stripe[7:0], index[9:0]}`` and its channel is ``index[1:0]``. For
example, the 1,030th descriptor (*k* = 1029) gets stripe 1, index 5, and goes
to channel 1 as unit ``0x00405``.

``host_ready`` is 0:

* while the core is in reset and for the initialisation after it,
* in BIST mode,
* when the unit to be assigned would need a third stripe in the programming
  window (the older window stripe has not yet left it),
* when the unit to be assigned would open a stripe and no free stripe is left,
* when the program queue of that unit's channel has no room.

Otherwise it is 1, so with nothing blocking, one descriptor is taken every
cycle, including across channel turns and stripe boundaries.

The older window stripe leaves the window after its last program completion.
With that completion sampled at edge *c*, ``host_ready`` is 1 for the next
stripe's first unit from cycle *c* + 10 at the earliest. Rechecks, scan reads
and pending writes at its banks, and invalidations of that stripe, can delay
its leaving, because each bank writes the stripe's row to its SRAM only in a
cycle free of them. The delay has no stated bound.

Program descriptors
===================

For each accepted descriptor, ``chN_prog_valid`` is 1 for one cycle on channel
``index[1:0]``, with ``chN_prog_unit`` the unit and ``chN_prog_desc`` the
descriptor. Descriptors leave on each channel in acceptance order, and may
leave on consecutive cycles. There is no ready.

The block holds one program credit counter per channel, 8 after reset. A
descriptor leaves only with a credit and consumes it. Every cycle in which
``chN_prog_credit`` is 1 returns one credit. The channel must never return
more credits than it was given.

Read-back commands
==================

.. list-table:: ``chN_cmd``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - unit
     - the unit to read back, a unit of channel N
   * - [23:18]
     - tag
     - in-flight slot, 0 to 63, unique among the channel's outstanding commands
   * - [28:24]
     - position
     - place of the unit in its program unit, 0 to 31
   * - [34:29]
     - program unit
     - program unit number, modulo 64
   * - [35]
     - close
     - 1 on the last unit of a program unit
   * - [47:36]
     - reserved
     - driven 0

``chN_cmd_valid`` is 1 for one cycle per command. The block holds one command
credit counter per channel, 16 after reset, with the same rules as program
credits, returned by ``chN_cmd_credit``.

Commands are sent for the survivors of each folded stripe, that is the units
whose valid bit is set when the stripe's row is captured. Survivors are taken
in increasing index order within a stripe, stripes oldest first, and are
numbered (program unit, position) in exactly that order. Commands of one
channel leave in survivor order. Across channels the order is free, because a
channel's command is held while its park buffer is full and the older parked
completion takes the in-flight memory's write port. The buffer stays full only
while the channel parks a read completion in every cycle, and each of these
completions keeps one of the channel's 64 tags, so commands of different
channels can leave out of survivor order by up to 63 cycles. A survivor whose
channel has no free tag or no credit holds back the survivors behind it. Any
free tag may be used, and a credit returned in a cycle can be used in that
cycle.

A stripe's row is captured after its last program completion and before its
first command. An invalidation accepted at least 5 cycles before the capture
removes the unit from the survivors, and one accepted at or after the edge at
which the stripe's first command leaves never does. In between, either can
happen.

Program units and the close flag
--------------------------------

Survivors are numbered consecutively across rows and stripes. After reset the
first survivor is program unit 0, position 0. The position runs 0 to 31, and
the program unit number (6 bits, wrapping) advances after position 31 and
after a close.

The close flag is 1 on position 31 and on the last survivor before a fold
stop, that is, when no further survivor follows it before folding pauses.
Folding pauses once every row already scanned has been extracted and no further
row follows, because folding is off, no closed stripe is waiting to be folded,
or three stripes are already in fold (scanned or passed, and not yet freed).
When a scanned row gives no survivor, the flag still goes on the last survivor
before the stop. A program unit is therefore never left open when folding
pauses, unless it was already closed at position 31, in which case there is
nothing to close. For example, if folding stops after a row whose last
survivor is numbered program unit 9, position 7, that survivor carries
close = 1, and when folding resumes the next survivor is program unit 10,
position 0.

Folding starts and stops under the rules of ``FOLD_LOW``, ``FOLD_HIGH`` and
``CONTROL.fold_enable`` (*SCF register map*). A stop takes effect at a row
boundary, so the row being extracted is always finished.

Completions
===========

.. list-table:: ``chN_cpl``
   :header-rows: 1
   :widths: 15 25 60

   * - Kind
     - Bits
     - Meaning
   * - program done
     - [63] = 0, [17:0]
     - unit, a unit of channel N with a descriptor outstanding. Other bits
       are ignored.
   * - read done
     - [63] = 1, [37:32], [31:0]
     - tag of an outstanding command of channel N, and the LBA read from the
       unit. Other bits are ignored.

The channel returns exactly one completion per descriptor and per command, in
any order, mixed freely between the two kinds. A completion may arrive no
earlier than the cycle after its descriptor or command left. Completions are
never refused, so there is no ready. Completions that arrive while the core is
in reset, initialisation or BIST mode are ignored.

Invalidations
=============

``inv_unit[17:0]`` names a unit whose valid bit is to be cleared. An
invalidation is taken at an edge where ``inv_valid`` and ``inv_ready`` are
both 1. ``inv_ready`` is 0 in reset, initialisation and BIST mode, and
whenever an invalidation arriving in the next cycle might not fit its bank's
queue. A bank can also hold its queue while its count reports wait, which is
seen as ``inv_ready`` at 0. This happens when invalidations of programmed rows
arrive faster than the valid counts can be updated, and can happen for a few
cycles whenever a stripe's count is handed over or read for folding. The block
takes one invalidation every two cycles sustained, also while the fold passes
empty stripes one after another.

An invalidation accepted at edge *a* is seen by every recheck or scan
capture whose bank read is at cycle *a* + 5 or later (design target *a* + 2).
A lone read completion, with no other completion in the record pipeline or
parked, sampled at edge *c*, reads its bank at cycle *c* + 3. It reads at
*c* + 4 instead when the record pipeline takes no completion in cycle *c* + 1,
which happens once a row scan's bank read has waited 8 cycles behind rechecks.
So for a unit
invalidated at edge *a* whose read-back completes alone at edge *c*:

================================  ========================
Acceptance of the invalidation    Record
================================  ========================
*a* ≤ *c* - 2                      drop
*c* - 1 ≤ *a* ≤ *c* + 3            drop or update
*a* ≥ *c* + 4                      update
================================  ========================

Under contention the recheck reads its bank later, so *a* ≤ *c* - 2 still
gives a drop, and the range in which either can happen extends to the
recheck's read. In the RTL an invalidation is seen by a bank read two cycles
after its acceptance and never by one a cycle after it, so a lone completion
at *c* gives a drop for *a* ≤ *c* + 1 and an update for *a* ≥ *c* + 2, each a
cycle later when the pipeline is held for a scan. The workload run measures this as ``inv_visible_cycles_max`` = 2.

Map records
===========

.. list-table:: ``map_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - LBA
     - from the read completion
   * - [49:32]
     - old unit
     - the unit that was read back
   * - [50]
     - reserved
     - 0
   * - [55:51]
     - position
     - from the command
   * - [61:56]
     - program unit
     - from the command
   * - [62]
     - close
     - from the command
   * - [63]
     - update
     - 1 = update, 0 = drop

Exactly one record is sent per read completion. It carries the completion's
LBA and the unit, position, program unit and close flag of the command. It is
an update if the unit's valid bit is still set when its recheck reads the
bank, and a drop otherwise. A drop still occupies its position in the program
unit.

``map_valid`` holds, with ``map_data`` unchanged, until ``map_ready`` is 1.
``map_ready`` acts in the same cycle, so one record a cycle can leave. A
lone read completion sampled at edge *c* has its record on ``map_valid`` no
later than cycle *c* + 7, with ``map_ready`` held at 1. The RTL takes 5
cycles (``map_latency_cycles_max`` = 5 in the workload run).

Records leave in the order in which they are formed. That order is free as
seen at the ports. It follows neither command order nor completion order
across channels, and the close record of a program unit need not be its last
record to leave. A program unit is complete when the FTL holds one record for
every position from 0 to the position that carried close.

Requests that meet
==================

The outcomes below hold for any traffic that keeps the contracts in the next
section. Cases marked out of contract say what the block does, so that a
testbench can predict it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A program completion sampled at edge *c* and an invalidation of the
       same unit accepted at edge *c* (out of contract, the invalidation is
       too early).
     - The set is applied first, so the unit ends invalid. Both change the
       bit, so the stripe's count ends as if neither had happened.
   * - An invalidation accepted before the unit's program completion was
       sampled (out of contract).
     - Not specified. The unit can end valid or invalid, and the stripe's
       count follows the bit.
   * - Four program completions in one cycle, one per channel.
     - All four sets are applied without waiting. A bank only receives units
       of one channel, so no bank gets two sets in a cycle.
   * - A program completion and a read completion in one cycle on different
       channels.
     - Independent. Sets never use the record pipeline.
   * - Read completions on several channels in one cycle.
     - The lowest channel's completion goes on at once and the others are
       parked. Parked completions are served round-robin over the channels,
       from the cycle after they park, in cycles without a new read
       completion. When new completions have gone on ahead of parked ones in
       16 cycles in a row, a parked one is served in the next cycle and that
       cycle's new completions are parked. So while any completion is parked,
       one is served at least every 17th cycle, however the new ones arrive.
       None is lost. Four completions sampled at edge *c*, with the map port
       ready and nothing else arriving, reach ``map_valid`` at cycles *c* + 5,
       *c* + 6, *c* + 7 and *c* + 8. Only the lone-completion latency is
       bounded.
   * - Read completions while ``map_ready`` is 0 for a long time.
     - The map queue fills to its 130 records, and every later completion is
       parked, first in its channel's park buffer and then in its in-flight
       entry. When the 64 tags of a channel are in
       use, no new command is sent on it, and survivors behind it wait. No
       completion or record is lost.
   * - An invalidation of a unit in a stripe that is being programmed.
     - It clears the bit in the bank's flop row word and reduces the window
       stripe's count. Its outcome is the same as for a programmed stripe.
   * - An invalidation of a unit before its stripe is scanned.
     - The unit is not extracted if the invalidation is seen by the capture,
       by the rule under Read-back commands.
   * - An invalidation of a unit whose read-back is in flight (in fold).
     - The recheck decides drop or update by the visibility rule under
       Invalidations.
   * - A recheck or a scan capture meets an invalidation of the same row that
       is still queued in its bank, or held in the pending write word.
     - The read data is merged with every invalidation the bank has accepted
       for that row, so the read sees it whatever the port order. A recheck
       always wins the bank's port, and this merge makes that safe.
   * - Invalidations in several banks change bits of programmed rows in one
       cycle.
     - Every change is counted. The reports are queued per bank and taken one
       a cycle, and a bank whose report queue is full holds its next
       invalidation, which can lower ``inv_ready``.
   * - Invalidations of programmed rows accepted in every cycle for a long
       time, while stripes close and are folded.
     - Every change is still counted. While a stripe's count waits to be
       handed over or to be read for folding, the count reports pause, the
       bank report queues fill and ``inv_ready`` falls, until the hand-over
       or the read is done. No close or fold waits indefinitely.
   * - An invalidation of a unit of a stripe in its guard interval.
     - Allowed by the contract. It clears the bit in the old row, which is
       never read again, so no record changes. If it is still held in its
       bank when the stripe is reopened it is dropped, so it never affects
       the stripe's next use.
   * - An invalidation after the guard interval, of a free or reused stripe
       (out of contract).
     - It clears the bit it names. Before the stripe is reopened this only
       touches the old row, which is replaced when the stripe leaves the
       window again. After the reopening and before the new unit's set it
       finds the bit clear and changes nothing. After the set it marks the
       new data invalid,
       and that unit will not be folded. The block cannot detect this.
   * - A closed stripe whose units have all been invalidated.
     - Freed without a scan if its count is zero when the scheduler comes to
       it, and counted in ``STRIPES_EMPTY``. If its count reaches zero only
       after its scan was issued, it is scanned, gives no survivor and is not
       counted there.
   * - Two records for one LBA (the LBA was rewritten and both its units are
       folded).
     - Both are sent. The FTL's compare on the old unit applies at most the
       one whose old unit is still mapped.

Contracts
=========

FTL
---

* An invalidation of a unit must arrive no earlier than 16 cycles after the
  unit's program completion was sampled, and no later than ``GUARD`` cycles
  after the unit's map record left through the map port.
* The FTL applies an update record only if its map still points the record's
  LBA at the record's old unit. The block's ordering guarantees rely on this
  compare, and the protocol model checks them under it.
* The FTL accepts records in any order, and may hold ``map_ready`` at 0 for
  any time. While it does, folding stops once the tags run out, and the host
  port stalls once no free stripe is left.

Flash channels
--------------

* Exactly one completion per descriptor and per command, no earlier than the
  cycle after it left, at most one per channel per cycle, for units and tags
  of that channel only.
* Never more credits returned than were given.
* For the host to run at one unit a cycle, a channel's program round trip,
  from the descriptor's acceptance at the host port to its completion,
  must stay under about 1,000 cycles, and each program credit must come back
  within 32 cycles of its descriptor.
* For one fold a cycle with survivors spread evenly over the channels, a
  channel's read round trip must stay under about 240 cycles, and each
  command credit must come back within 64 cycles of its command.
* Folding needs every read completion. A stripe is freed only after all its
  records have left, stripes are freed in ring order, and at most three are
  in fold, so a read completion withheld for the oldest stripe in fold stops
  the capture of new stripes once two more stripes are in fold.
* The channels must be reset with the core. Outstanding descriptors and
  commands are forgotten by a core reset, and credits restart at 8 and 16.

The derivation of these figures is in *SCF specification*, section Rates and
latencies.

Resets
======

Both resets are asynchronous and active low. Each is synchronized in its own
clock domain by three flops. Port flops are reset from the second stage and
the logic from the third, so a port enters reset one ``clk`` cycle ahead of
the logic behind it and leaves it in the same cycle. No transfer is taken at
an edge at which the logic behind its port is in reset. In ``test_mode`` the
synchronizers are bypassed and the pins reset directly, so a reset takes
effect at the next ``clk`` edge and every port is quiet from the first edge
after ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 48 ``clk`` cycles, both clocks running
     - Every core port closes: ``host_ready``, ``inv_ready``, ``map_valid``,
       ``chN_prog_valid`` and ``chN_cmd_valid`` are 0, and completions and
       credits are ignored. Every stripe becomes free, credits return to 8 and
       16, the registers return to their reset values, and BIST mode is
       cleared. The ring node keeps forwarding flits. A register access caught
       by the reset, or arriving during it, is answered with an error
       response, unless its response was already presented before the
       reset, in which case it completes normally. A request sampled at the
       last ``ring_clk`` edge before ``rst_n`` rises can instead be served
       normally, with the registers at their reset values, because it
       reaches the core after the reset has ended.
   * - ``ring_rst_n`` alone
     - 10 ``ring_clk`` cycles, both clocks running
     - ``ring_out_valid`` is 0 and ``ring_in`` is ignored. No core state
       changes and the core ports run on. An access in progress may or may
       not take effect, and gets no response.
   * - both together
     - each its own minimum
     - From any state, the block ends idle with no register access pending.
       No reset ever creates a register access that was not sent.

After ``rst_n`` is released, the logic leaves reset within three ``clk``
cycles and then clears the age list in 128 cycles. ``STATUS.init_done`` then
reads 1, and ``host_ready`` and ``inv_ready`` rise in the next cycle. With
``test_mode`` at 0 and *R* the first ``clk`` edge that samples ``rst_n`` high,
both rise in cycle *R* + 131, so the first transfer is taken at edge *R* + 132.
The first unit assigned is stripe 0, index 0, and the first survivor program
unit 0, position 0.

After ``ring_rst_n`` rises the node ignores ``ring_in`` at the first three
``ring_clk`` edges and takes flits from the fourth, so a request sampled then
is served normally. A request sampled after ``rst_n`` has risen reaches the
core after its synchronizer has released and is also served normally, with
the registers at their reset values.

The ring bridge carries a register access across the two clocks with a
four-phase handshake, a level request from the ring side and a level
acknowledge from the core side, each through a two-flop synchronizer. The
request is a level that only an accepted request flit sets. A ring reset
forces it to 0. The core starts an access only when the synchronized request
is 1 and its acknowledge is 0, and in a core reset the acknowledge copies the
synchronized request, so the two match when the reset ends. A core reset
also marks a held response as aborted while the acknowledge is still low, so
an access caught by a core reset completes with an error response. The ring
side starts a new request only when the request and the synchronized
acknowledge are both 0. Since neither reset can raise the request, no reset
can create an access. The core's access cycle does not depend on the kind of
access, so a read and a write whose requests are sampled at the same ring
edge are served in the same core cycle.

Register ring
=============

``ring_in_valid`` and ``ring_in`` are sampled at every ``ring_clk`` edge. A
flit that is not a request for this node (``ring_node_id``) is forwarded
unchanged on ``ring_out_valid`` and ``ring_out`` one cycle after it is
registered. A flit sampled at edge *q* is driven on ``ring_out`` from edge *q*
+ 1, so the next node samples it at *q* + 2. A request for this node is taken
off the ring. Its response carries the same node id and address, with the read
data for a read and 0 for a write, and is sent in the first cycle in which the
node has no flit to forward, normally 4 ``ring_clk`` cycles after the request
was sampled (5 in some clock phases). A request that arrives while the node is
still working on the previous one, that is, one sampled after the previous
request and before the edge that launches its response, is answered with an
error response at once, in its own slot, one cycle later like a forwarded
flit. When that slot is the one the response would have taken, the response
leaves a cycle later. A request sampled at the launch edge or later is taken,
and its access waits until the bridge handshake of the previous one has
returned to rest. Its response is then launched up to 7 ``ring_clk`` cycles
after the request was sampled, when no flit is forwarded meanwhile. Accesses
to unknown addresses, writes to read-only registers and accesses caught by a
core reset also get an error response. The flit format and the registers are
in *SCF register map*.

BIST
====

Writing 1 to ``BIST_CONTROL.start`` starts BIST. Every port stops as it does
in a core reset, the port flops first and the logic one cycle later, and
``STATUS.bist_mode`` reads 1. The sequencer runs March C- on all 18 macros at
once, one operation a cycle over addresses 0 to 255, and sets
``BIST_STATUS.done``. Each macro has a sticky fail bit in ``BIST_FAIL``. BIST
must finish in under 20,000 cycles, counted from start to done in
``BIST_STATUS``.

The ports stay stopped until the next core reset, and the registers stay
readable. ``STATUS.free_stripes`` reads 256 meanwhile, so
``STATUS.pool_empty_seen`` keeps the value that it had when BIST started. A start written while BIST runs is ignored. A start written after
done clears the fail bits and runs March C- again. The memories are
overwritten by BIST, so the core and the channels must be reset before
traffic resumes.

Scan
====

``scan_en`` and ``test_mode`` must be 0 in functional use. In test mode the
16 chains run from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` selecting
shift, and both clocks are run at 10 ns. The chains are inserted in the
layout, so in the RTL ``scan_out`` is driven 0.
