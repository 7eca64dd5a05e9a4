Spare cells of release 1.2
==========================

Release 1.2 adds spare cell groups to the base layers so that a later functional change can
be made in metal and vias only. *SCF specification*, section Spare cells, gives the mix, the
shares by unit, the tie-offs, the scan choice and the reach bound. This record gives the
layout that came of it, run ``route-7`` (``make gds`` in ``build/s4`` with the flow of commit
780363f), and the figures that the own checks and the sign-off read on it.

Insertion
---------

The ``spares`` stage runs after the first global placement and before the scan stitch. It
placed 49 groups by unit and then 17 more for reach, 66 in all, each of 15 spare gates and
flops with its two tie cells (``build/s4/flow/spares.txt`` lists each group's unit and
place). The reach groups went first to the ends of the north edge, where the ring node's port
flops sit at their pins, then to the corners of the east and west edges and into the gaps
between the unit groups. With pins left out of the reach step (a trial in ``build/s3``),
``u_ring.in_flit[27]`` ended 45 um from the nearest flop spare, over the 35 um bound. With the
pins in, every register ended within reach. A first trial with 58 groups by unit and a 22 um
reach stopped at the cap of 68 groups, as it should.

=============================  ==============================
Figure                         route-7
=============================  ==============================
Groups                         66 (49 by unit, 17 for reach)
Spare gates and flops          990 (1.6% of 61,718 synthesized)
Tie cells                      132
Scan chains                    16 of 699 or 700 flops
Placed utilization             52.4% of the core
SLVT share                     3.4% of 69,028 placed cells
Cells at the final stage       75,354 (route-6: 73,159)
=============================  ==============================

Reach
-----

``scripts/spare_distance.py build/s4/flow/final.def``, in 7 seconds. The bound is 39.0 to
40.1 um for the gates, 61.6 um for the buffer and 34.6 um for the flop, from a wire budget of
111 ps. The table gives, for each unit, the largest of its eleven worst distances and of its
eleven 95th percentiles, with the spare type that sets it.

=================  =========  ===============  ================
Unit               Registers  Worst (um)       95th pct. (um)
=================  =========  ===============  ================
``u_vbm``          5,539      27.9 (INV)       19.5 (BUF)
``u_fold``         1,713      26.1 (NOR3)      18.1 (SDFH)
``u_gather``       1,474      25.9 (SDFH)      17.1 (SDFH)
``g_progq``        1,088      20.8 (SDFH)      15.9 (INV)
``u_age``          326        27.6 (INV)       21.6 (BUF)
``u_alloc``        305        24.6 (INV)       15.1 (SDFH)
``u_regs``         257        15.7 (SDFH)      14.2 (BUF)
``u_ring``         195        16.2 (INV)       12.3 (INV)
``u_mapq``         112        29.7 (OAI21)     24.5 (INV)
``u_bist``         47         17.2 (SDFH)      16.1 (SDFH)
block              11,062     29.7 (OAI21)     18.6 (BUF)
=================  =========  ===============  ================

The check reads ``spare_distance: PASS, closest to its bound SDFH in u_vbm at 27.1 um of
34.6 um``. On the layout of release 1.1 (``route-6``), which has no spares, it reads
``FAIL ... has no spare cells`` and exits 1. It also failed, as it should, on a DEF with a
spare type left out, on DEFs with a damaged, cut or shortened COMPONENTS section, and on test
DEFs whose groups stood 20 um apart.

Since release 1.2.1 the check measures free spares only: a gate whose pins are all on its
group's tie nets, or a flop whose D pin is. It reads the DEF's nets for that and reports the
used spares by type. On route-7 it reads 990 free and 0 used, with every figure above
unchanged. On a copy of route-7's DEF with every XOR2 input moved off the tie nets it fails
with ``no free spare of type XOR2``; with the low tie nets renamed, ``has no free spare cells
(990 used)``; with one spare's pins taken out of every net, ``spare spare_g07_nand2_0 is on no
net``; and on a DEF cut inside its nets, ``ends inside NETS``.

Not checked
-----------

The distance is the Manhattan distance between cell centres. It leaves out detours of the
ECO route, the slower slew at the next stage and the wire into the spare's own inputs. The
spares are not timed as logic in the base, since their inputs are tied. Their flops are in the
chains, so the scan shift of the back-end checks passes through all 132 of them.
