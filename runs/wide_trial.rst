Wide derivative: trial and closure
==================================

The wide derivative places its own netlist (``design_wide.json``, four 256x256 bitmap banks)
in the requirements' outline with the pins, M7 bands and supply straps of ``scf_1ghz``. The
pair channels were budgeted at 36 um before the first placement (*SCF specification*,
section *Wide floorplan*), and the first arrangement was built as budgeted: bank 0 (MY) and
bank 1 (R0) around one channel, banks 1 and 2 back to back, bank 2 (MY) and bank 3 (R0)
around the other, and the rest of the floorplan as in 3.0. It was judged at global
placement and global route, and it met every target, so no change of the floorplan
followed. The layout picture is ``doc/layout_wide.png``, and ``runs/wide_congestion.png``
marks the congested gcells of the last global route on it in red.

Every build ran ``make gds views backend-checks handoff-checks OUTLINE=wide THREADS=8`` from
an empty flow folder, and the sign-off runs ``signoff run signoff/scf_wide.toml -j 8``.

Builds
------

=================  ============  ======================================  ==========  ==========  ======
Run                Commit        Change                                  Setup (ps)  Hold (ps)   DRC
=================  ============  ======================================  ==========  ==========  ======
wide-1             c0ac7ee       first wide floorplan, draft bitmap RTL  +51.6       +11.7       0
signoff-53         c0ac7ee       full sign-off of wide-1                 +57.7       +9.9        0
wide-2             1612ae5       committed bitmap RTL                    +49.4       +9.5        0
signoff-54         1612ae5       full sign-off of wide-2, ``--record``   +53.2       +11.1       0
=================  ============  ======================================  ==========  ==========  ======

wide-1 placed a draft of the bitmap RTL that was not committed, and signoff-53 passed every
check but ``record``, since ``runs/signoff.csv`` had no row for ``scf_wide``. Its worst
setup path ran in the ring node, and its worst hold was an invalidation port input. wide-2 placed
the committed RTL, whose last change takes the merge result off the report entries' load
enables. Its build ran in a clone holding the same flow and RTL files as 1612ae5.
signoff-54 wrote the record rows and ended in SIGNOFF PASS with 27 checks (the clone has no
locked folder beside it, so ``lock`` read N/A there). Setup and hold of the build rows are
the router's figures at the end of detailed routing, and the sign-off rows give the
extracted worst slack over every mode.

What the trial showed
---------------------

At the floorplan stage the wide netlist holds 8,349 um2 of cells (scan flops counted) and
14,115 um2 of macros, 49.1% of the core, within the requirements' 49% to 52%. Global
placement with ideal clocks read -3.3 ps in ``func`` and -30.7 ps in ``bist``, both on one
allocator count register (``u_alloc.slot_valid[1][10]`` from ``inv_slot``), with the next
endpoint at +26.5 ps. The tree stage's repair closed it, and global route read +36.9 ps of
setup and +12.1 ps of hold (3.0's requirements' outline: +36.3 and +12.0 ps).

The global router's final report has 1 congested gcell (16 on 3.0's layout), with an
overflow of one track, and after its repair pass the report lists 3 (13 on 3.0's), none in
a pair channel. All three lie in one column of gcells at x = 164.2 um, 5 to 8 um north of
the bank row above pair 1's channel, where bank 2's and bank 3's pipelines meet. The detailed router ends
with no violation. The pair
channels, measured on the final layout by ``make backend-checks``:

======  ===============  =========  ============  ==================
Pair    Channel (um)     Cells      Density       Densest bin
======  ===============  =========  ============  ==================
0       36.10 x 84.00    1,135 um2  37.4%         88.8%
1       35.94 x 84.00    1,371 um2  45.4%         89.0%
======  ===============  =========  ============  ==================

On 3.0's requirements' outline the four 18 um channels hold 24% to 33%. Each wide channel
serves two banks' pipelines, which place more of their flops between the pin edges than a
narrow bank does, and the channels' share rose to the compact derivative's 37% to 45%
without any congestion there. Pair 1 is fuller because banks 2 and 3 also take the paths
to the gather extractor and the age list east of the middle of the row. Every register is
within reach of a free spare of each type, the closest to its bound a scan flop in
``u_vbm`` at 23.5 um of the 31.4 um bound (3.0: 26.0 um).

Worst setup slack of each path class at the slow corner, from ``make critical-paths
OUTLINE=wide`` with signoff-54's parasitics, against 3.0's requirements' outline (signoff-47's
parasitics, the same script), in ps:

==============  ==========  ==========  ==============================================
Class           3.0         Wide        Note
==============  ==========  ==========  ==============================================
bank read       +57.5       +53.2       the block's worst in both, ``func``; wide: bank
                                        2 into its report write pointer
age list        (none)      +59.0       the worst in ``bist`` of the wide layout
fold channel    +64.6       +89.7
block count     +64.8       +66.2
west inputs     +74.9       +81.1
macro inputs    +74.9       +85.8
recheck         +155.4      +96.4       the 256:1 select, into ``rck_hit``
bank inputs     +110.0      +113.6
macro gates     +139.8      +116.2
east inputs     +167.3      +145.9
record          +263.6      +412.2      the OR of four bank flops
row to gather   +435.1      +474.3
==============  ==========  ==========  ==============================================

The class of each session's worst path is named by the report: ``bank_read`` in ``func``
on both layouts, ``bank_read`` in ``bist`` on 3.0's and ``age_list`` on the wide one. The
recheck lost 59 ps to the wider select and keeps +96 ps. The record path gained 149 ps
from the shorter OR. The wide collar's compare is no longer among the worst paths, since
its 32-bit groups replace 3.0's 128-bit OR. The worst hold, +11.1 ps at the fast corner,
is a scan hop between two spare flops, outside every class (3.0: +10.9 ps, a channel
completion input).

Clock tree and checks
---------------------

========================  ======================  =====================
Figure, ``clk``           3.0, requirements'      Wide
========================  ======================  =====================
flops on the tree         11,069                  10,428
insertion at SS           245.2 to 277.5 ps       250.2 to 271.0 ps
skew at SS / FF           32.2 / 21.2 ps          20.9 / 17.0 ps
macro clock pins at SS    -2.0 to +27.4 ps        -13.6 to +25.4 ps
macro clock pins at FF    -1.0 to +17.3 ps        -7.4 to +16.0 ps
========================  ======================  =====================

The macro clock pins stay within the 60 ps window of the flops. The floorplan check passes
with 14 macros, 16 chains of 660 to 661 flops and 1,408 of 4,125 M7 tracks (34.1%) kept.
The placed layout has 3.5% SLVT cells. The scan shift simulation and the reset simulation pass. The hand-off timing views are
within 0.74 ps of flat timing in the 24 compared groups of the three corners, the abstract equals the committed table of
``scf_1ghz``, and the trial top routes to all 1,090 signal pins and across the 22 bands with
no violation.

The macro pin slews of the wide layout (``make critical-paths OUTLINE=wide``) give a slow
setup check factor of 1.62, below the committed 1.73, so the derivative keeps the base's
SRAM check derates, and ``make check-derates`` reads the three layouts' slews.

Excerpts of the two sign-off reports (``report.json``):

.. code-block:: text

   signoff-53: scf_wide, FAIL, 27 checks passed
     slack    setup/func/SS: 0.057715 ns (at least 0), u_ring.ack$_DFF_P_/QN to u_ring.access_wdata[6]$_DFFE_PP_/D
     slack    hold/func/FF: 0.009883 ns (at least 0), inv_unit[14] to u_vbm.inv_held_unit[14]$_DFFE_PP_/D
     ir       drop/VSS: 0.926 % (at most 2.5), 6.48 mV at input4868 (262.656, 86.4)
     power    total: 60.55 mW on the run test=workload, mode func, corner TT
     record   error, 0 of 1 items

   signoff-54: scf_wide, PASS, 27 checks passed
     slack    setup/func/SS: 0.053174 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[10] to u_vbm.g_bank[2].u
     slack    setup/bist/SS: 0.059025 ns (at least 0), u_age.slot_stripe[2][6]$_DFFE_PP_/QN to u_age.slot_pending[2][10]$_DF
     slack    hold/func/FF: 0.011138 ns (at least 0), spare_g54_dff_0/QN to spare_g54_dff_1/SI
     ir       drop/VDD: 1.0169 % (at most 2.5), 7.12 mV at clkbuf_leaf_13_clk (233.766, 53.73)
     power    total: 60.54 mW on the run test=workload, mode func, corner TT
     drc      pass, 3 of 3 items
     lvs      pass, 7 of 7 items

What was not run
----------------

No second arrangement was built, since the first met every target. The channels were not
narrowed below 36 um, so the figure that a narrower channel would reach is not known.
