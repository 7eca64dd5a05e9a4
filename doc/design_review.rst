=================
SCF design review
=================

The plan was reviewed before design work by working concrete cases through
it: traffic, limits, errors, mode changes, resets and the area, pin and
timing budgets. Every finding below has a failing case, and the plan and the
specification were changed where a fix is listed. A later review of the
ring bridge, the bank pipeline and the count reports added three cases (S1 to
S3). The last column names the bench run (its ``+test`` plusarg) or the model
that covers each case. Results are recorded in ``runs/`` as the runs are
made, and no covering run has a recorded result yet.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1. A row clear missed a dirty copy of the row
     - Stripe 17 is folded and an allowed invalidation in its guard fills the
       row into a bank buffer with its survivor bits still set. The clear
       writes zeros to the SRAM only, the buffer later writes the stale bits
       back, and when stripe 17 is reused its sets see no change. Its count
       ends short, it is freed at zero, and live LBAs are lost.
     - high
     - Rows are never cleared. A programming stripe's row lives in flops at
       each bank from zero and is written whole to the SRAM when the stripe
       leaves the window.
     - ``full``: invalidations in the last guard cycles of a stripe, then its
       reuse and a full fold. ``bank.m`` with stripe reuse.
   * - R2. Completion sets could overflow a bank
     - Three stripes are being programmed and channel 0 returns one
       completion a cycle alternating between them, all in bank 0. Every set
       misses the two-entry buffer and costs two SRAM cycles, the queue grows
       by about 192 over 384 sets, and since completions cannot be refused a
       set is lost.
     - high
     - The window is two stripes and each bank holds both rows in flops, so
       sets never use the SRAM port. Only invalidations, which have
       ``inv_ready``, wait on a bank.
     - ``burst``: completions on all four channels in one cycle, each
       channel alternating between both window stripes in one bank.
       ``bank.m``.
   * - R3. A count was handed over before its last set was counted
     - The 1,024th completion of a stripe arrives at cycle 0 and the count is
       written to the age list at cycle 1. The bank reports the set as a
       change at cycle 4, after the hand-off, and the +1 is lost. If every
       other unit was invalidated the stripe is freed at zero and the unit is
       lost.
     - high
     - Each window stripe also counts sets still in the bank pipelines, and
       leaves the window only when 1,024 completions have arrived, none is in
       a pipeline and all eight banks have written the row.
     - ``race``: every unit of a stripe but its last-completed one is
       invalidated, and that unit must be folded. ``fold.m``, whose variant
       without ``COUNT_PIPELINE_SETS`` must fail.
   * - R4. The ring bridge was cleared from the other domain's reset
     - The ring side raises a request and ``rst_n`` falls 0.3 ns later. The
       core side is cleared before it answers and no response is ever sent.
       In a variant the ring side returns the cleared data register as a good
       read.
     - high
     - No reset clears a handshake bit that the other domain watches, and a
       core reset marks the held response aborted, so a caught access ends
       with an error flit. Superseded in its details by S1.
     - ``reset_core`` and ``reset_ring``: each reset at its minimum length in
       every cycle of a register access, then an access just after the reset
       ends. ``reset_both``: both together from random points of traffic.
   * - R5. Ready stayed high in the first cycle of reset
     - ``host_ready`` was loaded at the edge before the logic's reset and read
       1 at the edge at which the allocator reset. The host counted a
       transfer that the block dropped. ``inv_ready`` did the same.
     - medium
     - Every port's ready and valid flops are reset one synchronizer stage
       ahead of the logic behind them.
     - ``reset_core`` and ``reset_both``: host descriptors and invalidations
       offered in every cycle across each reset, with a check that no port
       takes a transfer in reset or initialisation.
   * - R6. Four completion streams met one record pipeline
     - Four read completions arrive in one cycle and records pile up behind
       them, up to 96 with nowhere to be held, so records are lost.
     - high
     - One record pipeline takes one completion a cycle. A completion that
       finds it busy, or the map queue full, is parked with its LBA in its own
       in-flight entry. The 7-cycle limit applies to a lone completion.
     - ``burst``: read completions on all channels in one cycle into a
       stalled map port, every record accounted for by the scoreboard.
       ``workload``: ``map_latency_cycles_max`` from lone completions.
   * - R7. The map queue reservation halved the read-back window
     - Outstanding read-backs plus queued records were capped at 128 against
       256 tags. With a 200-cycle read round trip folding reached 128/205 =
       0.62 units a cycle.
     - medium
     - The reservation is gone, because parked completions wait in their
       own entries. One fold a cycle holds for read round trips up to about
       240 cycles with the channels evenly loaded.
     - ``workload``: sustained window with a 200-cycle read round trip
       meeting ``fold_per_kcycle``.
   * - R8. Folding drained at every stripe boundary
     - With one head pointer the next stripe is captured only after the last
       one has drained. Each boundary costs the capture, a round trip and the
       guard, and with 256 survivors a stripe and a 100-cycle round trip
       folding falls to 0.59 units a cycle.
     - medium
     - The next stripe is captured as soon as the extractor releases the
       previous row, records are counted for up to three stripes in fold, and
       a finished stripe's guard runs while later stripes fold.
     - ``workload``: the sustained window must span at least three stripe
       boundaries.
   * - R9. A partly filled program unit was never closed
     - Folding stops after a stripe of 1,000 survivors, leaving 8 units in
       program unit *p* with records already sent. Nothing marks *p* as
       final, and with the host idle it is never programmed.
     - medium
     - The last command and record before a fold stop carry a close flag. The
       in-flight index is called the tag and the place in the program unit
       the position.
     - ``stop``: folding stops in mid program unit, by the enable and by the
       free stripe count, and every program unit seen must be closed.
   * - R10. The bank pair channels were too narrow
     - A pair channel holds about 1,400 flops and their logic, 750 to 850 um2
       before hold buffers and scan. A 10 um channel offers 840 um2, so the
       densest spot sits against 256 read data pins at near full density.
     - medium
     - Channels are about 18 um, the east slices about 40 um, and the south
       band is given to the bank row and the slices. A narrower measured
       outline leads to a new floorplan, not squeezed channels.
     - Density and congestion around each pair after the first placement,
       from the floorplan check and the layout picture.
   * - R11. A registered ``map_ready`` halved the map port
     - With ``map_ready`` only registered the block learns of a transfer a
       cycle late. It either shows a record twice or drops valid every other
       cycle, and folding falls to half a unit a cycle.
     - medium
     - ``map_ready`` drives the output register and queue read enables
       directly, with about 630 ps left after the 445 ps budget.
     - ``workload``: ``map_ready`` held high meeting ``fold_per_kcycle``.
       ``full``: ``map_ready`` stalled, then toggling, with no duplicate or
       lost record.
   * - R12. Choosing W by cell count looked like logic added to reach a size
     - The estimate is 45,000 cells at W = 8, and reaching 50,000 pushes W
       toward 13 to 16, whose extra rate the one-a-cycle fold cannot use.
     - medium
     - No change. W is the specification's own sizing parameter, 4 to 16
       accepted. A larger W tightens the scan bound of 1,024/W + 32 cycles,
       which must then be met, so the added cells carry a stated function.
     - First synthesis, recorded in ``runs/`` with the cell count at each W
       tried and the W chosen.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1. Resets could create register accesses
     - With toggle handshakes whose sides copy each other's toggle in reset,
       the core answers an access and the ring is reset while that
       acknowledge toggle is still in its synchronizer. The ring side copies
       the old acknowledge into its request toggle, so request and
       acknowledge differ at the core, which performs an access that nobody
       sent with whatever payload the ring flops hold, possibly a write.
     - high
     - A four-phase handshake with level signals. A ring reset clears the
       request to 0. A core reset makes the acknowledge follow the
       synchronized request and marks the held response aborted. The ring
       side starts a request only when request and synchronized acknowledge
       are both 0, so after any reset nothing is pending and no reset can
       raise a request.
     - ``reset_core``, ``reset_ring`` and ``reset_both``: each reset in
       every cycle of a register access and both together, checking every
       register against what was written. A start from a random state in the
       four-state simulator is not yet a run of the bench.
   * - S2. A recheck could overtake a queued invalidation
     - An invalidation of a programmed row is accepted and waits in its
       bank's queue, behind other requests, before reading its row. A
       recheck of the same unit wins the port, reads the old row and reports
       the unit valid, so an overwritten unit's stale LBA mapping is sent as
       an update.
     - high
     - Recheck and scan read data are merged with the pending write word and
       with every older queued invalidation of the same row, so the port
       order cannot change the result.
     - ``race``: completions of one bank back to back keep its port on
       rechecks while invalidations of later units queue behind them.
       ``bank.m``, whose variant without ``FORWARD_QUEUED`` must fail.
   * - S3. Several banks could report a count change in one cycle
     - Invalidations in several banks clear bits of programmed rows in one
       cycle, while the age list updates one word a cycle. Reports are lost,
       a valid count ends above the bitmap's popcount, and a stripe whose
       units are all invalid is scanned instead of being freed at once.
     - medium
     - Per-bank report queues served one a cycle round-robin. A bank holds
       its next invalidation of a programmed row while its report queue is
       full.
     - ``race``: two stripes emptied by invalidations in several banks, which
       must then be freed without a scan (``STRIPES_EMPTY``). ``bank.m``,
       whose variant without ``HOLD_ON_FULL_REPORTS`` must fail.
