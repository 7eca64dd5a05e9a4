Trial at 1.0 ns
===============

Before any RTL change for release 2.0 the RTL of release 1.2.1 with its register change
rolled in (commit de06a33) ran through the whole flow at the 1 GHz grade, with the new SRAM corner
estimates (late 1.53 on the macros at SS, early 0.70 at FF) and the hold exclusion that names
the map queue's count and port register ends. The plan asked for a trial through global route.
The flow is fast enough here that the trial was routed too, and the routed layout timed with
sign-off's own extraction, so that each class below is read as sign-off reads it. The run is ``trial-1g``:
``make final THREADS=8``, then ``signoff run signoff/scf_1ghz.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` and
``scripts/critical_paths.tcl`` on its parasitics.

Stages
------

The placed figures are with ideal clocks and before any repair. Later stages repair setup with
a 10 ps margin and hold with 12 ps.

==================  ============  ==========  =================================================
Stage               setup (ps)    hold (ps)   endpoints short of the period
==================  ============  ==========  =================================================
synthesis           (estimate)                62,069 cells, 11,063 registers
placement           -16.7         n/a         3: ``u_gather.count_block[9]``, ``[10]``, ``[11]``
clock tree          +22.5         +3.3        none
global route        +52.5         -0.02       none (the hold end is ``u_mapq.stored[5]``,
                                              an excluded end)
detailed route      +48.7         +6.6        none, 0 router violations
sign-off timing     -24.6         +11.5       1 of 24,526: ``map_ready`` to
                                              ``u_mapq.stored[6]`` in func at SS
==================  ============  ==========  =================================================

Sign-off's ``sdc`` check passed all 30 items with the 1.0 ns period, the absolute port budgets
and the 444 ps scan budget in func and bist (case S5 of the review). ``clocks``,
``electrical``, ``constrained`` and ``exceptions`` passed too. The routed layout had 75,466
cells, 4.6% of them SLVT.

Classes
-------

Worst slack of each class in ps, setup at SS in func and bist, hold at FF in all three modes.
Every path with a macro arc is an estimate, because the macros' views are typical only.

=============  ======  =====  ======  ==========================================================
Class          setup   SRAM   hold    worst setup path
=============  ======  =====  ======  ==========================================================
map_count      -24.6          47.6    ``map_ready`` to ``u_mapq.stored[6]``
macro_inputs   +48.9   yes    16.6    ``map_ready`` to the map queue macro's ``ren_in``
reg_decode     +73.1          16.6    ``u_ring.access_addr[7]`` to ``u_regs.map_updates[31]``
bank_read      +74.5   yes    162.5   bank 4 macro to ``dec_write``
block_count    +84.9          42.4    ``u_gather.fetch_bits[33]`` to ``count_block[10]``
recheck        +90.7   yes    49.3    bank 4 macro to ``u_vbm.rck_hit``
bank_inputs    +126.5  yes    26.0    ``u_bist.bist_enable`` to bank 0's ``wd_in[28]``
east_in        +132.3         27.1    ``ch2_cpl[63]`` to ``cpl_prog``
inflight_read  +184.1  yes    152.7   channel 0 in-flight macro to ``u_fold.s2_record[56]``
age_read       +192.8  yes    162.7   age list macro to ``count_value[10]``
mapq_read      +248.0  yes    161.7   map queue macro to its collar
progq_read     +257.2  yes    148.7   program queue 0 macro to its collar
row_gather     +439.6         36.7    bank 4 ``capture_word`` to ``u_gather.fetch_bits``
=============  ======  =====  ======  ==========================================================

Of the port classes only ``west_in`` was short, by the ``map_count`` path above; the others read
+11.5 ps or more for hold and +132 ps or more for setup. With sign-off's SS parasitics the 24
macro clock pins arrived +9.6 to +45.7 ps after the flops' mean, the eight banks +19.8 to
+45.7 ps (``scripts/clock_tree.tcl``).

What the trial shows
--------------------

Two classes were short: the extractor's block count at placement, where the ripple of full
adders sits in front of ``count_block``, and the map queue count behind ``map_ready`` after
routing. Repair closed the first by the clock tree stage. The second is the one path that
repair cannot shorten, since ``map_ready`` arrives 445 ps into the cycle and the seven-carry
ripple follows it. Both fixes of the plan address exactly these.

Two classes that the plan expected to fall short were not: the register decode read +73.1 ps
(the plan's scaling gave about -20 ps) and the recheck +90.7 ps with the macro estimate (the
plan's gave about -100 ps). The flow repairs these paths harder at 1.0 ns than at 1.111 ns, with
LVT and SLVT cells, and the bank read's own margin came out larger than scaled. Their fixes went
in as planned all the same, because both figures rest on estimates (the macro derate) or on a
net that the rolled-in flag loads, and because they cost little. The bank read class was not
short either, so no stage was added after the merge.

The register decode, the extractor and map queue counts and the recheck bit are the RTL fixes
of release 2.0, in ``runs/rtl_fixes_1ghz.rst``.
