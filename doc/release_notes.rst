=================
SCF release notes
=================

SCF was first released at 900 MHz in release 1.0 and became a 1 GHz block in release 2.0.
Each release is named by commit in ``releases.tsv``, which gives the commit that its tag is
set on (the release's records) and the commit whose design, bench, constraints and flow were
built and signed off. ``make tags`` sets the tags from that list, since a clone of main
carries none. The releases are given newest first, each with its figures and runs and with
what it changed for the top. The current layouts are described in *SCF integration notes*.

.. list-table:: Releases
   :header-rows: 1
   :widths: 12 16 16 56

   * - Tag
     - Records
     - Built from
     - Content
   * - ``v4.1``
     - 39016b7
     - 776bb42
     - three RTL defects mended, new layouts of all three outlines
   * - ``v4.0``
     - ce08f1b
     - 28e830c
     - wide derivative with four 256x256 banks, 3.0 unchanged
   * - ``v3.0``
     - 7d10215
     - edcb75b
     - two outlines, layout constraints equal to sign-off's, buffered clock entry
   * - ``v2.0.1``
     - 0732e16
     - 1020ca7
     - visibility rule at the ports, macro check derates, same layout as 2.0
   * - ``v2.0``
     - d39acd4
     - fb3b91d
     - 1 GHz grade, new base
   * - ``v1.2.1``
     - fb3ee40
     - a3b42de
     - metal ECO, STATUS.pool_empty_seen
   * - ``v1.2``
     - e83391c
     - ae073a0
     - spare cells, map_ready hold fix
   * - ``v1.1``
     - 735779a
     - d3e9ddf
     - power recovery, new layout
   * - ``v1.0.1``
     - 4d19d04
     - 36df4e3
     - abstract fix
   * - ``v1.0``
     - 52d5dba
     - 109baa8
     - first release, 900 MHz

Release 4.1
-----------

Release 4.1 mends three RTL defects of release 4.0 in every configuration. Read and
program completions are ignored until the initialisation after a core reset is done, as
the interface states, where 4.0 made map records from them. A row scan held by rechecks of
one bank now stops the record pipeline's entry for a cycle once it has waited 8 cycles,
which bounds the scan at 271 cycles at W = 4 where 4.0 read up to 336. Parked read
completions go first once new ones have gone ahead of them 16 cycles in a row, so none
waits without bound and the fold keeps one unit a cycle where 4.0 fell to 764 per 1,000
cycles. The bench has a test for each (``init_completions``, ``scan_rechecks``,
``parked_completion``), and its exact recheck rule follows the new service order. The
reset crossings are judged in BIST mode as in functional mode, with no waiver left for
them, and the configuration carries the SDC's 444 ps for the scan ports in shift mode. The
specification gains the statements and bounds that 4.0's left open (resets, the register
ring, the window stripe, the close flag, ``STRIPES`` and ``STATUS`` in BIST mode).

All three layouts are new (``runs/release_4.1.rst``). Spare groups for reach go where they
cover most and are capped by the 2% rule, hold repair may pad the map queue's data paths,
and the critical-path report has a class for the extractor's rank stage. ``make
check-base-sums`` belongs to release 4.0 and leaves ``make signoff`` and CI.

For the top, every view is new, with the same outlines, pins, M7 bands and supply straps.
The compact derivative's timing model misses its 5 ps tolerance by 0.10 ps on one west
input's hold at the typical corner, and is optimistic there, so a top should keep 5.1 ps of
its own hold margin on the compact block's west inputs.

Release 4.1 is built from commit 776bb42, and its tag is set on the records, 39016b7. The layouts were built in a development checkout
with the make targets of each outline at eight threads and signed off there, each run
with ``--record``: SIGNOFF PASS on all four configurations (signoff-64 at 1 GHz,
signoff-65 at 900 MHz, signoff-66 wide, signoff-67 compact). ``signoff run --release``
then passed on each with the same figures (signoff-68 to signoff-71). No clean clone was
built through ``make signoff``. The figures are in the README
and ``runs/release_4.1.rst``.

Release 4.0
-----------

Release 4.0 keeps release 3.0's three configurations as they are, with the same RTL,
netlist and masks, and adds the wide derivative ``scf_wide``. It holds the validity bitmap
in four ``fakeram7_256x256`` banks (bank = ``index[1:0]``, bit = ``index[9:2]``) in place
of eight 256x128, so it has 14 macros, and it is signed off at 1 GHz on the requirements'
outline with the same die, pins, M7 bands and supply straps, so a top can take either block
(*SCF integration notes*, section Wide derivative). The derivative's differences stand in
four RTL files that only ``design_wide.json`` lists, the locked bench runs on it unchanged,
and ``BIST_FAIL`` keeps 3.0's bit positions with bits 4 to 7 at 0. Against ``scf_1ghz`` it
has 9.5% fewer synthesized cells, 6.2% less cell area and 1.1 mW less power, and pays 59 ps
of recheck slack and 0.2 points of supply drop (``runs/wide_comparison.rst``).

The SRAM derates now take every SRAM master by pattern and the flow takes the design file's
masters, which left 3.0's netlist byte-equal. ``make check-base-sums`` compares 3.0's
netlist and final DEFs with their checksums, and ``make signoff`` builds the three layouts
and signs off the four configurations, two at a time, in one run. The critical-path report
names the class of each layout's worst path, with two new classes (fold channel, age list).
CI runs its checks in four lanes side by side and adds the derivative's bench, placement,
equivalence, early sign-off, floorplan and SLVT checks, a check of its design file and an
own unit test of its BIST collar.

For the top, the three 3.0 configurations and their views are unchanged. The wide
derivative's abstract equals ``scf_1ghz``'s, and its timing models, SPEF and netlist are its
own.

Release 4.0 is built from commit 28e830c. On a clean clone with an empty build folder and an
empty HOME, one ``make -j 3 signoff THREADS=8`` (80 minutes) built the three layouts, passed
every own check, found 3.0's checksums unchanged, and ended in SIGNOFF PASS on all four
configurations (signoff-55 to signoff-58). ``signoff run --release`` then passed on each
(signoff-59, signoff-63, signoff-61 and signoff-62; a first 900 MHz run, signoff-60, was
killed for memory and run again). CI passed 30 of 30 steps in 8 minutes (ci-400). The figures are
in the README and ``runs/release_4.0.rst``.

Release 3.0
-----------

Release 3.0 is a new base with the RTL and the bench of 2.0.1. One synthesized netlist is
built into two layouts: the requirements' outline, signed off at 1 GHz and at 900 MHz, and a
compact derivative at 1 GHz on a die of 37,346 um2, a fifth less (*SCF integration notes*,
section Compact derivative). Synthesis and every layout stage read the macros' check
derates that sign-off reads, and a buffer at each clock pin takes the long port net out of
the timing models, whose core-port hold now agrees with flat timing within 0.29 ps. The
README gives every target with its run, ``runs/release_3.0.rst`` the constraint, clock entry
and critical path records, and ``runs/compact_trial.rst`` the compact floorplan's trials.

For the top, the requirements' outline keeps its outline, pins, M7 bands and supply straps,
so it swaps in place. Every view is new: the clock pins now load an entry buffer, the
``clk`` insertion delay is about 5 ps longer and that of ``ring_clk`` about 30 ps, and the
models' hold on the core ports is 3.5 to 4.3 ps less strict than 2.0.1's.

Release 2.0.1
-------------

Release 2.0.1 keeps release 2.0's layout: the final DEF, the GDS, the netlist and the abstract
are those of 2.0. It holds the design to its visibility rule at every read that the ports fix,
and times the macros' own setup and hold checks at their corners.

- The bench judges every recheck of a lone completion exactly (a drop for an invalidation
  before the recheck's cycle, an update from it on), bounds every other record, and directs
  rechecks in each bank whose row's pending word is written back in the next cycle or that
  kill a queued invalidation (``runs/recheck_stage.rst``). A scan race test checks the two
  bounds that the ports fix, the specification states the scan's rule per bank at its read
  cycle, and ``bank.m`` checks that rule with two variants that must fail
  (``runs/models.rst``). A ``CLEAR`` is landed on counter events through the ports, and a ring
  reset is swept over a ``CLEAR`` write (``runs/ports_tests.rst``). The register map gives
  each counter's event cycle and the outcomes of a reset over a ``CLEAR``. No 2.0 check was
  dropped or loosened; sign-off takes twelve bench runs, so the new tests follow four of the 2.0
  tests through the bench's restart.
- Six wrong versions are kept as patches in ``scripts/wrong/`` and ``make wrong-versions``
  checks in CI that each fails its named run, while ``make wrong-versions-bad`` shows the check
  failing on a stale patch, an inexact one, a build break, a patch that changes nothing and a
  run that misses its version (``runs/wrong_versions.rst``).
- ``constraints/sram_checks.sdc`` scales the macros' setup checks by 1.73 at SS and their hold
  checks by 1.10 at FF, from the kit flop's setup ratio at the slews of the layout's macro
  pins (``scripts/sram_derates.py``, *SCF specification*). Sign-off, the views and the
  critical-path report read it; synthesis and the layout stages do not, so the layout stays
  2.0's. The macro inputs are now the worst class at 1 GHz, +33.9 ps where they were +70.4.
- The timing models' 3.5 to 4.3 ps of stricter core-port hold comes from the ``clk`` port net,
  which a Liberty model shows only as a pin capacitance (``runs/handoff_model.rst``).
- ``releases.tsv`` names every release by commit, and ``make tags`` sets the tags from it.

Release 2.0.1 is tag ``v2.0.1``, made from commit 1020ca7 (``releases.tsv``). On a clean clone
of 1020ca7 with an empty build folder and an empty HOME, ``make signoff THREADS=8`` (77
minutes) rebuilt every stage with 2.0's final DEF checksum
5c71a32db3a9524e449cf1115413223baa06ca38e0a69e32fb7c2b6640f8722e, passed every own back-end and
hand-off check, and ended in SIGNOFF PASS at 1 GHz (run ``signoff-39``) and at 900 MHz (run
``signoff-40``), 29 checks each. ``signoff run --release`` then passed on both configurations in
the same clone, with nothing open (runs ``signoff-41`` at 1 GHz and ``signoff-42`` at 900 MHz).
CI passed 11 of 11 steps on a clean clone of 1020ca7 in 9 minutes (run ``ci-201``). The
figures below come from those runs (``runs/signoff_pass.rst``).

=========================================  =====================  ===============================  ==========
Target                                     Bar                    Result                           Run
=========================================  =====================  ===============================  ==========
Setup at SS, func / bist / shift, 1 GHz    no negative slack      +33.9 / +58.9 / +4,595 ps        signoff-41
                                                                  (SRAM estimates)
Setup at SS, func / bist, 900 MHz          no negative slack      +141.5 / +166.5 ps (estimates)   signoff-42
Hold at FF, every mode                     no negative slack      +12.2 ps (SS: +34.8 ps)          signoff-41
Clocks, uncertainty, port delays           the requirements'      met in every mode (sdc check):   signoff-41
                                                                  ring 200 MHz, shift 100 MHz,
                                                                  3% setup, 8 ps hold, west 445,
                                                                  east 555, ring 2,000 ps
Modes                                      func, bist, shift      all three signed off             signoff-41
Scan chains                                16, balanced           16 of 700 to 701 flops, all      ci-201,
                                                                  shift in simulation              signoff-39
SLVT share of cells                        at most 28%            3.1%                             ci-201
Outline                                    1.5:1, 50% start       core 1.499, 50.9% start,         ci-201
                                                                  52.5% placed
Pin sides                                  west, east, north      as required                      ci-201
M7 tracks kept for the top                 a third                1,408 of 4,125 (34.1%),          ci-201
                                                                  22 bands; M8 and M9 power
Static IR drop per rail                    at most 2.5%           0.85% (900 MHz: 0.78%)           signoff-41
W and cells                                W 4 to 16; about       W = 4; 62,958 synthesized,       signoff-41
                                           50,000 cells           74,876 placed
Host, invalidation and fold rates          1,000, 500, 1,000      1,000, 500, 1,000 per 1,000      signoff-41
                                                                  cycles
Row scan                                   1,024/W + 32 = 288     263 cycles at most               signoff-41
Invalidation visibility                    at most 5 cycles       2 cycles; the recheck rule       signoff-41
                                                                  exact at lone completions
Map update or drop latency                 at most 7 cycles       5 cycles                         signoff-41
Forwarding into a bank read                one cycle              one cycle, directed in each      signoff-41
                                                                  bank
BIST, March C- on 18 macros                under 20,000 cycles    2,564 cycles, pass or fail per   signoff-41
                                                                  macro over the ring
Power on the sustained workload            goal 76 mW             61.7 mW (900 MHz: 58.2 mW)       signoff-41
Die area                                   at most 46,690 um2     46,689 um2                       signoff-41
Clock skew, port skew                      sign-off's bars        27.8 ps, 9.8 ps                  signoff-41
Coverage, mutants                          90%, 85% and 70%       99.8%/99.4%, 30/30 and 20/20     signoff-41
Wrong versions                             each fails its run     6 of 6                           ci-201
Macro clock pins against the flops         within 60 ps           -27.4 to +22.5 ps at SS          signoff-39
Spare reach (flop bound 31.4 um)           within the bound       25.9 um                          signoff-39
Timing model against flat timing           within 5 ps            4.83 ps at most                  signoff-39
Abstract against release 1.2.1's           equal                  equal                            signoff-39
Trial top round the abstract               no violation           0 violations, 1,090 pins         signoff-39
=========================================  =====================  ===============================  ==========

Rows that name ``signoff-39`` are own checks of that ``make signoff``, ahead of its sign-off
run, and rows that name ``ci-201`` are landing checks on the placed layout, which is 2.0's.
Every path that touches an SRAM rests on estimated corners of the typical-only views.

What is still open in release 2.0.1:

- The map latency is 5 cycles, not the planned 6 of 7, because the bench checks the burst's
  records at 5 to 8 cycles.
- A bank forward without the row compare fails five bench runs but not the directed recheck
  run, and a scan read or second recheck in the bank at *x* + 1 is placed by the random runs
  only. The exact per-bank scan rule is checked in ``bank.m`` only; the bench checks its two
  bounds, and the 10-edge bound was derived and seen at W = 4.
- ``STRIPES_FREED``, ``STRIPES_EMPTY`` and ``SCAN_CYCLES_MAX`` are not aimed by the ``CLEAR``
  test, the pool never runs empty in the ring-reset sweep, the core reset is swept over every
  third cycle, and a few of the new checks were not seen to fail (``runs/ports_tests.rst``).
- The timing models' core-port hold offset (3.5 to 4.3 ps) comes from the ``clk`` port net;
  a buffer at the pin would remove most of it and needs a new base. The models read core
  input setup up to 3.5 ps better than flat timing, which was reasoned from the same cause but
  not traced.
- The macros' check derates are not in the layout constraints, because 2.0's layout was built
  without them; a new base should read them in its layout stages.
- The macro setup factor rests on the kit flop's table points with a typical setup of 10 ps or
  more; the points under 10 ps give up to 2.35, which would leave the macro inputs about
  +3 ps at 1 GHz.
- Carried over: the SRAM corners and the SRAM clock-pin power are estimates, the seed-2
  window can be one record short, one mutant is set aside by rule and is proven equivalent,
  R3 is not visible at the ports, and the trial top has no supply grid of its own.

Integration of release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 keeps release 2.0's layout. On a clean checkout of 1020ca7 the flow gives the
same final DEF (sha256 5c71a32d...), and the GDS equals 2.0's apart from the dates in its
headers (``scripts/gds_digest.py``). The block's ports, pins, register map, supply and
behaviour are unchanged. The release adds tests, records and the macros' check derates.

The SDC views of every mode now carry the SRAM macros' check derates
(``constraints/sram_checks.sdc``): ``set_timing_derate -cell_check`` of 1.73 late and 1.10
early on the four macro masters. A top that times the block flat should read them with the
block's SDC, since the macros' setup and hold checks are typical-only like their delays.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - Change against release 2.0
     - What the top does
   * - ``scf.gds``, ``scf.lef``, ``scf.v``, SPEF of each corner
     - none; the GDS differs in its header dates only
     - keep
   * - ``scf_slow.lib``
     - minimum period of ``clk`` 964.4 ps (2.0: 948.9 ps), from the macros' setup at SS
     - replace
   * - ``scf_fast.lib``
     - setup and hold of ``map_ready``, whose worst paths end at the map queue macro's
       enables, now with the macros' checks at FF (hold 4.4 ps larger)
     - replace
   * - ``scf_typical.lib``
     - none
     - keep
   * - ``scf_func.sdc``, ``scf_bist.sdc``, ``scf_shift.sdc`` and the 900 MHz SDCs
     - the macros' check derates added
     - replace

The models follow flat timing within 4.83 ps in every port group at every corner, as at
release 2.0, and the trial top routes the abstract with no violation. The block's worst setup
at 1 GHz is now a macro input, +33.9 ps at SS (an estimate), and at 900 MHz +141.5 ps.

Release 2.0
-----------

Release 2.0 is a new base, every mask new, of the same design with a 1 GHz core clock. It
rolls release 1.2.1's ``pool_empty_seen`` into the RTL, and changes the RTL in four places for
the shorter period: the extractor's block counts are trees of 3:2 counters, the map and
program queues form their next counts ahead so that the late enables only select, the
registers decode the held ring address a cycle ahead, and each bank registers its recheck
bit (``runs/rtl_fixes_1ghz.rst``). The map latency stays at 5 cycles, not the planned 6,
because the locked bench fixes it (``doc/design_review.rst``, D3). The SRAM views are typical
only, so the constraints estimate their slow and fast corners from the kit's flop (late 1.53
at SS, early 0.70 at FF). Every port budget keeps its absolute figure. The outline, pins, pin
layers, M7 bands and supply straps equal release 1.2.1's (``runs/abstract_v1.2.1.tsv``), so a
top swaps the block in place, and the layout is signed off at 1 GHz with
``signoff/scf_1ghz.toml`` and at 900 MHz with ``signoff/scf.toml``.

Release 2.0 is tag ``v2.0``, made from commit fb3b91d. On a clean clone of fb3b91d with an
empty build folder and an empty HOME, ``make signoff THREADS=8`` (75 minutes) rebuilt layout
``route-10`` with the final DEF sha256
5c71a32db3a9524e449cf1115413223baa06ca38e0a69e32fb7c2b6640f8722e, passed every own back-end and
hand-off check, and ended in SIGNOFF PASS at 1 GHz (run ``signoff-33``, 29 checks) and at 900
MHz (run ``signoff-34``, 29 checks). ``signoff run --release`` then passed on both
configurations in the same clone, with nothing open (runs ``signoff-35`` at 1 GHz and
``signoff-36`` at 900 MHz, 29 checks each). The figures below come from those runs
(``runs/signoff_pass.rst``); the layout and its figures equal those of the clean clone of
617d4a3 (``signoff-31``, ``signoff-32``). Later commits change records, the bank model and an
own unit test, not the layout.

========================================  ====================  ==============================  ==========
Target at 1 GHz                           Bar                   Result                          Run
========================================  ====================  ==============================  ==========
Setup at SS, every mode                   no negative slack     +58.9 ps (estimate)             signoff-35
Setup at SS at 900 MHz, same layout       no negative slack     +166.5 ps (estimate)            signoff-36
Hold at FF, every mode                    no negative slack     +12.2 ps                        signoff-35
Power on the sustained workload           goal 76 mW            61.7 mW (900 MHz: 58.2 mW)      signoff-35
Static IR drop                            at most 2.5%          0.85%                           signoff-35
Clock skew, port skew                     sign-off's bars       27.8 ps, 9.8 ps                 signoff-35
Bench rates, latency, BIST                1,000/500/1,000, 7    met, map latency 5, 2,564       signoff-35
Coverage, mutants                         90%, 85% and 70%      99.8%/99.4%, 30/30 and 20/20    signoff-35
Die area                                  at most 46,690 um2    46,689 um2                      signoff-35
Macro clock pins against the flops        within 60 ps          -27.4 to +22.5 ps at SS         signoff-33
Spare reach (flop bound 31.4 um)          within the bound      25.9 um                         signoff-33
Timing model against flat timing          within 5 ps           4.83 ps at most                 signoff-33
Abstract against release 1.2.1's          equal                 equal                           signoff-33
Trial top round the abstract              no violation          0 violations, 1,090 pins        signoff-33
========================================  ====================  ==============================  ==========

Rows that name ``signoff-33`` are own checks of that ``make signoff``, ahead of its sign-off
run. Every path that touches an SRAM rests on estimated corners of the typical-only views.

What is closed in release 2.0: the 1 GHz grade with every target above; the four RTL changes
and the recheck stage; the timing model's earlier 6.06 ps miss at FF, whose cause was the
layout tool timing a gate's inputs that carry one signal as switching together
(``runs/handoff_model.rst``).

What is still open in release 2.0:

- The map latency is 5 cycles, not the planned 6 of 7, because the locked bench fixes it. The
  recheck stage was read against its RTL and model after the layout was built: the RTL has
  the stated timing and the bank model now takes the kill at issue as the RTL does, but the
  bench does not pin the merge down, since three mutants of the bank's merge pass it
  (``runs/recheck_stage.rst``, ``doc/design_review.rst``).
- The locked bench never lands a ``CLEAR`` on a counter event, and a mutant that zeroes
  ``INVALIDATIONS`` there passes it. The own unit test ``make regs-test`` catches that mutant
  at the register block (``runs/regs_clear.rst``); the bench at the ports still does not.
- The timing models read the core ports' hold 3.5 to 4.3 ps stricter than flat timing in every
  corner, a cause not traced, which leaves 0.2 to 1.5 ps of the 5 ps tolerance.
- Carried over: the power figure rests on the SRAM views' clock-pin energy (26.0 mW of fixed
  macro load), every SRAM path rests on estimated corners, the seed-2 window can be one record
  short, the proven-equivalent mutant is set aside by the sign-off's rule, R3 is not visible at
  the ports, the scan/invalidation race is checked one way, and the trial top has no supply
  grid of its own.

Integration of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of release 2.0 is that of run route-10, built with the flow of
commit 617d4a3 at the 1 GHz grade and signed off at 1 GHz and at 900 MHz (*SCF
integration notes*, section Grades and cycle contracts). The release views were
built from a clean checkout of fb3b91d, whose flow gives the same final DEF and
differs only in how the timing models are written, and signed off with
``--release`` at both grades (runs signoff-35 and signoff-36). Its outline,
pins, pin layers, M7 bands and supply straps equal release 1.2.1's, so the top
swaps the block in place and takes release 2.0's GDS, netlist, SPEF, timing
models and SDC views. Release 2.0.1 keeps this layout and replaces two timing
models and the SDC views (section Integration of release 2.0.1, above).

Release 1.2.1
-------------

Release 1.2.1 is tag ``v1.2.1``, made from commit a3b42de. It adds ``STATUS.pool_empty_seen``
(bit 12, cleared by ``CLEAR`` bit 2) as a metal-only ECO on the spare cells of release 1.2:
no cell is added, removed, moved or resized, and only M1 to M5 and V1 to V4 differ from the
release 1.2 GDS. At tag ``v1.2.1`` the patches to the specification, the RTL, the reference
model and the bench live in ``eco/``, and ``make`` applies them to a copy under
``build/eco/src``, so ``rtl/`` and ``tb/`` keep the code of release 1.2, which still rebuilds
its own final database. ``make eco`` builds and judges the ECO from that database, ``make
eco-bench`` runs the bench on the patched copy, and ``signoff/scf_eco.toml`` is the ECO's
sign-off configuration (``runs/eco.rst``). Release 1.2.1 rebuilds from its tag. On ``main``
the change is part of the RTL and ``eco/`` holds no request.

On a clean checkout of a3b42de with an empty build folder and an empty HOME, ``make signoff
THREADS=8`` (91 minutes) rebuilt release 1.2's layout with the recorded final DEF checksum and
passed its sign-off (run ``signoff-23``), then ran the ECO stage (layout ``eco-2``: the same 23
spare gates and spare flop as ``eco-1``, 51 nets routed again, no router violation), its views
and own checks, and its sign-off (run ``signoff-24``), which ended in SIGNOFF PASS. ``signoff run
--release`` then ended in SIGNOFF PASS with nothing open on both configurations (runs
``signoff-25`` and ``signoff-26``). The figures of release 1.2 below hold for 1.2.1 apart from
these and the synthesized cells of the patched RTL, 61,959 against 61,700:

========================  ========================================  ==========
Target                    Result                                    Run
========================  ========================================  ==========
ECO in metal and vias     0 cells added, removed, moved or          signoff-26
                          resized; 51 nets routed again; base
                          layers, pins, outline, M8 and M9 kept
Setup at SS, every mode   +68.1 ps (1.2: +74.8)                     signoff-26
Hold at FF, every mode    +12.1 ps                                  signoff-26
Power on the workload     58.1 mW, goal 76 mW                       signoff-26
Bench on the patched      12 of 12 runs; coverage 99.8% and 99.4%;  signoff-26
copy                      mutants 30 of 30 and 20 of 20
========================  ========================================  ==========

The ECO's load on the bridge's ``access_addr[7]`` net moved the worst setup path to the
``INVALIDATIONS`` counter's clear decode. The top replaces the GDS, the netlist, the SPEF and
the timing models of 1.2 and keeps its LEF abstract and SDC views, which are identical
(section Integration of release 1.2.1, below).

Integration of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 adds one sticky status bit to the register map and changes
nothing else at the block's interface. It is a metal-only change of route-7,
made by rewiring spare cells (run eco-1, ``make eco`` into ``build/eco``), so
the block keeps its ports, pins, outline, supply pins and constraints. The
ECO, its bench on the patched sources and its mask check are recorded in
``runs/eco.rst``.

Register map
^^^^^^^^^^^^

``STATUS.pool_empty_seen`` reads 1 once the free stripe count
(``STATUS.free_stripes``) has been 0 in any core cycle since the last core
reset or the last clear. Firmware that polls ``STATUS`` can thus tell that the
host was held for want of a stripe between two polls. Writing ``CLEAR`` with
bit 2 set clears the flag. A core reset clears it, a ring reset alone leaves
it, and in BIST mode it keeps the value it had when BIST started. What happens
when a set and a clear meet is given in the *SCF register map* of release
1.2.1, section Pool empty flag.

.. list-table:: Register changes of release 1.2.1
   :header-rows: 1
   :widths: 18 41 41

   * - Register
     - Release 1.2
     - Release 1.2.1
   * - 0x06 ``STATUS``, RO
     - [8:0] ``free_stripes``, [9] ``init_done``, [10] ``folding``, [11]
       ``bist_mode``, other bits read 0
     - as 1.2, and [12] ``pool_empty_seen`` (0)
   * - 0x0F ``CLEAR``, WO
     - [0] clears 0x08 to 0x0D, [1] clears ``SCAN_CYCLES_MAX``, other bits
       ignored
     - as 1.2, and [2] clears ``STATUS.pool_empty_seen``

At node 5, a read of ``STATUS`` is the flit ``0x0506_0000_0000``. With 200
stripes free, ``init_done`` set, no folding and the flag set, it is answered
by ``0x8506_0000_12C8``, where release 1.2 answered ``0x8506_0000_02C8``.
Clearing the flag is the write ``0x450F_0000_0004``, answered by
``0x850F_0000_0000``. Firmware that compares whole ``STATUS`` words must mask
bit 12, and a ``CLEAR`` write with every bit set now clears the flag too.

The RTL of release 1.2.1 is that of release 1.2 with ``eco/20-rtl.patch``
applied, which changes ``rtl/scf_regs.v`` only. The reference model and the
testbench carry the flag through ``eco/30-model.patch`` and
``eco/40-bench.patch``. ``make eco`` applies every patch in ``eco/`` to a copy
of the sources in ``build/eco/src``, so ``rtl/`` keeps the code of release
1.2. A top that simulates the block's RTL must take the patched
``scf_regs.v``.

Layout
^^^^^^

.. list-table:: ECO layout against route-7 (eco-1)
   :header-rows: 1
   :widths: 24 76

   * - Item
     - eco-1
   * - Cells
     - 75,354 placed cells and 10,185.3 um2, as on route-7. None is added,
       moved or resized.
   * - Logic
     - 23 spare gates of groups 37, 43 and 45 form the flag's next state,
       and the spare flop ``spare_g43_dff_0``, at (174.34, 160.78) um,
       holds the flag and keeps its name. The D pin of
       ``u_ring.response_data[12]`` now takes the flag into the read data.
   * - Wires
     - 51 nets routed again, no router violation
   * - Masks
     - M1 to M5 and V1 to V4 differ from route-7. On M1 only the V1 vias
       changed (178 via instances added, removed or moved), and no other M1
       shape.
   * - Scan chains
     - unchanged in order, length and polarity. The flag flop keeps its
       place in chain 10 (flop 661 of 699), so the shift of *SCF integration notes*, section Scan
       chains, still holds.
   * - Clock trees
     - the own check reads the figures of route-7, within 0.1 ps

The ECO stage times the new layout on the layout constraints. It finds a
worst setup slack of +60.4 ps at SS and a worst hold slack of +12.2 ps at FF.
The worst setup path into the flag has +694.0 ps at SS and its worst hold
path +56.1 ps at FF (eco-1). The
own back-end checks pass on eco-1 (clock trees, scan shift of all 16 chains,
spare distance, control outputs after reset), and so do the hand-off checks
(abstract, trial top, timing models against flat timing). These figures come
from the ECO stage and those checks. The ECO's own sign-off
(``signoff/scf_eco.toml``, runs signoff-24 and, with ``--release``,
signoff-26, on the ECO layout eco-2 of a clean checkout, whose edits are those
of eco-1) reads +68.1 ps of setup at SS and +12.1 ps of hold at FF in every
mode, against route-7's +74.8 and +12.1 ps, and 58.1 mW on the workload. The
other sign-off figures of the release are those of route-7.

Views
^^^^^

``make eco`` writes the views of release 1.2.1 into ``build/eco/flow/views``,
beside those of release 1.2 in ``build/flow/views``.

.. list-table:: Views of release 1.2.1 (eco-1 against route-7)
   :header-rows: 1
   :widths: 28 52 20

   * - View
     - Difference
     - At the top
   * - ``scf.gds``
     - M1 to M5 and V1 to V4, as above
     - replace
   * - ``scf.v``
     - the 24 spare cells and ``u_ring.response_data[12]`` connected
       anew, with the same 75,372 instances (cells and macros)
     - replace
   * - ``scf_slow.spef``, ``scf_typical.spef``, ``scf_fast.spef``
     - the 51 routed nets extracted again
     - replace
   * - ``scf_slow.lib``, ``scf_typical.lib``, ``scf_fast.lib``
     - the same pins and pin capacitances, arcs a few ps apart
     - replace
   * - ``scf.lef``
     - none. The file is identical to route-7's, obstructions included,
       because the change stays inside the obstructed layers and moves no
       cell.
     - keep
   * - ``scf_func.sdc``, ``scf_bist.sdc``, ``scf_shift.sdc``
     - none, the files are identical
     - keep

The timing of the ECO's own paths lies inside the block. At the ports, the
hand-off check moves the worst slack of every port group by at most 1.9 ps
at SS, 0.3 ps at TT and 0.9 ps at FF against route-7, in the models and in
flat timing alike (for example, west input setup at SS from +95.99 to +94.06
ps in flat timing). The reset pins' bound in flat timing moves by 4.6 ps at
SS, since the patch logic adds a load on the buffered ``rst_n`` net. The
models follow flat timing within 4.1 ps in every port group at every corner,
as on route-7. The trial top routes the abstract of eco-1 as that of route-7,
with all 1,090 pin nets and 22 bus nets routed and no router violation.

The top therefore replaces the GDS, the netlist, the SPEF and the timing
models, keeps its floorplan, routing and supply, and times the block again.
Firmware must know the new ``STATUS`` bit.

Release 1.2
-----------

Release 1.2 is tag ``v1.2``, made from commit ae073a0. It adds 66 groups of spare cells to the
base layers, so that a later change of function can be made in metal and vias only. Each group
holds 15 spare gates and flops (inverters, NAND, NOR, AOI and OAI gates, an XOR, an AO22 as a
mux, the hold-repair buffer and two scan flops) with their tie cells, 1,122 cells in all. The
groups stand where each unit's registers cluster and, beyond those, wherever a register or pin
was still far from a group. Every register is within 29.7 um of each spare type, inside the
reach at which an ECO's wire adds 10% of the period (``runs/spares.rst``). The spare flops are
clocked and in the scan chains, which now hold 699 or 700 flops each.

The hold repair no longer puts its buffers on ``map_ready``'s setup paths. Only the map queue
macro's enables needed that delay, and it now sits on their own branches. The block's worst
setup path at SS went from +42.6 ps on ``map_ready`` to +74.8 ps on the extractor's block
count, and no worst path carries a hold buffer (``runs/critical_paths.rst``). The RTL is that of
release 1.1. On a clean checkout of ae073a0 with an empty build folder and an empty HOME,
``make signoff THREADS=8`` (run ``signoff-19``) rebuilt the layout ``route-7`` and passed, and
``signoff run signoff/scf.toml --release`` (run ``signoff-20``) ended in SIGNOFF PASS with
nothing open. The final DEF, the start of any metal ECO, has the SHA-256 checksum
``e50ba0baaecfbd9fcd5d5ed04cc959fea98f616799de44e3ed49eab81570c7a7``.

Integration of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of release 1.2 is that of run route-7, built with the flow of commit
780363f. It has release 1.1's RTL, outline and pins, and adds 66 groups of
spare cells to the base layers so that a later functional change needs new
metal only (*SCF integration notes*, section Spare cells). Hold repair now
keeps off the near-critical setup paths of ``map_ready``. The whole sign-off
run signoff-18 judged it with the bench and ended in SIGNOFF PASS. Release
1.2.1 is a metal-only change of route-7 (run eco-1, rebuilt as eco-2 from a
clean checkout and signed off by signoff-26), and its own integration section,
above, lists what the top must replace.

Because the placer orders the pins afresh on every netlist, a new
layout moves them within their regions even where the ports stay the same
(942 of the 1,092 pins moved between route-5 and route-6), so the top must
take the pin places from the LEF of the release it integrates. Route-7 is the
exception. Its pins are placed before the spare cells are added, from the
same synthesized netlist as route-6, and the ``PINS`` sections of the two
``final.def`` files are identical, so no pin moved between releases 1.1 and
1.2.

.. list-table:: What the spares change for the top (route-7 against route-6)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Ports, pins, outline
     - none. The ``PINS`` sections of both ``final.def`` files are
       identical, and so are the 1,092 pins of both abstracts.
   * - Abstract obstructions
     - none on M1 to M8. Only the threshold-voltage implant shapes differ,
       because cells moved.
   * - Supply pins
     - none
   * - Netlist, SPEF, timing models
     - new, with the spare cells and 132 more ``clk`` flops (*SCF
       integration notes*, section Clocks)
   * - Scan chains
     - 699 or 700 flops a chain, where route-6 had 691 or 692 (*SCF
       integration notes*, section Scan chains)
   * - Power on the sustained workload
     - 0.38 mW more (*SCF integration notes*, section Power)

Release 1.1
-----------

Release 1.1 is tag ``v1.1``, made from commit d3e9ddf. It recovers power on the sustained
workload: 57.7 mW against release 1.0's 101.7 mW, 43% less, under the project's goal of 76 mW.
The SRAM views charge clock power at every edge, enabled or not, and the 24 macro clock pins
took 58.1 of the cells' 75.7 mW (``runs/power.rst``). Each SRAM wrapper now drives each macro
clock pin through a clock gate enabled by that port's accesses, functional or BIST, and each
fold channel's 64-bit parked vector is clocked only when it changes. On a clean checkout of
d3e9ddf with an empty build folder and an empty HOME, ``make signoff THREADS=8`` (run
``signoff-15``) rebuilt the layout ``route-6`` and passed, and ``signoff run
signoff/scf.toml --release`` (run ``signoff-16``) ended in SIGNOFF PASS with nothing open.
Release 1.0 still builds from its own commit.

Release 1.0.1
-------------

Release 1.0.1 is tag ``v1.0.1``, made from commit 36df4e3. It changes only the abstract and
its checks. The layout is that of release 1.0: on a clean checkout of 36df4e3 with an empty
build folder and an empty HOME, ``make signoff THREADS=8`` (run ``signoff-12``) rebuilt a final
DEF, netlist, Liberty models, SPEF and SDC views equal byte for byte to those of 1.0, and a GDS
equal but for the dates in its headers (``scripts/gds_digest.py``). It ended in SIGNOFF PASS,
and ``signoff run signoff/scf.toml --release`` (run ``signoff-13``) ended in SIGNOFF PASS with
nothing open (``runs/signoff_pass.rst``).

The 1.0 abstract obstructed the block's own pins: 990 of the 1,090 signal pins lay under an
obstruction on their own layer, and all the M9 supply straps under the supply pins. The views
stage now leaves the pins 0.072 um clear and the straps open, the abstract check fails on any
obstruction that comes that close to a pin, and a trial top routed round the abstract by
``make handoff-checks`` connects every pin and crosses every reserved band with no router
violation (``runs/handoff_views.rst``).

Release 1.0
-----------

Release 1.0 is tag ``v1.0``. Its RTL, bench, constraints, flow and sign-off configuration
are those of commit 109baa8. On a clean checkout of that commit with an empty build
folder and an empty HOME, ``make signoff THREADS=8`` (run ``signoff-10``) rebuilt every
stage to GDS and the hand-off views, passed the own back-end and hand-off checks and ended
in SIGNOFF PASS, and ``signoff run signoff/scf.toml --release`` (run ``signoff-11``) ended
in SIGNOFF PASS with nothing open (``runs/signoff_pass.rst``). The commits after it up to
the tag change only documents and run records.

Targets and results of release 1.2
----------------------------------

Each figure names the run that produced it. ``signoff-20`` is the release sign-off of the
layout of run ``route-7``; layout runs are rows of ``runs/runs.csv``, and the own checks are
those of ``make backend-checks``, ``make handoff-checks`` and ``make critical-paths``.

=====================================  ====================  ===============================  ================
Target                                 Limit                 Measured                         Run
=====================================  ====================  ===============================  ================
Host units per kcycle (sustained)      at least 1,000        1,000, lowest of five seeds      signoff-20
Invalidations per kcycle               at least 500          500, lowest of five seeds        signoff-20
Folds per kcycle                       at least 1,000        1,000, lowest of five seeds      signoff-20
Row scan, cycles                       1,024/W + 32 = 288    263 (a full row alone: 261)      signoff-20
Gather width W                         4 to 16               4                                signoff-20
Invalidation to visibility, cycles     at most 5             2                                signoff-20
Completion to map record, cycles       at most 7             5                                signoff-20
March C- on all 18 macros, cycles      under 20,000          2,564                            signoff-20
Line and branch coverage               at least 90%          99.8% and 99.4%                  signoff-20
Mutants caught                         26 of 30, 14 of 20    30 of 30, 20 of 20 (one set      signoff-20,
                                                             aside by rule, proved            make proof
                                                             equivalent)
Die area, fixed at RTL freeze          at most 46,690 um2    46,689 um2 (264.01 x 176.85 um)  signoff-20
Cells                                  planned 57,986 at     61,700 synthesized (6.4% over),  signoff-20
                                       W = 4 (trial synth.)  75,354 placed with tree,
                                                             buffers and 1,122 spares
Setup at SS, every mode, 900 MHz       no negative slack     +74.8 ps (estimate, see below)   signoff-20
Hold at FF and every corner            no negative slack     +12.1 ps                         signoff-20
Static IR drop per rail                at most 2.5%          0.87% at most                    signoff-20
DRC (flow deck, beyond stock rules)    none                  none                             signoff-20
LVS, routing, equivalence, crossings   pass                  pass                             signoff-20
Power on the sustained workload        project goal 76 mW    58.1 mW (1.0: 101.7), 43.2 mW    signoff-20
                                                             of it macros with the fixed
                                                             26.0 mW
SLVT share of cells                    at most 28%           3.4%                             route-7
Outline                                1.5:1, 50% start      261.85 x 174.69 um core, 50.6%   route-7
                                                             start, 52.4% placed
Scan chains                            16, balanced          16 of 699 to 700 flops, all      backend checks,
                                                             shift in simulation              route-7
Clock skew at the flops (own check)    at most 50 ps         25.7 ps SS, 23.1 ps FF           backend checks,
                                                                                              route-7
Macro clock pins against the flops     within 60 ps          +20.8 to +39.3 ps SS             backend checks,
                                                                                              route-7
M7 tracks kept for the top             a third               1,408 of 4,125 (34.1%)           route-7
Spare cells, reach of every register   within the 111 ps     29.7 um at most (bound 34.6 to   backend checks,
                                       wire bound            61.6 um by type), 990 spares     route-7
Timing model against flat timing       within 5 ps           4.1 ps at most                   handoff checks,
                                                                                              route-7
Trial top round the abstract           no violation, every   0 violations, 1,090 pins and     handoff checks,
                                       pin reached           22 bands routed                  route-7
=====================================  ====================  ===============================  ================

Every path that touches an SRAM is timed with the macros' typical-only views (with a 10%
derate), so those slacks are estimates. The worst paths of each mode and risk class are in
``runs/critical_paths.rst``.

Closed and open up to release 1.2.1
-----------------------------------

The fold rate now holds on every seed. The single park register of the RTL of 857a003 held
the channel's command at every park and made a parked completion eligible only two cycles
later, so the sustained window lost a record on 6 of 20 traffic seeds. A two-entry park
buffer per channel (``runs/fold_rate.rst``) fixed it, and it was the first RTL change since
the freeze. The outline is fixed at the freeze-time core, the scan bound is measured on full
rows, a clean BIST run passes on all 18 macros, and the hand-off views are checked against
the layout and, since release 1.0.1, by a trial top routed round the abstract.

The power on the sustained workload fell by 44.0 mW to 57.7 mW in release 1.1, against a
predicted 43.7 mW (``runs/power.rst``). The macro clock gates saved 43.4 mW on the macros, and
the gate on the fold channels' parked vectors 0.26 mW. The fixed macro load of the
specification, 26.0 mW, is now 45% of the figure. Gating the other wide registers would save
at most 2.0 mW and smaller clock buffers 0.2 mW, and neither was built. The gates cost 418
cells in synthesis, and the setup slack at SS fell from +90.3 to +42.6 ps on the new layout,
with the worst path at the map queue's input ``map_ready``. That path carried three hold
buffers that only the map queue macro's enables needed. Since release 1.2 the delay sits on the
enables' own branches, and the worst setup is +74.8 ps with no hold buffer on the path.

Open, none of them a failed check (``doc/design_review.rst``):

- A window's plain record count can be one short (seed 2: 2,999 in 3,000 cycles) when the
  bench's channels delay read completions behind program completions and the block has
  nothing to record. The fold figure counts such starved slots out, and each must be
  explained by the channel model or the run fails.
- One control mutant survives. It is equivalent in every reachable state (``make proof``),
  but the sign-off's prover leaves it undecided.
- The pipeline condition of review item R3 cannot be seen at the ports, and the scan versus
  invalidation race is checked one way only.
- The SRAM paths rest on typical-only views.
- The trial top reaches the supply pins only with drawn M9 straps. No top supply grid, its
  vias or its drop were tried.
- Release 1.2.1's bench places the ``CLEAR`` write in the zero cycle of the free count by
  calibration and sees the reads land in it, but cannot see the clear itself land. A ring
  reset that catches a ``CLEAR`` is not tested.
