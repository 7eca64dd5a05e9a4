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

Release
-------

Release 3.0 was built on a clean clone with an empty build folder and an empty HOME. The
clone started at commit 8297ee6, and its ``make -j 3 signoff THREADS=8`` synthesized once,
built both layouts and ran their views and own checks, all of which passed. The final DEFs
equal the development builds' (sha256 cf3e7d1e... for the requirements' outline and
20346a48... for the compact derivative). The 900 MHz run passed (signoff-48). The 1 GHz run
and the compact run, side by side with it, were killed: the compact run's routing check
ended with ``openroad exited with -9`` and the 1 GHz run with ``Killed``, for memory. The
script then started the three ``--release`` runs side by side, and these were killed or
stopped with no space left on the device, since the old build folders had filled the disk.
No result of those runs is used.

Commits bc0f158 and edcb75b change ``flow.mk`` alone, outside every stage's inputs: make
runs two sign-off runs at most, by two slots, and ``SIGNOFF_JOBS`` sets each run's
processes. With the disk cleared, the clone was moved to edcb75b, and ``make
signoff-run-scf_1ghz`` and ``make signoff-run-scf_compact OUTLINE=compact`` with
``SIGNOFF_JOBS=5`` ran the two sign-off runs of ``make signoff`` again in the same build
(signoff-47, signoff-49), beside the 900 MHz ``--release`` run. The three ``--release``
runs followed (signoff-50 to signoff-52). Release 3.0 is therefore built from edcb75b, with
make's 900 MHz run made on 8297ee6, whose stage inputs are the same.

=============  ===========  ===================================  ==========  ==========  =======
Run            Config       Kind                                 Setup (ps)  Hold (ps)   Verdict
=============  ===========  ===================================  ==========  ==========  =======
signoff-47     scf_1ghz     ``make signoff-run-scf_1ghz``        +57.5       +10.9       PASS
signoff-48     scf          ``make -j 3 signoff``                +165.1      +10.9       PASS
signoff-49     scf_compact  ``make signoff-run-scf_compact``     +44.5       +11.6       PASS
signoff-50     scf_1ghz     ``--release``                        +57.5       +10.9       PASS
signoff-51     scf          ``--release``                        +165.1      +10.9       PASS
signoff-52     scf_compact  ``--release``                        +44.5       +11.6       PASS
=============  ===========  ===================================  ==========  ==========  =======

Every figure of each ``--release`` run equals that of the make run of its configuration,
and each make run's figures equal its development run's (signoff-44 to signoff-46), so the
record check passed 26 of 26 in each. ``make critical-paths`` in the release build gave
the classes above, and ``make check-derates`` read the slews of both layouts and of
release 2.0 and kept 1.73. Excerpts of the reports (``report.json`` of each run):

.. code-block:: text

   signoff-47: scf_1ghz, PASS, 29 checks passed
     slack    setup/func/SS: 0.057499 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u
     slack    setup/bist/SS: 0.057499 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u
     slack    hold/func/FF: 0.01091 ns (at least 0), ch3_cpl[2] to u_fold.g_chan[3].u_chan.read_lba[2]$_DFF_P_/D
     ir       drop/VDD: 0.80257 % (at most 2.5), 5.62 mV at input6154 (262.656, 90.99)
     ir       drop/VSS: 0.82471 % (at most 2.5), 5.77 mV at hold10473 (262.629, 91.26)
     power    total: 61.63 mW on the run test=workload, mode func, corner TT
     clocks   port_skew/func/SS/clk: 0.010727 ns (at most 0.05), g_progq[0].u_progq.prog_desc[51]$_DFF_P_/CLK at 0.248, mean 0.2587;
     drc      pass, 3 of 3 items
     lvs      pass, 7 of 7 items
     record   pass, 26 of 26 items

   signoff-48: scf, PASS, 29 checks passed
     slack    setup/func/SS: 0.1651 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u_b
     slack    setup/bist/SS: 0.1651 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u_b
     slack    hold/func/FF: 0.01091 ns (at least 0), ch3_cpl[2] to u_fold.g_chan[3].u_chan.read_lba[2]$_DFF_P_/D
     ir       drop/VDD: 0.72214 % (at most 2.5), 5.05 mV at input6154 (262.656, 90.99)
     ir       drop/VSS: 0.74829 % (at most 2.5), 5.24 mV at input6108 (262.602, 86.94)
     power    total: 58.15 mW on the run test=workload, mode func, corner TT
     clocks   port_skew/func/SS/clk: 0.010727 ns (at most 0.05555), g_progq[0].u_progq.prog_desc[51]$_DFF_P_/CLK at 0.248, mean 0.25
     drc      pass, 3 of 3 items
     lvs      pass, 7 of 7 items
     record   pass, 26 of 26 items

   signoff-49: scf_compact, PASS, 29 checks passed
     slack    setup/func/SS: 0.044488 ns (at least 0), u_fold.g_chan[2].u_chan.pick_tag[0]$_DFF_P_/QN to u_fold.g_chan[2].u_
     slack    setup/bist/SS: 0.058598 ns (at least 0), u_gather.fetch_bits[0]$_DFFE_PP_/QN to u_gather.count_block[4]$_DFFE_
     slack    hold/func/FF: 0.011618 ns (at least 0), spare_g29_dff_1/QN to u_vbm.g_bank[7].u_bank.win_set_slot$_DFF_P_/SI
     ir       drop/VDD: 0.77271 % (at most 2.5), 5.41 mV at rebuffer1313 (179.118, 113.67)
     ir       drop/VSS: 0.73543 % (at most 2.5), 5.15 mV at clkbuf_leaf_176_clk (185.652, 118.8)
     power    total: 61.56 mW on the run test=workload, mode func, corner TT
     clocks   port_skew/func/SS/clk: 0.020673 ns (at most 0.05), u_vbm.inv_held_unit[8]$_DFFE_PP_/CLK at 0.2833, mean 0.2626; 0 of 8
     drc      pass, 3 of 3 items
     lvs      pass, 7 of 7 items
     record   pass, 26 of 26 items

   signoff-51: scf, PASS (--release), 29 checks passed
     slack    setup/func/SS: 0.1651 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u_b
     slack    setup/bist/SS: 0.1651 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u_b
     slack    hold/func/FF: 0.01091 ns (at least 0), ch3_cpl[2] to u_fold.g_chan[3].u_chan.read_lba[2]$_DFF_P_/D
     ir       drop/VDD: 0.72214 % (at most 2.5), 5.05 mV at input6154 (262.656, 90.99)
     ir       drop/VSS: 0.74829 % (at most 2.5), 5.24 mV at input6108 (262.602, 86.94)
     power    total: 58.15 mW on the run test=workload, mode func, corner TT
     clocks   port_skew/func/SS/clk: 0.010727 ns (at most 0.05555), g_progq[0].u_progq.prog_desc[51]$_DFF_P_/CLK at 0.248, mean 0.25
     drc      pass, 3 of 3 items
     lvs      pass, 7 of 7 items
     record   pass, 26 of 26 items

   signoff-50: scf_1ghz, PASS (--release), 29 checks passed
     slack    setup/func/SS: 0.057499 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u
     slack    setup/bist/SS: 0.057499 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u
     slack    hold/func/FF: 0.01091 ns (at least 0), ch3_cpl[2] to u_fold.g_chan[3].u_chan.read_lba[2]$_DFF_P_/D
     ir       drop/VDD: 0.80257 % (at most 2.5), 5.62 mV at input6154 (262.656, 90.99)
     ir       drop/VSS: 0.82471 % (at most 2.5), 5.77 mV at hold10473 (262.629, 91.26)
     power    total: 61.63 mW on the run test=workload, mode func, corner TT
     clocks   port_skew/func/SS/clk: 0.010727 ns (at most 0.05), g_progq[0].u_progq.prog_desc[51]$_DFF_P_/CLK at 0.248, mean 0.2587;
     drc      pass, 3 of 3 items
     lvs      pass, 7 of 7 items
     record   pass, 26 of 26 items

   signoff-52: scf_compact, PASS (--release), 29 checks passed
     slack    setup/func/SS: 0.044488 ns (at least 0), u_fold.g_chan[2].u_chan.pick_tag[0]$_DFF_P_/QN to u_fold.g_chan[2].u_
     slack    setup/bist/SS: 0.058598 ns (at least 0), u_gather.fetch_bits[0]$_DFFE_PP_/QN to u_gather.count_block[4]$_DFFE_
     slack    hold/func/FF: 0.011618 ns (at least 0), spare_g29_dff_1/QN to u_vbm.g_bank[7].u_bank.win_set_slot$_DFF_P_/SI
     ir       drop/VDD: 0.77271 % (at most 2.5), 5.41 mV at rebuffer1313 (179.118, 113.67)
     ir       drop/VSS: 0.73543 % (at most 2.5), 5.15 mV at clkbuf_leaf_176_clk (185.652, 118.8)
     power    total: 61.56 mW on the run test=workload, mode func, corner TT
     clocks   port_skew/func/SS/clk: 0.020673 ns (at most 0.05), u_vbm.inv_held_unit[8]$_DFFE_PP_/CLK at 0.2833, mean 0.2626; 0 of 8
     drc      pass, 3 of 3 items
     lvs      pass, 7 of 7 items
     record   pass, 26 of 26 items

The slews tables of the release build are committed as ``runs/macro_pin_slews_3.0.tsv``
(signoff-47's parasitics) and ``runs/macro_pin_slews_3.0_compact.tsv`` (signoff-49's).
