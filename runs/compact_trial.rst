Compact derivative: trial, floorplan and closure
================================================

The compact derivative places release 3.0's netlist on a 234.684 x 155.52 um core (die
236.844 x 157.68 um, 37,345.6 um2) at 63.7% starting utilization. The floorplan was budgeted
first (*SCF specification*, section *Compact floorplan*) and built as budgeted: the bank row
with its 18 um pair channels along the south edge, the strip east of bank 7 for the port
logic of channels 0 and 1, and the four channel slices north of the row in two columns. It
was judged at placement and global route, and no redesign of the arrangement was needed.
The layout picture is ``doc/layout_compact.png``.

Every build below ran ``make route OUTLINE=compact THREADS=8`` (later ``make gds``) from an
empty flow folder.

Trial builds before the first commit
------------------------------------

Two working builds of the floorplan stopped in the power grid stage with PDN-0179, so the
figures of the first commit come from the third arrangement of the memories, not of the
bank row:

* The in-flight memory of channel 1, 8.36 um wide, lay across an M7 band. Its macro grid
  then holds a single M5 strap pair, and the grid removed that pair's only VDD vias to the
  macro's M4 pins (PDN-0195), which left the macro cut off. Each in-flight memory now starts
  0.1 um west of a band's end and holds all four pairs.
* A 5 um strip of rows above the map queue lay between two M8 straps, and its M5 pieces had
  no way up to the mesh (PDN-0178). The map queue now stands against the north edge.

Trials and closure
------------------

=================  =======  =========================================  ==========  ==========  ======
Run                Commit   Change                                     Setup (ps)  Hold (ps)   DRC
=================  =======  =========================================  ==========  ==========  ======
compact-1          32effc8  first compact floorplan, 2.0.1's netlist   +33.7       +10.5       0
compact-2          a1a2147  SRAM checks in synthesis and every stage   +23.1       +11.1       0
signoff-43         a1a2147  full sign-off of compact-2                 +32.9       +10.5       0
compact-3          d60f0a8  clock entry buffers                        +35.6       +11.0       0
signoff-45         d60f0a8  full sign-off of compact-3, ``--record``   +44.5       +11.6       0
=================  =======  =========================================  ==========  ==========  ======

Setup and hold of the compact rows are the router's figures at the end of detailed routing
(slow and fast corners, estimated parasitics). The sign-off rows give the extracted worst
slack over every mode. compact-1 placed at -5.8 ps before the tree (a bank's ``read_kill``
flop), and the repairs after the tree closed it. signoff-43 passed every check but ``record``, since
``runs/signoff.csv`` had no row for ``scf_compact``; signoff-45 wrote the row and ended in
SIGNOFF PASS.

What the trial showed
---------------------

At global route of compact-3 the router reports 9 congested gcells over the die (16 on the
requirements' outline of the same commit), with a largest overflow of 2 tracks, and the
detailed router ends with no violation. The pair channels hold more logic than on the wider
die, since the bank pipelines have less room north of the row:

======  ===============  ========  ============  ==================
Pair    Channel (um)     Cells     Density       Densest bin
======  ===============  ========  ============  ==================
0       18.07 x 84.00    676 um2   44.5%         75.5%
1       17.88 x 84.00    664 um2   44.2%         78.1%
2       17.97 x 84.00    562 um2   37.2%         76.3%
3       17.77 x 84.00    647 um2   43.3%         77.9%
======  ===============  ========  ============  ==================

On the requirements' outline the same channels hold 24% to 33%. No congestion entry of the
last global route falls in a pair channel. Every register is within reach of a free spare
of each type: the closest to its bound is a scan flop in ``u_fold`` at 25.7 um of the
31.4 um bound. The bound is computed again from each layout's DEF by
``scripts/spare_distance.py``; it follows from the 1 GHz period and the kit's wire and cell
values, so it is the same on both outlines.

Worst setup slack of each path class in ``func`` at the slow corner, from
``scripts/critical_paths.tcl`` with the parasitics of signoff-45 (compact) and of
signoff-44 (the requirements' outline of the same commit), in ps:

==============  =============  ===========  ==========================================
Class           Requirements'  Compact      Note
==============  =============  ===========  ==========================================
bank read       +57.5          +73.4        the block's worst on the requirements'
                                            outline
block count     +64.8          +58.6        the gather extractor's count
macro inputs    +74.9          +88.9
west inputs     +74.9          +66.5        ``map_ready`` into the map queue
macro gates     +139.8         +66.5        the same ``map_ready`` path
bank inputs     +110.0         +127.3
east inputs     +167.3         +116.3       channel 0's completions
east outputs    +210.6         +181.7       channel 1's program queue to its pins
recheck         +155.4         +178.3       shorter OR across the narrower bank row
record          +263.6         +288.4
row to gather   +435.1         +377.5
==============  =============  ===========  ==========================================

The compact layout's worst setup, +44.5 ps, is a fold channel's tag register outside these
classes. The east paths of channels 0 and 1 are longer, as the floorplan expected, and keep
more than 100 ps. The narrower die shortens the recheck OR and the record path. The worst
hold is +11.6 ps at the fast corner.

Clock tree
----------

========================  ======================  =====================
Figure, ``clk``           Requirements' outline   Compact
========================  ======================  =====================
insertion at SS           245.2 to 277.5 ps       248.5 to 281.4 ps
skew at SS / FF           32.2 / 21.2 ps          32.9 / 24.9 ps
macro clock pins at SS    -2.0 to +27.4 ps        -39.8 to +34.5 ps
macro clock pins at FF    -1.0 to +17.3 ps        -29.4 to +19.4 ps
========================  ======================  =====================

The macro clock pins stay within the 60 ps window of the flops (``make backend-checks``).
On the compact die the bank clock schedule moves the banks' gates to different levels than
on the wider die, which widens the window on the early side.

What was not run
----------------

No second or third arrangement of the floorplan was built, since the first met every
target. The pair channels were not narrowed below 18 um, so the die area is the outline's
ceiling and not a figure that the floorplan could shrink further.
