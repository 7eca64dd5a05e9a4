Power grid over the macros
==========================

The second whole sign-off run (``signoff-2``, commit 7af07a6) failed static IR drop and one
DRC rule, both in the power grid::

    FAIL  ir    drop/VDD: 5.6074 % (at most 2.5), 39.3 mV at u_fold.g_chan[3].u_chan.u_sram.u_macro
                drop/VSS: 5.0189 % (at most 2.5), 35.1 mV at u_fold.g_chan[3].u_chan.u_sram.u_macro
    FAIL  drc   rule/M6.W.2: 137 of 'Max. vertical width of M6 : 640nm' at (158.56, 103.08) ...

Cause
-----

The 18 macros draw 86.5 of the 100 mW. A register file of 64 x 64 takes about 6 mW in an
8.36 x 28 um outline, and reached the grid over its M4 pins through the one VDD strap of
0.12 um M5 that crossed it, fed from a single M8 crossing (M8 repeated every 24 um). At
0.463 ohm a square such a strap is 3.9 ohm/um.

The project has an estimate of its own (``flow/ir_estimate.tcl``, ``make ir-estimate``) that takes
the instance powers of a sign-off run, the platform's RC table as sheet resistance, and feeds
the net along its M9 pins. It reads high against sign-off (14.3% where sign-off read 5.6%),
but it runs in two seconds and ranks the grids. With the placement of 7af07a6 one run each set one
resistance at a time close to zero:

=========================================  ===============
Layers set to near zero                    VDD drop
=========================================  ===============
none (the grid of 7af07a6)                 14.25%
M1 and M2                                  14.19%
M3 and M4                                  13.76%
every via                                  12.30%
M5                                         2.83%
=========================================  ===============

So the M5 straps over the macros set the drop. The M6.W.2 markers sat at the M5 to M8 via
stacks, whose M6 pads were as tall as the 1.6 um M8 straps.

Fix
---

Each macro has its own grid (``flow/grid.tcl``) with four pairs of M5 straps in every open
period of the reserved M7 bands, where the core has two. The M5 to M8 stacks therefore still
land their M7 pads outside the bands. The M8 straps repeat every 8 um, so each macro has at
least two VDD and two VSS crossings. The stacks keep five rows of cuts. Estimates on the
same placement:

=================================================================  ========
Grid                                                               VDD drop
=================================================================  ========
macro M5 pairs 4 a period, 0.12 um, M8 every 12 um                 8.43%
the same, M8 every 8 um                                            4.21%
the same, M8 every 6 um (1.0 um wide)                              3.06%
M8 every 8 um, macro straps 0.216 um                               2.37%
M8 every 8 um, macro straps 0.312 um                               1.84%
the same, five rows of cuts in the stacks (M6 pads 0.51 um)        1.72%
the same, six rows (M6 pads 0.624 um, too near 0.64)               1.64%
=================================================================  ========

The committed grid is the one with five rows. A macro grid with only two pairs and M8 every
24 um left some macros without an M8 crossing, which the grid builder reports as cut-off
parts.

Results
-------

The layout was rebuilt from the floorplan at 068f110 (run ``route-4``). Global routing ended
with two gcell edges over the adjusted capacity, both with free tracks, where the old grid
had seven. The whole sign-off run ``signoff-3`` (build/signoff/full) then read::

    PASS  ir    drop/VDD: 1.1559 % (at most 2.5), 8.09 mV at u_mapq.u_sram.u_macro (25.294, 154.128)
                drop/VSS: 1.0833 % (at most 2.5), 7.58 mV at u_mapq.u_sram.u_macro (25.294, 153.744)
    PASS  drc   ran 258 rules; no marker beyond the stock rules

=========================  ===============  ===============
Figure                     signoff-2        signoff-3
=========================  ===============  ===============
IR drop VDD / VSS          5.61% / 5.02%    1.16% / 1.08%
DRC markers (M6.W.2)       137              0
setup slack, slow          +55.7 ps         +64.5 ps
hold slack, fast           +11.6 ps         +12.3 ps
clock skew                 25.0 ps          22.1 ps
placed cells               69,503           70,039
power                      100.0 mW         99.9 mW
own drop estimate, VDD     14.25%           1.71%
=========================  ===============  ===============

The run failed only on the three rows of signoff/pending, which no longer had anything
under them, and it wrote runs/signoff.csv (``--record``). The rows were removed.

The clock tree check counted the macros' clock pins with the flops, because the macros'
Liberty views do not mark them as macros, so the flop skew of this layout first read 65.7 ps
at slow. The check now leaves them out by name: flop skew 23.3 ps at slow and 21.8 ps at
fast, and the macro clock pins +3.2 to +54.9 ps from the flops' mean. On the placed DEF it
still fails (50 failures, flop skew 1,017.6 ps at slow).
