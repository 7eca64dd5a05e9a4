Release 4.1
===========

Release 4.1 mends three RTL defects of release 4.0, adds a testbench test for each, judges
the reset crossings in BIST mode as in functional mode, and states one budget for the scan
ports in shift mode. The RTL change reaches every configuration, so the three layouts were
built again and all four configurations signed off again, with the limits as they stand.

Defects and tests
-----------------

Each test was run through the sign-off command's bench on the RTL of d051291 (release 4.0)
and on the mended RTL, for the base and for the wide derivative, with the same outcome on
both.

=================================  ===========  ===============================  ===============================
Defect                             Mend         Test, RTL of d051291             Test, mended RTL
=================================  ===========  ===============================  ===============================
Read completions in the            062cfdb      ``init_completions``: a record   passes, no record
initialisation after a core                     for every *j* from 3 to 126 (29
reset made map records                          of 32), 88 errors
A row scan behind rechecks of one  4a1badb      ``scan_rechecks``:               267 at most
bank took longer than 288 cycles                ``SCAN_CYCLES_MAX`` 291 with
                                                random latencies, 304, 317 and
                                                336 with fixed ones
A parked read completion waited    f78fa35      ``parked_completion``: 764       1,000 commands in every window,
without bound                                   commands in one window, a gap    no record later than 22 cycles
                                                of 236 cycles, one completion
                                                waiting 904 cycles
=================================  ===========  ===============================  ===============================

The completion valids now pass an AND with ``init_done`` at the top, which is 0 in reset,
initialisation and BIST mode. The rechecks keep the bank's port first, because a recheck
cannot wait without stopping the record pipeline; instead ``scf_scan_wait`` counts the
cycles in which a bank of the scan still waits and in the 8th holds the pipeline's entry for
a cycle, so that two cycles later every waiting scan read goes. The mend sits beside the
banks in ``scf_vbm.v`` and ``scf_vbm_wide.v``, where their waits meet, so both bank files
stay as they were (and with them the checksums that the wrong versions pin). New read
completions still go first, but after 16 cycles in a row in which one went ahead of a
parked one, a parked one goes first (the fold engine and each channel slice).

The bench's exact recheck rule for lone completions relied on the old order. It now counts
parked completions at the ports and skips the cycles in which parked ones go first: the
workload run judges 34,035 records exactly against 35,043 before (24e7e96). In the
development sign-off runs the mutant draw took bit 2 of the scan wait count inverted, which
the bench does not catch; ``make scan-wait-test`` does (c423353).

Constraints and configuration
-----------------------------

The reset pins now take the reset scheme in ``func`` and ``bist`` (f1bc3b8). An entry of
the other scheme for ``shift`` alone then failed the crossings check as matching nothing,
because sign-off does not search shift mode, so it was dropped (094e7a4). The scan ports
carry 444 ps in every mode, shift included, in the configuration as in the SDC, and the
other data ports 445 ps in shift (ba40d80). On a first layout of the mended RTL, built with
four threads, ``--only crossings,sdc,constrained,exceptions`` and then ``--only crossings``
passed (9 of 9 crossings items, 30 of 30 sdc items).

Layouts
-------

A first build with four threads placed all three outlines. Its wide layout ran out of spare
groups at the cap of 68 with a register 24.5 um from the nearest group, 0.5 um over the
reach. The reach step now puts each new group where it covers most registers out of reach,
and the cap follows the 2% rule (74 groups of 15 cells for the wide netlist's 55,589 cells,
ea3bb20). Built again with eight threads, the pinned count of the release, the wide layout
failed its global-route check on one hold end, ``u_mapq.map_data[47]``, 0.8 ps short,
because every net of ``map_ready``'s setup paths into the map queue was kept out of hold
repair. Those paths into ``map_data`` keep about 158 ps of setup slack, so only the count
and valid registers' paths stay out of it now (f117927). The three layouts of build-41 were
then built from f117927 with ``make synth``, ``make synth OUTLINE=wide`` and, for each
outline, ``make gds views backend-checks handoff-checks THREADS=8``.

==========================  ====================  ====================  ====================
Figure                      Requirements'         Compact               Wide
==========================  ====================  ====================  ====================
synthesized cells           63,003                the same netlist      55,575
start utilization           50.8%                 63.6%                 48.9%
setup, hold at the flow     +102.1 ps, +10.8 ps   +62.0 ps, +10.6 ps    +51.1 ps, +5.4 ps
router violations           0                     0                     0
routed cells                75,448                76,159                68,668
cells after the ECO stage   75,748                76,439                69,033
spare groups                68                    65                    69
clock skew at SS            30.8 ps               25.6 ps               29.9 ps
macro clock pins at SS      -12.2 to +29.8 ps     -30.0 to +34.5 ps     -9.6 to +23.4 ps
pair channels               25.9% to 32.5%        38.2% to 50.7%        36.5% and 44.9%
spare reach (31.4 um)       25.8 um               25.6 um               26.0 um
scan shift                  16 chains shift       16 chains shift       16 chains shift
timing models (5 ps)        1.62 ps at most       5.10 ps, failed       0.45 ps at most
abstract, trial top         0 failed, 0 failed    0 failed, 0 failed    0 failed, 0 failed
final DEF sha256            a5e579d9a6ebedc0...   974efb46ab018a98...   f176cfcd0b47f170...
==========================  ====================  ====================  ====================

The compact layout's timing model reads the typical-corner hold of ``host_desc[55]`` into
``u_alloc.progq_desc[55]`` at 42.23 ps against 37.13 ps flat, 5.10 ps over the tolerance
(4.72 ps at the slow corner, which passes). Flat timing shows why: the port drives a 17.8
fF net straight to ``rebuffer95``, whose input sees a 51.8 ps slew and 26.1 ps of delay at
the port, where the model carries a lumped pin load. In the requirements' layout the same
port drives its own buffer at the pin (``input6148``). Why the compact port has none was not
traced: a trial build of the compact outline with ``set_dont_touch`` on the port buffers
right after ``buffer_ports`` (not committed) gave the same layout, 76,159 cells, and the same
5.10 ps. The make target stopped at that check, so the compact abstract and trial top were
run by their scripts on the same views afterwards, and passed. The wide netlist starts at
48.94% of the core, under the requirements' 49% (776bb42). Both misses are open.

The flow commit after the build (776bb42) changes only the wide floorplan check's range,
which no layout stage reads, so the layouts are those of 776bb42. No clean clone was built
through ``make signoff`` for this release.

Sign-off
--------

Each run was made on build-41 with ``signoff run signoff/NAME.toml -D flow=FOLDER -j 8
--record``, two at a time.

=============  ===========  ============  ==========  ==========  =======
Run            Config       Layout        Setup (ps)  Hold (ps)   Verdict
=============  ===========  ============  ==========  ==========  =======
signoff-64     scf_1ghz     requirements  +107.0      +11.7       PASS
signoff-65     scf          requirements  +214.6      +11.7       PASS
signoff-66     scf_wide     wide          +50.2       +12.2       PASS
signoff-67     scf_compact  compact       +71.5       +11.6       PASS
=============  ===========  ============  ==========  ==========  =======

Each passed 28 checks, with ``record`` not applicable because each run wrote its figures.
After the records were committed (b032469), ``signoff run signoff/NAME.toml -D flow=FOLDER
-j 6 --release`` on the same layouts, two at a time, passed on each with 29 checks, nothing
open and ``record`` passing: signoff-68 (``scf_compact``), signoff-69 (``scf_1ghz``),
signoff-70 (``scf``) and signoff-71 (``scf_wide``). Every figure of each equals its
``--record`` run's but the bench's simulation time.

Excerpts of the reports (``report.json`` of each run):

.. code-block:: text

   signoff-64: scf_1ghz, PASS
     slack    setup/func/SS: 0.10702 ns (at least 0), map_ready to u_mapq.u_sram.u_macro/ren_in
     slack    setup/bist/SS: 0.11081 ns (at least 0), u_gather.fetch_bits[67]$_DFFE_PP_/QN to u_gather.count_offset[43]$_DFFE_PP_/D
     slack    hold/func/FF: 0.01171 ns (at least 0), ring_in[16] to u_ring.in_flit[16]$_DFF_P_/D
     ir       drop/VDD: 0.87043 % (at most 2.5), 6.09 mV at input6018 (262.656, 90.99)
     power    total: 61.76 mW on the run test=workload, mode func, corner TT
     mutants  all: 93.333 % (at least 85), 28 of 30 caught
   signoff-65: scf, PASS
     slack    setup/func/SS: 0.21462 ns (at least 0), map_ready to u_mapq.u_sram.u_macro/ren_in
     power    total: 58.31 mW on the run test=workload, mode func, corner TT
   signoff-66: scf_wide, PASS
     slack    setup/func/SS: 0.05021 ns (at least 0), map_ready to u_mapq.u_sram.u_macro/ren_in
     slack    hold/func/FF: 0.012187 ns (at least 0), ring_in[22] to u_ring.in_flit[22]$_DFF_P_/D
     ir       drop/VSS: 1.0084 % (at most 2.5), 7.06 mV at clkbuf_2_0__f_clk (110.43, 132.3)
     mutants  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   signoff-67: scf_compact, PASS
     slack    setup/func/SS: 0.071466 ns (at least 0), u_regs.invalidations[0]$_DFF_P_/QN to u_regs.invalidations[31]$_DFF_P_/D
     slack    hold/func/FF: 0.011615 ns (at least 0), spare_g37_dff_1/QN to u_regs.guard_reg[8]$_DFFE_PP_/SI
     power    total: 62.13 mW on the run test=workload, mode func, corner TT

The critical paths of each layout (``scripts/critical_paths.tcl`` on the run's parasitics)
give each session's worst slack as its sign-off run does. The worst setup path of the compact
layout, a register counter's carry (``u_regs.invalidations``), fell in no class, as did the
requirements' outline's ``bist`` worst path in the extractor's rank stage, so the class
table gained ``gather_rank`` (3f68ec7) and ``reg_counters``. Worst setup classes:

=============  ==========================  ==========================  ==========================
Session        Requirements'               Compact                     Wide
=============  ==========================  ==========================  ==========================
``func``       macro_inputs, west_in       reg_counters                macro_inputs, west_in
``bist``       gather_rank                 reg_counters                macro_inputs, west_in
=============  ==========================  ==========================  ==========================

``make check-derates`` read the three layouts' macro pin slews, 1.62, 1.73 (compact) and
1.62, and release 2.0's 1.73, and kept 1.73.

CI on a clean clone of b032469 (ci-402) passed 30 of 30 steps and rebuilt the placed DEFs
of all three outlines byte-equal to build-41's.

Every run reads ``bench_max_scan_cycles_max`` 267 (``scan_cycles_over_bound`` -21) and
``bench_min_fold_per_kcycle`` 1,000.

The surviving mutants of the draws: the age list's ``close_held[0]`` stuck at 0 (all but
the 900 MHz draw), which the bench cannot reach and which was not proven unreachable; the
scan wait count's bit 2 (every draw), caught by ``make scan-wait-test``; the age list's
``look_valid`` stuck at 1 (every draw), proven equivalent by ``make proof``; and in the wide
draw the collar's ``ctl_read | ctl_write``, caught by ``make collar-test``.
