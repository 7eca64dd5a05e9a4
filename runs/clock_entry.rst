Clock entry buffers at the clk and ring_clk pins
================================================

Release 2.0's timing models read every core-port group's hold 3.5 to 4.3 ps stricter than
flat timing. The trace in ``runs/handoff_model.rst`` put the cause on the ``clk`` port net,
1,780 ohm and 10.85 fF of wire from the pin on the north edge to the root buffer near the
middle of the die. A model shows that net to a top as a lumped pin capacitance, so the top's
driver is timed without the net's resistance and the net without the driver. This change
buffers the clock at the pin and checks the models again.

Both builds in the tables below ran ``make final views handoff-timing backend-checks
THREADS=4``. "Before" is commit 8174351, release 2.0.1's flow. "After" is the same commit with
the clock entry change alone (commits 5fff03b, 481491d and f0911af on main, which came after
the constraint change of 3.0), run ``clock-entry-3``, final DEF sha256 fa2f5c34.... A second
build of the same scripts gave the same final DEF and SPEF, and the sign-off run below read
that one. The release 3.0 layouts, with the SRAM checks in every stage as well, are recorded
in ``runs/release_3.0.rst``.

Fix
---

``flow/cts.tcl`` puts a ``BUFx16f`` between each clock pin and its tree's root once the tree
stands. The buffer is centred under the pin in the top row that has room (``clk_entry_buffer``
at 131.436, 175.230 um, one row down, and ``ring_clk_entry_buffer`` at 171.180, 175.500 um),
then fixed and kept out of the repairs. The net from the buffer to the root (``clk_entry``,
``ring_clk_entry``) takes the rule ``clock_entry`` and the layers M5 to M7, which the global
and detailed routers, the ECO and the metal ECO stage keep. The settings stand in the clock
tree section of ``flow/settings.tcl``.

The rule's widths are those of the kit's width tables (M5 0.12 um, M6 and M7 0.16 um, 0.072 um
spacing). The first trial build (``clock-entry-1``, on 8174351 with the change uncommitted)
had twice the least width, which the router wrote as taper along the whole of both nets
(105.9 um), because 0.048 um is not in the M5 table, and the entry net kept 1,806 ohm. With the table's widths 6 um of taper is left at the pins and the router
reports no violation.

The second trial build (``clock-entry-2``) named the buffer and its net alike
(``clk_entry``). The open timer of the hand-off check then dropped the net's extracted wire,
since the SPEF name map held the name twice, and the check failed 18 groups by 10 to 18 ps.
The buffers now carry the suffix ``_buffer``.

Port nets
---------

The ``clk`` entry net is routed on M5 (76.4 um) and M6 (17.3 um) in ``final.def``. Resistance
and wire capacitance are summed from ``eco.spef``.

============================  ======================  ====================
Net                           before                  after
============================  ======================  ====================
``clk`` port net              1,779.6 ohm, 10.85 fF   112.5 ohm, 0.16 fF
``clk_entry`` (buffer, root)  none                    506.2 ohm, 18.91 fF
``ring_clk`` port net         255.4 ohm, 1.41 fF      109.9 ohm, 0.19 fF
``ring_clk_entry``            none                    181.2 ohm, 2.47 fF
============================  ======================  ====================

Timing model against flat timing
--------------------------------

Worst slack of each port group in ps (``make handoff-timing``), model moved by the reference
register's arrival, against flat timing, with the difference, before the change and after
it. Tolerance 5 ps.

======= ===== ===== ======= ======= ===== ======= ======= =====
corner  group check   model    flat  diff   model    flat  diff
======= ===== ===== ======= ======= ===== ======= ======= =====
slow    west  setup   65.83   62.68 +3.15   28.59   28.50 +0.09
slow    west  hold    56.58   60.43 -3.85   55.39   55.66 -0.27
slow    east  setup  125.41  122.32 +3.09  120.13  120.05 +0.08
slow    east  hold    87.57   91.42 -3.85   79.58   79.80 -0.22
slow    ring  setup 2621.74 2621.52 +0.22 2617.74 2617.62 +0.12
slow    ring  hold    34.22   34.53 -0.31   34.46   34.66 -0.20
slow    test  setup  210.37  214.94 -4.57  190.33  190.59 -0.26
slow    test  hold    77.31   81.19 -3.88   72.83   73.12 -0.29
typical west  setup  215.83  213.24 +2.59  195.14  195.02 +0.12
typical west  hold    40.50   44.84 -4.34   43.78   43.95 -0.17
typical east  setup  222.18  218.67 +3.51  218.16  218.04 +0.12
typical east  hold    50.46   54.72 -4.26   47.54   47.72 -0.18
typical ring  setup 2698.09 2697.92 +0.17 2695.37 2695.27 +0.10
typical ring  hold    18.08   18.35 -0.27   18.30   18.47 -0.17
typical test  setup  309.41  314.24 -4.83  297.30  297.83 -0.53
typical test  hold    48.91   53.15 -4.24   51.30   51.48 -0.18
fast    west  setup  276.96  275.45 +1.51  268.00  267.94 +0.06
fast    west  hold    25.76   29.28 -3.52   27.98   27.27 +0.71
fast    east  setup  271.69  268.79 +2.90  268.20  268.12 +0.08
fast    east  hold    28.43   31.97 -3.54   28.55   28.73 -0.18
fast    ring  setup 2738.39 2738.20 +0.19 2735.78 2735.68 +0.10
fast    ring  hold    11.98   12.23 -0.25   11.76   11.89 -0.13
fast    test  setup  364.46  368.50 -4.04  356.72  357.19 -0.47
fast    test  hold    29.32   32.83 -3.51   31.67   31.77 -0.10
======= ===== ===== ======= ======= ===== ======= ======= =====

Every core-port group now reads within 0.53 ps of flat timing, hold within 0.29 ps but for
the fast ``west`` group. That one ends at a macro pin (``map_ready`` to the map queue's
``wen_in``) and is the only row where the model reads better than flat timing, by 0.71 ps. It
was not traced further. On the traced flop arc of the fast ``east`` group
(``ch3_cmd_credit`` to ``u_fold.g_chan[3].u_chan.credit_in``) both sides put the clock at
``clk`` 2.72 and 2.96 ps after the edge, into the same 2.87 fF, and agree from the entry buffer
on.

Clock tree and stage timing
---------------------------

``make backend-checks`` passes on both builds (clock tree, bank pair channels, scan shift
through all 16 chains, spare reach, control outputs after reset). Insertion delay in ps, over
the 11,071 flops of ``clk`` and the 139 of ``ring_clk``, and the macro clock pins against the
flops' mean (limit 60 ps). Route and ECO figures are from ``route.txt`` and the ECO log.

=====================================  ======================  ======================
Figure                                 before                  after
=====================================  ======================  ======================
``clk`` slow insertion (mean)          240.7 to 266.4 (250.3)  239.2 to 283.7 (247.9)
``clk`` slow skew                      25.7                    44.5
``clk`` fast insertion (mean)          137.9 to 157.9 (146.6)  140.1 to 166.6 (147.6)
``clk`` fast skew                      19.9                    26.5
macro clock pins, slow                 -27.4 to +22.5          -29.8 to +27.1
macro clock pins, fast                 -17.8 to +14.8          -18.3 to +16.6
``ring_clk`` slow insertion, skew      92.3 to 100.4, 8.1      109.3 to 120.6, 11.3
``ring_clk`` fast insertion, skew      56.2 to 58.3, 2.1       67.1 to 69.4, 2.3
route, setup WNS at slow               50.5                    55.1
route, hold WNS at fast                11.0                    9.1
ECO in layout mode                     nothing to repair       nothing to repair
ECO in shift mode, hold before, after  -68.2, 12.3             -58.1, 11.9
router violations                      0                       0
cell area (um2), cells                 10,131.3, 74,487        10,159.8, 74,822
=====================================  ======================  ======================

The ``clk`` skew at slow grew from 25.7 to 44.5 ps, inside the check's 50 ps. The tree is the
same cell for cell. The late flops hang under ``clkbuf_5_0_0_clk``, a ``BUFx4`` whose delay
rose from 42 to 60 ps, because the clock gates of banks 0 to 2 stayed on its net (``clknet_5_0_0_clk``). The global
route stage's bank schedule read them at +30.6 to +34.1 ps from the flops' mean, where moving
them one level up, to ``clknet_leaf_0_clk``, would have put them about as far on the other
side, and left them. In the "before" build the same choice went the other way by 0.4 ps and
all four gates of banks 0 to 3 hung on ``clknet_leaf_0_clk``. The lower port setup slack
of the ``west`` and ``test`` groups at slow (28.5 and 190.6 ps flat, against 62.7 and 214.9)
follows from these clock arrivals.

Sign-off timing
---------------

``signoff run signoff/scf_1ghz.toml -D flow=build/flow --only slack,clocks,electrical`` on the
"after" build passed slack (54 of 54 items), clocks (24 of 24) and electrical (19 of 19), and
gave ``setup_slack_ns=0.03313 hold_slack_ns=0.01195``. Worst slack in ps by mode and corner
from its reports:

=====  ===========  ===========  ==========  ==========
Mode   setup SS     setup FF     hold SS     hold FF
=====  ===========  ===========  ==========  ==========
func   33.1         266.7        29.2        12.5
bist   67.8         280.9        29.2        12.5
shift  4,708.8      4,726.5      29.2        12.5
=====  ===========  ===========  ==========  ==========

These are the ``clk`` figures. ``ring_clk`` holds 11.9 ps at FF in every mode. Release 2.0's
layout read 33.9 ps of setup and 12.2 ps of hold in the same sign-off (signoff-37).

Not checked
-----------

* The "before" build was not run through sign-off.
* The 900 MHz grade, the compact outline, the full sign-off and the IR drop were not run.
* The fast ``west`` hold remainder (+0.71 ps, model optimistic) was not traced.
* The bank clock schedule was not changed, so the wider skew stays.
