Release 3.0: constraints of the layout, clock entry and the two outlines
========================================================================

Release 3.0 builds two layouts from one synthesized netlist: the requirements' outline,
signed off at 1 GHz and at 900 MHz, and the compact derivative at 1 GHz
(``runs/compact_trial.rst``). Both read the macros' check derates in every stage and buffer
the clock at its pins. The RTL and the testbench did not change.

The development builds ran ``make gds THREADS=8`` and then ``make gds OUTLINE=compact
THREADS=8`` on commit d60f0a8. Their sign-off runs wrote the rows of ``runs/signoff.csv``
(``--record``): signoff-44 at 1 GHz, signoff-46 at 900 MHz and signoff-45 for the compact
derivative. The release figures come from a clean clone (section *Release*).

Constraints of the layout equal to sign-off's
---------------------------------------------

Release 2.0.1 read ``constraints/sram_checks.sdc`` at sign-off only. From 3.0 on synthesis
reads it after ``func.sdc``, ``layout.sdc`` sources it, and placed timing, the ECO and the
clock tree check read it after their mode's SDC. Every stage's checksum covers it.

* In a layout session with both corners loaded, the macros' setup check at the slow corner
  reads 86.5 ps instead of 50.0 ps, and their hold check at the fast corner 55.0 ps instead
  of 50.0 ps. On release 2.0.1's placed layout the worst macro input path falls from
  +115.0 to +78.5 ps.
* Synthesis applies the late factor (a bank address pin's required time goes from 920.0 to
  883.5 ps) and times no hold. It gives 62,906 cells and 22,128.1 um2 against 62,976 and
  22,126.2 um2.
* ``make check-constraints`` lists the constraint files of 25 stage sessions and of the
  9 sign-off modes of the three configurations, and passes. On release 2.0.1's tree it fails
  18 sessions. ``make check-constraints-bad`` runs it on three bad stage scripts in
  ``tests/cases/constraints``, and each fails for its named cause. Both are CI steps.

Shift mode reads neither ``grade.sdc`` nor ``crossings.sdc``, so the files that every
sign-off mode shares are the clocks, the ports and the SRAM checks. The check holds each stage
session to the files of the modes it stands for. ``layout.sdc`` stands for ``func`` and
``bist`` and must source grade, clocks, ports, crossings and the SRAM checks, and the ECO's
shift session must source the clocks, ports and SRAM checks.

The macro pin slews were measured on each 3.0 layout (``scripts/critical_paths.tcl`` with
the parasitics of signoff-44 and signoff-45). Each gives a setup check factor of 1.62
(the flop's SS/TT setup ratio 1.619 at the bracketing table points), against 1.73 from
release 2.0's slews. ``make check-derates`` reads the three tables and takes the largest,
so the factor stays at 1.73 and no macro setup check is milder than the one signed off
before. A factor of 1.62 would give each macro setup check about 5.5 ps back. It was not
taken, and stays an open point.

Critical paths on the requirements' outline
-------------------------------------------

Worst slack of each class at the slow corner in ``func`` (hold at the fast corner), in ps,
from ``make critical-paths``. 2.0.1 is run ``paths-6`` against signoff-37
(``runs/critical_paths.rst``); 3.0 is the development build against signoff-44.

====================  ==========  ==========
Class                 2.0.1       3.0
====================  ==========  ==========
macro inputs          +33.9       +74.9
bank inputs           +107.8      +110.0
bank read             +58.9       +57.5
record                +271.5      +263.6
macro inputs hold     12.6        18.0
bank inputs hold      21.8        21.8
west in hold          26.6        19.6
block's setup         +33.9       +57.5
====================  ==========  ==========

The macro input class, which set the block's worst setup in 2.0.1 (``u_bist.bist_enable``
into an in-flight memory's ``waddr_in[4]``), gains 41 ps, since placement, the tree and the
repairs now see the 86.5 ps check that sign-off judges. Its worst path is now ``map_ready``
into the map queue's ``ren_in`` at +74.9 ps. The block's worst setup is a bank read into
its BIST collar's compare flop, +57.5 ps, 1.4 ps under 2.0.1's.

Clock entry
-----------

A ``BUFx16f`` at each clock pin drives the tree's root over wide M5 to M7 wire
(``runs/clock_entry.rst``). On that record's build the ``clk`` port net is
112.5 ohm and 0.16 fF where it was 1,780 ohm and 10.85 fF.

================================  ======================  ======================  ======================
Figure (``make backend-checks``)  2.0.1 flow (8174351)    3.0, requirements'      3.0, compact
================================  ======================  ======================  ======================
``clk`` insertion at SS           240.7 to 266.4 ps       245.2 to 277.5 ps       248.5 to 281.4 ps
``clk`` skew at SS / FF           25.7 / 19.9 ps          32.2 / 21.2 ps          32.9 / 24.9 ps
macro clock pins at SS            -27.4 to +22.5 ps       -2.0 to +27.4 ps        -39.8 to +34.5 ps
macro clock pins at FF            -17.8 to +14.8 ps       -1.0 to +17.3 ps        -29.4 to +19.4 ps
``ring_clk`` insertion at SS      92.3 to 100.4 ps        128.0 to 140.5 ps       128.0 to 135.3 ps
================================  ======================  ======================  ======================

The insertion delay grows by the entry buffer and its wire, about 5 ps on ``clk`` and
30 ps on ``ring_clk``, whose tree is small. The skew at the slow corner grows by 6.5 ps,
and sign-off's port skew at the slow corner reads 10.7 ps on the requirements' outline
and 20.7 ps on the compact one, against 50 ps. Every macro clock
pin stays within the 60 ps window of the flops.

The timing models were checked against flat timing again (``make handoff-checks``). The
core-port hold offset, 3.5 to 4.3 ps in 2.0.1, is now at most 0.29 ps on the requirements'
outline and 0.21 ps on the compact one, and every group of every corner agrees within
0.54 ps. The largest difference left is a setup row of the test ports (-0.54 ps at the slow
corner, ``scan_out[2]``), where the model reads stricter than flat timing. It was not traced
further, since it is a tenth of the old offset and on the safe side.

=======  ===================  ===================  ===================
Corner   core-port hold, 2.0  3.0, requirements'   3.0, compact
=======  ===================  ===================  ===================
slow     -3.85                -0.29                -0.21
typical  -4.34                -0.07                -0.19
fast     -3.54                -0.20                -0.18
=======  ===================  ===================  ===================
