Release 4.0
===========

Release 4.0 adds the wide derivative (``scf_wide``) beside release 3.0's three
configurations, which keep their RTL, netlist and masks. It was built on a clean clone of
commit 28e830c with an empty build folder and an empty HOME, by one ``make -j 3 signoff
THREADS=8``, and then ``signoff run --release`` on each configuration in the same clone,
two at a time.
The commits after 28e830c change records and documents alone.

make signoff
------------

The make run started at 06:19 and ended at 07:39 (79 min 43 s) with status 0, in one
uninterrupted run. It synthesized the netlist of ``design.json`` and that of
``design_wide.json``, built the three layouts side by side with their views and own
checks, ran the four sign-off runs two at a time (the wide and compact runs first, then the
1 GHz and 900 MHz runs), the critical paths of each layout, ``make check-base-sums`` and
``make check-derates``. Two reads of the machine's memory during the sign-off runs showed 24
and 25 GB of 47 in use.

=============  ===========  ============  ==========  ==========  =======
Run            Config       Layout        Setup (ps)  Hold (ps)   Verdict
=============  ===========  ============  ==========  ==========  =======
signoff-55     scf_1ghz     requirements  +57.5       +10.9       PASS
signoff-56     scf          requirements  +165.1      +10.9       PASS
signoff-57     scf_compact  compact       +44.5       +11.6       PASS
signoff-58     scf_wide     wide          +53.2       +11.1       PASS
=============  ===========  ============  ==========  ==========  =======

Each run passed 29 checks, ``lock`` and ``record`` (26 of 26) included. Every figure of
signoff-55 to signoff-57 equals release 3.0's (signoff-47 to signoff-49), and every figure
of signoff-58 equals the development run signoff-54.

Release 3.0 unchanged
---------------------

``make check-base-sums`` in the make run::

    check_base_sums: flow/synth.v c0490090... as release 3.0
    check_base_sums: flow/final.def cf3e7d1e... as release 3.0
    check_base_sums: flow_compact/final.def 20346a48... as release 3.0
    check_base_sums: PASS, 3 of 3 as release 3.0

The wide layout's final DEF (sha256 f091ef5a...) equals the development build's of wide-2.

Own checks
----------

============================  ====================  ====================  ====================
Check                         Requirements'         Compact               Wide
============================  ====================  ====================  ====================
clock tree, ``clk`` at SS     skew 32.2 ps, macro   skew 32.9 ps, macro   skew 20.9 ps, macro
                              pins -2.0 to +27.4    pins -39.8 to +34.5   pins -13.6 to +25.4
pair channels                 24.2% to 33.4%        37.2% to 44.5%        37.4% and 45.4%
scan shift                    16 chains shift       16 chains shift       16 chains shift
spare reach (31.4 um)         26.0 um               25.7 um               23.5 um
control outputs after reset   none unknown          none unknown          none unknown
timing models                 0 groups failed       0 groups failed       0 groups failed
abstract                      equal to the table    its own, 0 failed     equal to the table
trial top                     0 failed              0 failed              0 failed
worst setup class, ``func``   bank_read             fold_channel          bank_read
worst setup class, ``bist``   bank_read             block_count           age_list
============================  ====================  ====================  ====================

Each critical-path report's worst slack of every session equals its sign-off run's. ``make
check-derates`` read the three layouts' macro pin slews, 1.62 each, and release 2.0's, and
kept 1.73. The wide layout's slews are committed as ``runs/macro_pin_slews_4.0_wide.tsv``.

Excerpts of the reports (``report.json`` of each run):

.. code-block:: text

   signoff-55: scf_1ghz, PASS, 29 checks passed
     slack    setup/func/SS: 0.057499 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u
     slack    hold/func/FF: 0.01091 ns (at least 0), ch3_cpl[2] to u_fold.g_chan[3].u_chan.read_lba[2]$_DFF_P_/D
     ir       drop/VSS: 0.82471 % (at most 2.5), 5.77 mV at hold10473 (262.629, 91.26)
     power    total: 61.63 mW on the run test=workload, mode func, corner TT
     record   pass, 26 of 26 items

   signoff-56: scf, PASS, 29 checks passed
     slack    setup/func/SS: 0.1651 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u_b
     slack    hold/func/FF: 0.01091 ns (at least 0), ch3_cpl[2] to u_fold.g_chan[3].u_chan.read_lba[2]$_DFF_P_/D
     ir       drop/VSS: 0.74829 % (at most 2.5), 5.24 mV at input6108 (262.602, 86.94)
     power    total: 58.15 mW on the run test=workload, mode func, corner TT
     record   pass, 26 of 26 items

   signoff-57: scf_compact, PASS, 29 checks passed
     slack    setup/func/SS: 0.044488 ns (at least 0), u_fold.g_chan[2].u_chan.pick_tag[0]$_DFF_P_/QN to u_fold.g_chan[2].u_
     slack    hold/func/FF: 0.011618 ns (at least 0), spare_g29_dff_1/QN to u_vbm.g_bank[7].u_bank.win_set_slot$_DFF_P_/SI
     ir       drop/VDD: 0.77271 % (at most 2.5), 5.41 mV at rebuffer1313 (179.118, 113.67)
     power    total: 61.56 mW on the run test=workload, mode func, corner TT
     record   pass, 26 of 26 items

   signoff-58: scf_wide, PASS, 29 checks passed
     slack    setup/func/SS: 0.053174 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[10] to u_vbm.g_bank[2].u
     slack    setup/bist/SS: 0.059025 ns (at least 0), u_age.slot_stripe[2][6]$_DFFE_PP_/QN to u_age.slot_pending[2][10]$_DF
     slack    hold/func/FF: 0.011138 ns (at least 0), spare_g54_dff_0/QN to spare_g54_dff_1/SI
     ir       drop/VDD: 1.0169 % (at most 2.5), 7.12 mV at clkbuf_leaf_13_clk (233.766, 53.73)
     ir       drop/VSS: 0.94914 % (at most 2.5), 6.64 mV at hold10475 (262.629, 88.56)
     power    total: 60.54 mW on the run test=workload, mode func, corner TT
     clocks   port_skew/func/SS/clk: 0.0098296 ns (at most 0.05), u_alloc.unit_index[4]$_DFF_P_/CLK at 0.2539, mean 0.2637
     drc      pass, 3 of 3 items
     lvs      pass, 7 of 7 items
     record   pass, 26 of 26 items

Release sign-off
----------------

The ``--release`` runs went in two lanes side by side, each ``-j 8``: the 1 GHz run and
then the wide run in one, the 900 MHz run and then the compact run in the other. The first
900 MHz run (signoff-60) was killed by the kernel for memory 4 minutes in. The kernel's
list at that moment holds 43 OpenROAD sessions and the bench builds of both runs, and the
cause was not traced further. The run left no result. It was run again once the compact
run had ended (signoff-63), beside the wide run, and passed. Two ``--release`` runs side by
side had passed in release 3.0. The README now gives the release runs one at a time, or two
side by side where the machine has memory to spare.

=============  ===========  ============  ==========  ==========  ===========
Run            Config       Start         Setup (ps)  Hold (ps)   Verdict
=============  ===========  ============  ==========  ==========  ===========
signoff-59     scf_1ghz     07:39         +57.5       +10.9       PASS
signoff-60     scf          07:39         -           -           killed
signoff-61     scf_compact  07:43         +44.5       +11.6       PASS
signoff-62     scf_wide     08:07         +53.2       +11.1       PASS
signoff-63     scf          08:08         +165.1      +10.9       PASS
=============  ===========  ============  ==========  ==========  ===========

Every figure of each passing ``--release`` run equals that of the make run of its
configuration but the bench's simulation time, and nothing was open.

.. code-block:: text

   signoff-59: scf_1ghz, PASS (--release), 29 checks passed
     slack    setup/func/SS: 0.057499 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[20] to u_vbm.g_bank[2].u
     record   pass, 26 of 26 items

   signoff-61: scf_compact, PASS (--release), 29 checks passed
     slack    setup/func/SS: 0.044488 ns (at least 0), u_fold.g_chan[2].u_chan.pick_tag[0]$_DFF_P_/QN to u_fold.g_chan[2].u_
     record   pass, 26 of 26 items

   signoff-62: scf_wide, PASS (--release), 29 checks passed
     slack    setup/func/SS: 0.053174 ns (at least 0), u_vbm.g_bank[2].u_bank.u_sram.u_macro/rd_out[10] to u_vbm.g_bank[2].u
     slack    setup/bist/SS: 0.059025 ns (at least 0), u_age.slot_stripe[2][6]$_DFFE_PP_/QN to u_age.slot_pending[2][10]$_DF
     slack    hold/func/FF: 0.011138 ns (at least 0), spare_g54_dff_0/QN to spare_g54_dff_1/SI
     ir       drop/VDD: 1.0169 % (at most 2.5), 7.12 mV at clkbuf_leaf_13_clk (233.766, 53.73)
     ir       drop/VSS: 0.94914 % (at most 2.5), 6.64 mV at hold10475 (262.629, 88.56)
     power    total: 60.54 mW on the run test=workload, mode func, corner TT
     clocks   port_skew/func/SS/clk: 0.0098296 ns (at most 0.05), u_alloc.unit_index[4]$_DFF_P_/CLK at 0.2539, mean 0.2637; 0 of 888
     drc      pass, 3 of 3 items
     lvs      pass, 7 of 7 items
     record   pass, 26 of 26 items

   signoff-63: scf, PASS (--release), 29 checks passed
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
