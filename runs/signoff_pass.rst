Sign-off pass
=============

The whole sign-off run ``signoff-5`` (``signoff run signoff/scf.toml``, 22 minutes with eight
jobs, commit 6d83b21) judged the routed layout of run ``route-4`` and the bench of 6d83b21,
and ended in SIGNOFF PASS. The run before it, ``signoff-4`` on da778ab, had passed on the
same layout with the bench of 79314bf. Its checks, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 97 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  crossings    10 of 10 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  placement    4 of 4 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  grid         7 of 7 items passed, 453 s
    PASS  parasitics   3 of 3 items passed, 672 s
    PASS  electrical   19 of 19 items passed, 672 s
    PASS  slack        54 of 54 items passed, 674 s
    PASS  corners      14 of 14 items passed, 674 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  rtl          7 of 7 items passed, 823 s
    PASS  power        4 of 4 items passed, 879 s
    PASS  macros       19 of 19 items passed, 1108 s
    PASS  exceptions   3 of 3 items passed, 1174 s
    PASS  constrained  26 of 26 items passed, 1174 s
    PASS  clocks       24 of 24 items passed, 1174 s
    PASS  sdc          30 of 30 items passed, 1176 s
    PASS  ir           2 of 2 items passed, 1208 s
    PASS  routing      6 of 6 items passed, 1239 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1332 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS scf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ====================  ============
Figure                             signoff-5             limit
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
RTL bench time                     6.4 s                 40 s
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
