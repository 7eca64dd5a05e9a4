Wide derivative against release 3.0
===================================

The wide derivative trades eight 256x128 bitmap banks for four 256x256 banks in the same
outline, with the same pins, bands and straps. This record compares its sign-off layout
(wide-2, signoff-54) with release 3.0's ``scf_1ghz`` layout (signoff-47, whose final DEF
the 4.0 flow rebuilds unchanged). Both are judged by the same limits but the macro power,
and both figures come from ``signoff run`` reports, ``make backend-checks``, ``make
critical-paths`` and ``scripts/power_breakdown.py`` on the two sign-off runs.

Size
----

==================================  =====================  =====================  ==========
Figure                              ``scf_1ghz`` (3.0)     ``scf_wide``           Change
==================================  =====================  =====================  ==========
macros, BIST collars                18                     14                     -4
macro area                          14,178.6 um2           14,114.7 um2           -0.5%
synthesized cells                   62,888                 56,938                 -9.5%
registers                           11,081                 10,428                 -5.9%
placed cells, all                   75,244                 70,434                 -6.4%
cell area                           10,214.9 um2           9,577.0 um2            -6.2%
starting utilization                50.9%                  49.1%
wire length                         721,386 um             590,214 um             -18.2%
timed endpoints                     73,873                 69,879                 -5.4%
==================================  =====================  =====================  ==========

The bank pipelines hold 5,504 flops in eight banks and 4,852 in four. A wide bank keeps
the same control as a narrow one (the queue, the report entries, the tags, the compares)
once, and only its data words double. The four collars drop four broadcast copies and the
macro clock gates, and the OR across the row and the report round-robin shrink by half.

Power
-----

Power on the workload's sustained window (3,000 core cycles, typical corner), from each
run's instance powers and the fixed macro load of the limits (26.0 mW in both: 8 x 2.0 +
10 x 1.0, against 4 x 4.0 + 10 x 1.0):

==================================  ==============  ==============  ==========
Part (mW)                           ``scf_1ghz``    ``scf_wide``    Change
==================================  ==============  ==============  ==========
fixed macro load                    26.000          26.000          0
macros, from their views            19.067          18.621          -0.446
registers                           7.786           7.327           -0.459
clock tree                          3.746           3.300           -0.446
clock gates                         0.140           0.132           -0.008
other buffers and inverters         2.801           2.879           +0.078
combinational                       2.091           2.284           +0.193
total                               61.631          60.540          -1.091
==================================  ==============  ==============  ==========

The four fewer macros save 0.52 mW of leakage. The banks' accesses, and with them their
clock energy, stay as they were (each of eight narrow banks clocked in 24% of the cycles,
each of four wide banks in 47%, 5.1 mW in both). The
registers and the tree save together 0.9 mW with 653 fewer flops. The combinational part
grows by 0.19 mW, mostly the 256:1 selects and 256-bit merges, which switch with every
read. Both totals lie within the 76 mW goal.

Timing and routing
------------------

==================================  =====================  =====================
Figure                              ``scf_1ghz``           ``scf_wide``
==================================  =====================  =====================
setup at SS, ``func`` / ``bist``    +57.5 / +57.5 ps       +53.2 / +59.0 ps
hold at FF                          +10.9 ps               +11.1 ps
block's worst path, class           bank read (``func``)   bank read (``func``)
recheck into ``rck_hit``            +155.4 ps              +96.4 ps
record from ``rck_hit``             +263.6 ps              +412.2 ps
clock skew at SS (sign-off)         33.1 ps                19.7 ps
supply drop, worst rail             0.82%                  1.02%
pair channels                       4 x 18 um, 24% to 33%  2 x 36 um, 37% to 45%
congested gcells, global route      16, 13 after repair    1, 3 after repair
spare reach (bound 31.4 um)         26.0 um                23.5 um
SLVT cells                          4.4%                   3.5%
==================================  =====================  =====================

``runs/wide_trial.rst`` gives every path class. The worst path stays a bank read in
``func`` and moves by 4.3 ps. The recheck pays 59 ps for the 256:1 select, and the record
path gains 149 ps from the OR of four bank flops. The supply drop rises by 0.2 points,
because each wide bank draws 4 mW in half the row's width that two narrow banks took.

Gained and paid
---------------

The derivative gains four macros and collars fewer, 6% less cell area, 18% less wire, a
tree with 40% less skew, fewer congested gcells and 1.1 mW. It pays with twice the pin
density on each bank edge (0.144 um on M4), pair channels that are 37% to 45% full
against 24% to 33%, a bank port at half its cycles against a quarter (*SCF specification*,
section *Bank port budget* of the wide derivative), 59 ps of recheck slack, a fifth more
supply drop, and a starting utilization of 49.1%, close to the requirements' 49% floor,
so a netlist that shrinks further would leave the floorplan check's range. Equal throughput
and latencies follow from the bench, which gives the same figures on both blocks.
