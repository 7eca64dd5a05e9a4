Sign-off pass
=============

The whole sign-off run ``signoff-6`` (``signoff run signoff/scf.toml``, 23 minutes with eight
jobs, commit 3b28a6a) judged the routed layout of run ``route-4`` with the bench of 6d83b21
and the SRAM models of 3b28a6a, and ended in SIGNOFF PASS. The two runs before it passed on
the same layout: ``signoff-4`` (da778ab) with the bench of 79314bf, and ``signoff-5``
(6d83b21) with the present bench and the models before they were shared. The checks of
``signoff-6``, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 99 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  crossings    10 of 10 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 430 s
    PASS  placement    4 of 4 items passed, 446 s
    PASS  grid         7 of 7 items passed, 501 s
    PASS  rtl          7 of 7 items passed, 536 s
    PASS  parasitics   3 of 3 items passed, 560 s
    PASS  electrical   19 of 19 items passed, 561 s
    PASS  slack        54 of 54 items passed, 563 s
    PASS  corners      14 of 14 items passed, 563 s
    PASS  power        4 of 4 items passed, 629 s
    PASS  gatesim      24 of 24 items passed, 1114 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  macros       19 of 19 items passed, 1162 s
    PASS  exceptions   3 of 3 items passed, 1276 s
    PASS  clocks       24 of 24 items passed, 1277 s
    PASS  constrained  26 of 26 items passed, 1277 s
    PASS  sdc          30 of 30 items passed, 1278 s
    PASS  routing      6 of 6 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1365 s
    PASS  mutants      2 of 2 items passed, 1396 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS scf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ====================  ============
Figure                             signoff-6             limit
=================================  ====================  ============
setup slack, slow, func / bist     +64.5 / +69.3 ps      0
setup slack, slow, shift           +4,588 ps             0
hold slack, fast, every mode       +12.3 ps              0
hold slack, slow, func             +33.0 ps              0
clock latency, slow                260.8 ps
clock skew                         22.1 ps
port skew                          10.4 ps               5% or 30 ps
clock slew (typical)               34.7 ps               60 ps
power on the workload              99.9 mW
of it in the macros                86.5 mW
leakage                            2.36 mW
IR drop, VDD / VSS                 1.16% / 1.08%         2.5%
router violations                  0                     0
DRC markers beyond stock rules     0                     0
placed cells                       70,039
utilization after routing          52.6%
wire length                        696,833 um
mutants caught, all / control      30 of 30 / 20 of 20   85% / 70%
lines / branches covered           99.8% / 99.4%         90% / 90%
RTL bench time                     5.8 s                 40 s
=================================  ====================  ============

The main figures are those of ``runs/signoff.csv``, which the run ``signoff-3`` wrote with
``--record`` on the same layout, and the record check found all 24 within 2%. The file is
written by the sign-off command and is not edited by hand.

Not judged by this run, and covered by the project's own scripts (``make backend-checks``,
``make check-floorplan``, ``make check-slvt``; ``runs/backend_checks.rst``): utilization,
aspect ratio, pin sides, macro keep-outs and orientation, the M7 reservation, the SLVT
share, the scan chains and their shift simulation, the four-state reset simulation, and the
skew and insertion delay of the trees. Every path through a macro rests on the macros'
typical-only views with a 10% derate, so those slacks are estimates.

Rebuilt from a clean checkout
-----------------------------

``make signoff THREADS=8`` on a fresh clone of 3a85d01, with an empty build folder and an
empty HOME (run ``signoff-7``), rebuilt every stage from synthesis to GDS and the hand-off
views, ran the own back-end checks and the whole sign-off, and ended in SIGNOFF PASS with the
same figures in 27 minutes. Its final DEF has the same SHA-256 as that of route-4, so the
layout repeats exactly with the thread count pinned.
