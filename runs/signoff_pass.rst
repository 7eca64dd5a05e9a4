Sign-off pass
=============

Release 2.0.1
-------------

Release 2.0.1 (commit 1020ca7) keeps release 2.0's layout and adds the 2.0.1 bench, the
wrong-version check and the macros' check derates of ``constraints/sram_checks.sdc``, which
sign-off reads after each mode's SDC. On a fresh clone of 1020ca7 with an empty build folder
and an empty HOME:

- ``signoff-39`` and ``signoff-40``: ``make signoff THREADS=8``, 77 minutes in all. It rebuilt
  every stage, and the final DEF had release 2.0's checksum (sha256
  5c71a32db3a9524e449cf1115413223baa06ca38e0a69e32fb7c2b6640f8722e); the GDS digest without
  header dates equals 2.0's (8c1ff357...). The own back-end checks and the hand-off checks
  passed, the timing models within 4.83 ps of flat timing, and both runs ended in ``SIGNOFF
  PASS``, ``scf_1ghz: 29 passed`` and ``scf: 29 passed``, each with ``not applicable: frozen,
  antenna, rebuilt, levels, faults``, and each record check at 26 of 26 against the setup
  figures that the check derates moved (``runs/critical_paths.rst``). The critical-path report
  equalled sign-off's worst slack in every session, and the macro pins' slews lay in the
  bracket of the setup check factor.
- ``signoff-41``: ``signoff run signoff/scf_1ghz.toml -D flow=build/flow --release --out
  build/signoff/release -j 8``, and ``signoff-42``: the same with ``signoff/scf.toml`` into
  ``build/signoff/release_900mhz``, side by side in the same clone after it, 35 minutes each.
  Both ended in SIGNOFF PASS with nothing open (``scf_1ghz: 29 passed`` and ``scf: 29
  passed``, each with ``not applicable: frozen, antenna, rebuilt, levels, faults``), and every
  figure but the simulation time equals that of the run before it.

=================================  ====================  ====================  ============
Figure                             signoff-39 (1 GHz)    signoff-40 (900 MHz)  limit
=================================  ====================  ====================  ============
period                             1.000 ns              1.111 ns
setup slack, slow, func / bist     +33.9 / +58.9 ps      +141.5 / +166.5 ps    0
setup slack, slow, shift           +4,595 ps             +4,595 ps             0
hold slack, fast, every mode       +12.2 ps              +12.2 ps              0
hold slack, slow, func             +34.8 ps              +34.8 ps              0
clock latency, slow                249.8 ps              249.8 ps
clock skew                         27.8 ps               27.8 ps
port skew                          9.8 ps                9.8 ps                5% or 30 ps
clock slew (typical)               32.7 ps               32.7 ps               60 ps
power on the workload              61.70 mW              58.21 mW              goal 76 mW
of it macros                       45.06 mW              43.25 mW
leakage                            2.37 mW               2.37 mW
IR drop, worst rail                0.85%                 0.78%                 2.5%
router violations                  0                     0                     0
DRC markers beyond stock rules     0                     0                     0
synthesized / placed cells         62,958 / 74,876       62,958 / 74,876
wire length                        724,474 um            724,474 um
mutants caught, all / control      30 of 30 / 20 of 20   30 of 30 / 20 of 20   85% / 70%
lines / branches covered           99.8% / 99.4%         99.8% / 99.4%         90% / 90%
=================================  ====================  ====================  ============

Every figure but the functional setup equals release 2.0's. The worst setup path at 1 GHz in
``func`` is now ``u_bist.bist_enable`` into a channel slice's in-flight memory
(``waddr_in[4]``), whose setup check is the slow-corner estimate of 86.5 ps, so the +33.9 ps
is an estimate; in ``bist`` the bank read into its collar stays at +58.9 ps. The worst hold,
+12.2 ps at FF, is a ring input; the macros' worst input hold reads 12.6 ps.

The check lines of ``signoff-41`` as printed (times left out)::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        54 of 54 items passed
    PASS  sdc          30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS scf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 20 checks (size, structure, design, crossings, placement, lvs, grid, equiv,
parasitics, electrical, corners, rtl, routing, power, gatesim, macros, exceptions, clocks,
constrained, ir) passed in the same run.

Release 2.0
-----------

Release 2.0 (commit fb3b91d) is the 1 GHz grade: a new base of the same design with release
1.2.1's flag in the RTL and the four RTL changes of ``runs/rtl_fixes_1ghz.rst``, judged at 1.0 ns
by ``signoff/scf_1ghz.toml`` and, on the same layout, at 1.111 ns by ``signoff/scf.toml``. Four
whole sign-off runs judged it on a fresh clone of fb3b91d with an empty build folder and an
empty HOME:

- ``signoff-33`` and ``signoff-34``: ``make signoff THREADS=8``, 75 minutes in all. It rebuilt
  every stage, and the final DEF had the checksum of route-10 (sha256
  5c71a32db3a9524e449cf1115413223baa06ca38e0a69e32fb7c2b6640f8722e), the same as on the clean
  clone of 617d4a3 (signoff-31 and signoff-32). The own back-end checks and the hand-off checks
  passed, the timing models among them with every port group within 4.83 ps of flat timing
  (``runs/handoff_model.rst``), and both runs ended in ``SIGNOFF PASS``, ``scf_1ghz: 29
  passed`` and ``scf: 29 passed``, each with ``not applicable: frozen, antenna, rebuilt,
  levels, faults``. Both record checks found all 26 figures within 2% of ``runs/signoff.csv``.
  The critical-path report then equalled sign-off's worst slack in every session.
- ``signoff-35``: ``signoff run signoff/scf_1ghz.toml --release --out build/signoff/release
  -j 7``, and ``signoff-36``: ``signoff run signoff/scf.toml --release --out
  build/signoff/release_900mhz -j 7``, side by side in the same clone after it, 30 minutes each. Both ended in SIGNOFF PASS with
  nothing open (``scf_1ghz: 29 passed`` and ``scf: 29 passed``, each with ``not applicable:
  frozen, antenna, rebuilt, levels, faults``), and every figure equals that of the run before
  it.

=================================  ====================  ====================  ============
Figure                             signoff-33 (1 GHz)    signoff-34 (900 MHz)  limit
=================================  ====================  ====================  ============
period                             1.000 ns              1.111 ns
setup slack, slow, func / bist     +58.9 / +58.9 ps      +166.5 / +166.5 ps    0
setup slack, slow, shift           +4,595 ps             +4,595 ps             0
hold slack, fast, every mode       +12.2 ps              +12.2 ps              0
hold slack, slow, func             +34.8 ps              +34.8 ps              0
clock latency, slow                249.8 ps              249.8 ps
clock skew                         27.8 ps               27.8 ps
port skew                          9.8 ps                9.8 ps                5% or 30 ps
clock slew (typical)               32.7 ps               32.7 ps               60 ps
power on the workload              61.70 mW              58.21 mW              goal 76 mW
of it macros                       45.06 mW              43.25 mW
leakage                            2.37 mW               2.37 mW
IR drop, worst rail                0.85%                 0.78%                 2.5%
router violations                  0                     0                     0
DRC markers beyond stock rules     0                     0                     0
synthesized / placed cells         62,958 / 74,876       62,958 / 74,876
wire length                        724,474 um            724,474 um
mutants caught, all / control      30 of 30 / 20 of 20   30 of 30 / 20 of 20   85% / 70%
lines / branches covered           99.8% / 99.4%         99.8% / 99.4%         90% / 90%
=================================  ====================  ====================  ============

The worst setup path at 1 GHz is a bank read into its BIST collar's compare flop, whose macro
delay is the slow-corner estimate (late derate 1.53 on the typical view), so the +58.9 ps is
an estimate (``runs/critical_paths.rst``, Release 2.0). The worst hold, +12.2 ps at FF, is a
ring input. The own clock tree check read 25.7 ps of skew over 11,071 flops at SS and the 24
macro clock pins -27.4 to +22.5 ps from the flops' mean, inside the 60 ps window; the spare
reach was 25.9 um against a bound of 31.4 um; all 16 scan chains shifted; no control output was
unknown in 550 cycles from reset; the abstract equalled release 1.2.1's table, and the trial
top routed 1,090 pins and 22 bands with no violation.

The check lines of ``signoff-35`` as printed (times left out):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed
    SIGNOFF PASS scf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2.1
-------------

Release 1.2.1 (commit a3b42de) is the metal-only ECO of ``runs/eco.rst`` on release 1.2's final
database. It is judged by two configurations: ``signoff/scf.toml``, unchanged, on the base,
and ``signoff/scf_eco.toml``, with the patched copy's design file and bench, the ECO's
synthesis and layout, and a ``[frozen]`` table against the base's final DEF. Four whole
sign-off runs judged it on a fresh clone of a3b42de with an empty build folder and an empty
HOME:

- ``signoff-23`` and ``signoff-24``: ``make signoff THREADS=8``, 91 minutes in all. It rebuilt
  every stage of the base, whose final DEF matched the recorded checksum (e50ba0ba...), and
  ``signoff-23`` ended in ``SIGNOFF PASS scf: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``. It then built the ECO (layout ``eco-2``) with its views and own
  checks, and ``signoff-24`` ended in ``SIGNOFF PASS scf_eco: 30 passed; not applicable:
  antenna, rebuilt, levels, faults``. Both record checks found all 26 figures within 2% of
  ``runs/signoff.csv``.
- ``signoff-25``: ``signoff run signoff/scf.toml --release --out build/signoff/release -j 7``,
  and ``signoff-26``: ``signoff run signoff/scf_eco.toml -D flow=build/flow -D eco=build/eco
  --release --out build/signoff/eco_release -j 7``, side by side in the same clone, 36 and
  39 minutes. Both ended in SIGNOFF PASS with nothing open, and every figure equals that of
  the run before it but the bench's run time.

=================================  ====================  ====================  ============
Figure                             signoff-23 (1.2)      signoff-24 (1.2.1)    limit
=================================  ====================  ====================  ============
setup slack, slow, func / bist     +74.8 / +74.8 ps      +68.1 / +68.1 ps      0
setup slack, slow, shift           +4,588 ps             +4,588 ps             0
hold slack, fast, every mode       +12.1 ps              +12.1 ps              0
hold slack, slow, func             +30.4 ps              +30.4 ps              0
clock latency, slow                252.5 ps              252.5 ps
clock skew                         26.1 ps               26.1 ps
port skew                          9.7 ps                9.8 ps                5% or 30 ps
clock slew (typical)               32.0 ps               32.0 ps               60 ps
power on the workload              58.07 mW              58.07 mW              goal 76 mW
leakage                            2.36 mW               2.36 mW
IR drop, worst rail                0.87%                 0.87%                 2.5%
router violations                  0                     0                     0
DRC markers beyond stock rules     0                     0                     0
synthesized / placed cells         61,700 / 75,354       61,959 / 75,354
cells added, removed, resized,     not judged            0, 0, 0, 0            0 (own target)
moved
nets routed again                  not judged            51
wire length                        707,210 um            707,496 um
mutants caught, all / control      30 of 30 / 20 of 20   30 of 30 / 20 of 20   85% / 70%
lines / branches covered           99.8% / 99.4%         99.8% / 99.4%         90% / 90%
=================================  ====================  ====================  ============

The check lines of ``signoff-26`` as printed (times left out), and its frozen items as read
from its report, in short:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  placement    4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed
    SIGNOFF PASS scf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    frozen: base_layers 0 changes, pins 0 changes, outline 0 changes,
            layer/M8, layer/M9, layer/V7, layer/V8 0 changes each
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 51

The ECO costs 6.7 ps of setup at SS: the worst path moved to the ``INVALIDATIONS`` counter's
clear decode, behind the bridge's ``access_addr[7]`` net, which the ECO loads and routes again
(``runs/eco.rst``, section Timing). The synthesized count of 1.2.1 is that of the patched RTL;
the layout holds the same 75,354 cells, since the patch is made of spares.

Release 1.2
-----------

Release 1.2 (commit ae073a0) adds the spare cells and keeps hold repair off ``map_ready``'s
setup paths, on the new layout ``route-7``. The RTL and the bench are those of 1.1. Three whole
sign-off runs judged it:

- ``signoff-18``: ``signoff run signoff/scf.toml -D flow=build/s4/flow --record`` in the work
  tree at commit 780363f, SIGNOFF PASS with 28 checks passed, 30 minutes with other runs
  sharing the machine. It wrote ``runs/signoff.csv`` (commit ae073a0).
- ``signoff-19``: ``make signoff THREADS=8`` on a fresh clone of ae073a0 with an empty build
  folder and an empty HOME, 46 minutes with another sign-off run beside it. It rebuilt every
  stage, the views and the own back-end (the spare reach among them), hand-off and
  critical-path checks and ended in ``SIGNOFF PASS scf: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``, with the record check finding every figure within 2% of
  ``runs/signoff.csv``. Its final DEF is bit-identical to route-7's (SHA-256
  e50ba0baaecfbd9f...), the start of the metal ECO.
- ``signoff-20``: ``signoff run signoff/scf.toml --release --out build/signoff/release -j 8``
  in the same clone, 28 minutes, SIGNOFF PASS with nothing open. Every figure equals that of
  ``signoff-19``.

=================================  ====================  ====================  ============
Figure                             signoff-15 (1.1)      signoff-19 (1.2)      limit
=================================  ====================  ====================  ============
setup slack, slow, func / bist     +42.6 / +64.7 ps      +74.8 / +74.8 ps      0
setup slack, slow, shift           +4,589 ps             +4,588 ps             0
hold slack, fast, every mode       +12.3 ps              +12.1 ps              0
hold slack, slow, func             +30.9 ps              +30.4 ps              0
clock latency, slow                256.1 ps              252.5 ps
clock skew                         30.8 ps               26.1 ps
port skew                          13.7 ps               9.7 ps                5% or 30 ps
clock slew (typical)               31.5 ps               32.0 ps               60 ps
power on the workload              57.7 mW               58.1 mW               goal 76 mW
of it in the macros                43.2 mW               43.2 mW
leakage                            2.36 mW               2.36 mW
IR drop, VDD / VSS                 0.93% / 0.92%         0.84% / 0.87%         2.5%
router violations                  0                     0                     0
DRC markers beyond stock rules     0                     0                     0
synthesized / placed cells         61,700 / 73,159       61,700 / 75,354
utilization after routing          53.2%                 53.7%
wire length                        709,449 um            707,210 um
mutants caught, all / control      30 of 30 / 20 of 20   30 of 30 / 20 of 20   85% / 70%
lines / branches covered           99.8% / 99.4%         99.8% / 99.4%         90% / 90%
=================================  ====================  ====================  ============

The spares add 1,122 cells and 0.38 mW, most of it in the clock pins of the 132 spare flops.
Hold at FF is 0.2 ps lower than in 1.1, on a ring input (``ring_in[8]``), and still above the
repair margin.

Release 1.1
-----------

Release 1.1 (commit d3e9ddf) adds the macro clock gates and the gate on the fold channels'
parked vectors, on the new layout ``route-6``. Three whole sign-off runs judged it:

- ``signoff-14``: ``signoff run signoff/scf.toml -D flow=build/p2/flow --record`` in the work
  tree at commit 9f3670d, SIGNOFF PASS with 28 checks passed, 25 minutes. It wrote
  ``runs/signoff.csv`` (commit d3e9ddf).
- ``signoff-15``: ``make signoff THREADS=8`` on a fresh clone of d3e9ddf with an empty build
  folder and an empty HOME, 37 minutes. It rebuilt every stage, the views and the own
  back-end, hand-off and critical-path checks (the trial top among them) and ended in
  ``SIGNOFF PASS scf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
  the record check finding all 26 figures within 2% of ``runs/signoff.csv``. Its final DEF is
  bit-identical to route-6's (SHA-256 5e2c60e48b29ff39...).
- ``signoff-16``: ``signoff run signoff/scf.toml --release --out build/signoff/release -j 8``
  in the same clone, 28 minutes, SIGNOFF PASS with nothing open. Every figure equals that of
  ``signoff-15`` but the bench's run time (8.9 s against 13.3 s).

=================================  ====================  ====================  ============
Figure                             signoff-10 (1.0)      signoff-15 (1.1)      limit
=================================  ====================  ====================  ============
setup slack, slow, func / bist     +90.3 / +90.3 ps      +42.6 / +64.7 ps      0
setup slack, slow, shift           +4,498 ps             +4,589 ps             0
hold slack, fast, every mode       +12.5 ps              +12.3 ps              0
hold slack, slow, func             +38.1 ps              +30.9 ps              0
clock latency, slow                258.9 ps              256.1 ps
clock skew                         29.3 ps               30.8 ps
port skew                          11.1 ps               13.7 ps               5% or 30 ps
clock slew (typical)               32.4 ps               31.5 ps               60 ps
power on the workload              101.7 mW              57.7 mW               goal 76 mW
of it in the macros                86.7 mW               43.2 mW
leakage                            2.37 mW               2.36 mW
IR drop, VDD / VSS                 1.16% / 1.08%         0.93% / 0.92%         2.5%
router violations                  0                     0                     0
DRC markers beyond stock rules     0                     0                     0
synthesized / placed cells         61,282 / 73,299       61,700 / 73,159
utilization after routing          53.2%                 53.2%
wire length                        705,225 um            709,449 um
mutants caught, all / control      30 of 30 / 19 of 20   30 of 30 / 20 of 20   85% / 70%
lines / branches covered           99.8% / 99.4%         99.8% / 99.4%         90% / 90%
RTL bench time                     7.4 s                 13.3 s                40 s
=================================  ====================  ====================  ============

The macros' figure includes the specification's fixed 26.0 mW. In release 1.1 the sign-off
sets the age list mutant that survived in 1.0 aside by its own rule, as one that changes only
a RAM's idle pins, and draws another control mutant, which is caught. ``make proof`` still
shows the set-aside mutant equivalent. The bench's run time varied from 7.3 to 13.3 s over the
runs of the 1.1 RTL (gates-1 to signoff-15), with other runs sharing the machine, against 7.2
to 7.4 s for release 1.0. Its figures are unchanged.

Release 1.0.1
-------------

Release 1.0.1 (commit 36df4e3) changes the abstract and adds its checks and the trial top.
Two whole sign-off runs judged it on a fresh clone of 36df4e3, with an empty build folder and
an empty HOME:

- ``signoff-12``: ``make signoff THREADS=8``, 36 minutes. It rebuilt every stage and the
  hand-off views, ran the own back-end checks, the hand-off checks (timing model, abstract 13 of
  13 with the new pin clearance line, trial top 6 of 6) and the critical paths, and ended in
  ``SIGNOFF PASS scf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
  with every figure equal to that of ``signoff-10``.
- ``signoff-13``: ``signoff run signoff/scf.toml --release --out build/signoff/release -j 8``
  in the same clone, 24 minutes, SIGNOFF PASS with nothing open. Its figures equal those of
  ``signoff-12`` but the bench's run time (7.0 s against 7.2 s).

The built views were compared with those of the release 1.0 rebuild (``signoff-10``) by
SHA-256. The GDS differs only in the dates of its 301 library and structure headers, which
``scripts/gds_digest.py`` leaves out of its digest.

=====================  ==================  ==================  ========
View                   release 1.0         release 1.0.1       equal
=====================  ==================  ==================  ========
``final.def``          757e916979b210ac    757e916979b210ac    yes
``final.v``            92aaceb273af7cf0    92aaceb273af7cf0    yes
``scf_slow.lib``       c39fbbc88b530475    c39fbbc88b530475    yes
``scf_typical.lib``    7a06df925611cb63    7a06df925611cb63    yes
``scf_fast.lib``       dcffafa9544e1f91    dcffafa9544e1f91    yes
``scf_slow.spef``      5b39ea9e2674ab99    5b39ea9e2674ab99    yes
``scf_typical.spef``   e553f2a37fb25066    e553f2a37fb25066    yes
``scf_fast.spef``      209b0b38b21d89ad    209b0b38b21d89ad    yes
SDC of each mode       as 1.0              as 1.0              yes
``final.gds``          88756de473c1290e    bad9fce5ac55b237    dates only
GDS without dates      5fdf7c75a6f30240    5fdf7c75a6f30240    yes
``scf.lef``            420ef0c3865744e7    ccee52e0627ebb9e    no, the fix
=====================  ==================  ==================  ========

The digests are the first 16 hex digits of SHA-256.

Release 1.0
-----------

Release 1.0 is signed off on the layout of run ``route-5`` (the park-buffer RTL in the fixed
outline). Three whole sign-off runs judged it:

- ``signoff-9``: ``signoff run signoff/scf.toml -D flow=build/r5/flow --record`` in the work
  tree at commit feb17d7, SIGNOFF PASS with 28 checks passed, 21 minutes with eight jobs. It
  wrote ``runs/signoff.csv`` (commit 109baa8).
- ``signoff-10``: ``make signoff THREADS=8`` on a fresh clone of 109baa8, with an empty build
  folder and an empty HOME. It rebuilt every stage from synthesis to GDS and the hand-off
  views, ran the own back-end checks (clock tree, bank channels, scan shift through all 16
  chains, four-state reset), the hand-off checks (timing model within 5 ps of flat timing at
  every corner, abstract 12 of 12), the whole sign-off and the critical paths (equal to the
  sign-off's worst slack in every mode) in 38 minutes. The sign-off ended in SIGNOFF PASS with
  29 checks passed, the record check finding all 26 main figures within 2% of
  ``runs/signoff.csv``. Its final DEF is bit-identical to route-5's (SHA-256
  757e916979b210ac...).
- ``signoff-11``: ``signoff run signoff/scf.toml --release --out build/signoff/release -j 8``
  in the same clone after ``signoff-10``, 21 minutes. It judged the release bars with nothing
  open and ended in ``SIGNOFF PASS scf: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults``. Every figure equals that of ``signoff-10`` but the bench's run time
  (6.5 s against 7.4 s).

The checks of ``signoff-10``, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 108 s
    PASS  crossings    10 of 10 items passed, 140 s
    PASS  design       14 of 14 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  placement    4 of 4 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 603 s
    PASS  electrical   19 of 19 items passed, 603 s
    PASS  slack        54 of 54 items passed, 605 s
    PASS  corners      14 of 14 items passed, 605 s
    PASS  grid         7 of 7 items passed, 606 s
    PASS  rtl          7 of 7 items passed, 661 s
    PASS  power        4 of 4 items passed, 822 s
    PASS  gatesim      24 of 24 items passed, 861 s
    PASS  ir           2 of 2 items passed, 1059 s
    PASS  routing      6 of 6 items passed, 1249 s
    PASS  constrained  26 of 26 items passed, 1258 s
    PASS  exceptions   3 of 3 items passed, 1258 s
    PASS  clocks       24 of 24 items passed, 1258 s
    PASS  sdc          30 of 30 items passed, 1259 s
    PASS  macros       19 of 19 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1381 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS scf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ====================  ============
Figure                             signoff-10            limit
=================================  ====================  ============
setup slack, slow, func / bist     +90.3 / +90.3 ps      0
setup slack, slow, shift           +4,498 ps             0
hold slack, fast, every mode       +12.5 ps              0
hold slack, slow, func             +38.1 ps              0
clock latency, slow                258.9 ps
clock skew                         29.3 ps
port skew                          11.1 ps               5% or 30 ps
clock slew (typical)               32.4 ps               60 ps
power on the workload              101.7 mW
of it in the macros                86.7 mW
leakage                            2.37 mW
IR drop, VDD / VSS                 1.16% / 1.08%         2.5%
router violations                  0                     0
DRC markers beyond stock rules     0                     0
placed cells                       73,299
utilization after routing          53.2%
wire length                        705,225 um
mutants caught, all / control      30 of 30 / 19 of 20   85% / 70%
lines / branches covered           99.8% / 99.4%         90% / 90%
RTL bench time                     7.4 s                 40 s
=================================  ====================  ============

The one surviving control mutant (``look_valid`` stuck at 1 in the term that clears the age
list's ``count_pending``) is equivalent in every reachable state, as ``make proof`` shows,
and the sign-off's prover leaves it undecided (``doc/design_review.rst``).

Not judged by these runs, and covered by the project's own scripts (``make backend-checks``,
``make handoff-checks``, ``make critical-paths``, ``make check-floorplan``, ``make
check-slvt``): utilization, aspect ratio, pin sides, macro keep-outs and orientation, the M7
reservation, the SLVT share, the scan chains and their shift simulation, the four-state reset
simulation, the skew and insertion delay of the trees, the timing model and the abstract.
Every path through a macro rests on the macros' typical-only views with a 10% derate, so
those slacks are estimates.

The earlier layout of run ``route-4`` was signed off by ``signoff-6`` (commit 3b28a6a,
SIGNOFF PASS, setup +64.5 ps, hold +12.3 ps, 99.9 mW) and rebuilt bit for bit from a clean
checkout by ``signoff-7``. Its bench measured the fold rate on one seed only.
