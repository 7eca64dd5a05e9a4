================
SCF register map
================

SCF is one node of a daisy-chained register ring that runs on ``ring_clk``.
The node forwards other nodes' flits and answers requests addressed to its
strapped ``ring_node_id``. Its registers are 32 bits wide, word addressed,
and live in the core clock domain, where a core reset returns them to the
values below. A ring reset leaves them unchanged. The ring protocol, the
bridge between the clocks and the resets are specified in *SCF interface*.

Flit format
===========

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [47:46]
     - kind
     - 0 read request, 1 write request, 2 response, 3 error response
   * - [45:40]
     - node id
     - destination of a request, source of a response
   * - [39:32]
     - address
     - register word address
   * - [31:0]
     - data
     - write data in a write request, read data in a read response, 0
       otherwise

A response carries the node id and address of its request. For example, a
read of ``STATUS`` at node 5 is the flit ``0x0506_0000_0000``. With 200
stripes free, ``init_done`` set and no folding, the response is
``0x8506_0000_02C8``. Writing 24 to ``FOLD_LOW`` at the same node is
``0x4503_0000_0018``, answered by ``0x8503_0000_0000``.

An error response (kind 3) is sent for an access to an address not listed
below, a write to a read-only register (which then has no effect), a request
that arrives while the node is still busy with the previous one, and an
access caught by a core reset. Its data is 0.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Addr
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - [31:0] ``0x0053_4346`` ("SCF" in ASCII)
   * - 0x01
     - ``CONFIG``
     - RO
     - [4:0] gather width W (4), [15:8] program credits (8), [23:16]
       command credits (16)
   * - 0x02
     - ``CONTROL``
     - RW
     - [0] ``fold_enable`` (1)
   * - 0x03
     - ``FOLD_LOW``
     - RW
     - [8:0] (16). Folding starts when the free stripe count is below this.
   * - 0x04
     - ``FOLD_HIGH``
     - RW
     - [8:0] (32). Folding stops when the free stripe count is above this.
   * - 0x05
     - ``GUARD``
     - RW
     - [15:0] (64). Cycles a folded stripe waits after its last record before
       it is freed.
   * - 0x06
     - ``STATUS``
     - RO
     - [8:0] ``free_stripes``, [9] ``init_done``, [10] ``folding``,
       [11] ``bist_mode``, [12] ``pool_empty_seen`` (0)
   * - 0x07
     - ``STRIPES``
     - RO
     - [7:0] next stripe to be freed, which is the oldest stripe in use, or
       the next to open when none is in use, [15:8] stripe of the last unit
       assigned, [23:16] next stripe to be scanned or passed. All three read
       0 after reset.
   * - 0x08
     - ``HOST_UNITS``
     - RO
     - [31:0] host descriptors accepted (0)
   * - 0x09
     - ``INVALIDATIONS``
     - RO
     - [31:0] invalidations accepted (0)
   * - 0x0A
     - ``MAP_UPDATES``
     - RO
     - [31:0] update records sent (0)
   * - 0x0B
     - ``MAP_DROPS``
     - RO
     - [31:0] drop records sent (0)
   * - 0x0C
     - ``STRIPES_FREED``
     - RO
     - [31:0] stripes returned to the free pool (0)
   * - 0x0D
     - ``STRIPES_EMPTY``
     - RO
     - [31:0] stripes freed without a scan because their valid count was
       zero (0)
   * - 0x0E
     - ``SCAN_CYCLES_MAX``
     - RO
     - [10:0] longest scan since the last clear (0)
   * - 0x0F
     - ``CLEAR``
     - WO, reads 0
     - [0] clears 0x08 to 0x0D, [1] clears ``SCAN_CYCLES_MAX``, [2] clears
       ``STATUS.pool_empty_seen``
   * - 0x10
     - ``BIST_CONTROL``
     - RW
     - [0] ``start``. Writing 1 starts BIST. Reads 0.
   * - 0x11
     - ``BIST_STATUS``
     - RO
     - [0] ``done``, [1] ``running``, [2] any fail, [31:16] cycles from start
       to done (0)
   * - 0x12
     - ``BIST_FAIL``
     - RO
     - [17:0] sticky fail bit per macro (0)

Bits not listed read 0 and are ignored on write.

Counters
--------

The event counters at 0x08 to 0x0D are 32 bits and wrap. A record counts in
``MAP_UPDATES`` or ``MAP_DROPS`` when it leaves through the map port. A stripe
freed without a scan counts in both ``STRIPES_EMPTY`` and ``STRIPES_FREED``.
Events are registered before they are counted, so a counter moves one cycle
after its event, and an event that meets a clear in the counter's cycle is
counted after the clear.

Firmware sees a counter's events only as transfers at the ports. A transfer
sampled at the ``clk`` edge that begins cycle *e* is an event of cycle *e*
for its counter, which moves at the end of cycle *e* + 1. A read in cycle *t*
therefore returns the events up to cycle *t* - 2, and a ``CLEAR`` in cycle
*t* keeps those from cycle *t* - 1 on. A read and a clear served in the same
cycle split the transfers at the same edge: the first transfer that the read
misses is the first that the clear keeps. For example, with a host unit taken
at every edge, ``HOST_UNITS`` read some time after a clear gives the edge at
which the clear cut the counts.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Counter
     - Event
     - Event cycle against the ports
   * - ``HOST_UNITS``
     - a host descriptor taken
     - cycle *e* for ``host_valid`` and ``host_ready`` sampled at edge *e*
   * - ``INVALIDATIONS``
     - an invalidation taken
     - cycle *e* for ``inv_valid`` and ``inv_ready`` sampled at edge *e*
   * - ``MAP_UPDATES``, ``MAP_DROPS``
     - a record leaving, by its update bit
     - cycle *e* for ``map_valid`` and ``map_ready`` sampled at edge *e*
   * - ``STRIPES_FREED``
     - a stripe returned to the pool, with no port transfer of its own
     - ``GUARD`` + 4 cycles after the cycle of the stripe's last record, or
       ``GUARD`` + 2 after its pass without a scan, later while an older
       stripe is still in fold
   * - ``STRIPES_EMPTY``
     - a stripe passed without a scan, with no port transfer of its own
     - after the invalidation of the stripe's last valid unit, at a cycle
       that the count read of the fold scheduler sets
   * - ``SCAN_CYCLES_MAX``
     - the end of a row scan, with no port transfer of its own
     - before the row's last survivor leaves, at a cycle that the extractor
       sets

A ``CLEAR`` write can meet a reset. The outcomes are these.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Reset
     - Outcome of a ``CLEAR`` write that it catches
   * - ``ring_rst_n`` alone
     - Every bit written takes effect, or none does: the counters, the
       longest scan and the flag clear together or stay as they were. The
       write gets no response, unless the response left the node before the
       reset reached it, and then the bits have cleared. No clear takes
       effect after the reset, and the first access that the node takes
       after it is served normally.
   * - ``rst_n`` alone
     - The write is answered once, with a response or an error response. The
       counters, the longest scan and the flag are at their reset values
       after the reset, whatever the write did.
   * - both together
     - Nothing is pending afterwards, no access appears that was not sent,
       and the registers are at their reset values.

``SCAN_CYCLES_MAX`` keeps the longest row scan, counted from the scan's first
bank read to its last survivor, less the cycles in which the extractor was
held by a full survivor queue. It is the figure that the scan bound of
1,024/W + 32 cycles, 288 at W = 4, is checked against. The extractor starts
counting in the cycle in which the scan is issued, one cycle before the first
bank read, so the value can be one cycle high but never low.

Pool empty flag
---------------

``STATUS.pool_empty_seen`` is sticky. It reads 1 if the free stripe count
(``STATUS.free_stripes``) has been 0 in any core cycle since the last core
reset or the last clear, so firmware that polls ``STATUS`` can still tell that
the host was held for want of a stripe. Writing ``CLEAR`` with bit 2 set
clears it. Like the counters, the flag is registered from the count, so it
moves one cycle after the count does.

The flag is set in every cycle in which the count is 0, and a set meets a
clear as a counter event does: it counts after the clear. The outcomes where
events meet are these, where *t* is the core cycle of the register access (the
cycle in which a write takes effect at its end) and the count is the value
that ``STATUS.free_stripes`` shows in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Events
     - Outcome
   * - The count is 0 in cycle *t*, and a ``CLEAR`` write with bit 2 set is
       in cycle *t*
     - The flag reads 1 from cycle *t* + 1. The set wins.
   * - The count is 0 in cycle *t* - 1 only, and the clear is in cycle *t*
     - The flag is 1 in cycle *t* and reads 0 from *t* + 1.
   * - The count stays 0 while the clear is written
     - The flag stays 1, so a clear takes effect only once a stripe is free.
   * - The clear is in cycle *t* - 1, and the count first reaches 0 in cycle
       *t*
     - The flag reads 0 in cycle *t* and 1 from *t* + 1.
   * - A ``STATUS`` read in cycle *t*, with the count first 0 in cycle *t*
     - The read returns ``free_stripes`` = 0 with the flag still 0. A read
       in *t* + 1 or later returns the flag as 1.
   * - A core reset (``rst_n``)
     - Clears the flag, as it clears the counters. The free stripe count
       returns to 256 at the same time, so the flag stays 0 after the reset.
   * - A ring reset (``ring_rst_n``) alone
     - Leaves the flag as it is.
   * - BIST mode
     - The units are held in reset, so the count reads 256 and the flag is
       not set. It keeps the value that it had when BIST started, and a
       ``CLEAR`` write with bit 2 set still clears it. The core reset that
       ends BIST mode clears it.

A ``CLEAR`` write with bit 0 or bit 1 and not bit 2 leaves the flag alone, and
bits 3 to 31 of ``CLEAR`` are ignored. With 200 stripes free, ``init_done``
set, no folding and the flag set, ``STATUS`` reads ``0x0000_12C8``.

Fold policy
-----------

A register write has taken effect by the time its response leaves the node.
The scheduler compares the free stripe count with ``FOLD_LOW`` and
``FOLD_HIGH`` continuously, so new values act at the next row boundary. A new
``GUARD`` value applies to stripes that enter their guard after the write.
Clearing ``fold_enable`` stops folding at the next row boundary, as the free
stripe count rising above ``FOLD_HIGH`` does. Folding is also off until
``STATUS.init_done`` is 1.

``FOLD_HIGH`` should not be below ``FOLD_LOW``. If it is, starting wins, and
folding runs exactly while the free stripe count is below ``FOLD_LOW``, so
it never toggles from cycle to cycle. For example, with ``FOLD_LOW`` at 300
and ``FOLD_HIGH`` at 250, folding stays on, because the free stripe count
never reaches 300.

BIST
----

The bits of ``BIST_FAIL`` are assigned to the macros as follows.

========  ======================================  ==========================================
Bits      Macros                                  Instances
========  ======================================  ==========================================
0 to 7    bitmap banks 0 to 7                     ``u_vbm.g_bank[b].u_bank.u_sram.u_macro``
8 to 11   program queues of channels 0 to 3       ``g_progq[c].u_progq.u_sram.u_macro``
12        age list                                ``u_age.u_sram.u_macro``
13 to 16  in-flight memories of channels 0 to 3   ``u_fold.g_chan[c].u_chan.u_sram.u_macro``
17        map queue                               ``u_mapq.u_sram.u_macro``
========  ======================================  ==========================================

The wide derivative (four 256x256 banks) keeps these positions. Bits 0 to 3 are its banks
0 to 3, bits 4 to 7 read 0, and bits 8 to 17 are as above.

BIST runs March C- on every macro at once: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0), one operation a cycle over addresses 0 to
255. A memory ignores the addresses past its depth. A typical sequence over the
ring is to write 1 to ``BIST_CONTROL``, poll ``BIST_STATUS`` until ``done``
reads 1, then read ``BIST_FAIL``. ``STATUS.bist_mode`` reads 1 from the start
until the next core reset, and every register stays accessible meanwhile.
``STATUS.init_done`` reads 0 from the start until the initialisation after
that reset has ended, because the units are held in reset. A start written
while BIST runs is ignored, and one written after done clears the fail bits
and runs BIST again.
