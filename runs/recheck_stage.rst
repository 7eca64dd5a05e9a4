Recheck bit stage at 1 GHz
==========================

The recheck path ran from a bank macro through the forwarding merge, the kill,
the 128:1 bit select and the 8:1 OR over the bank row into ``u_vbm.rck_hit``, all
in the cycle after the read. With the macros' late derate of the slow corner it
was expected to miss 1.0 ns once routed. We moved the bank's share of the path
behind a flop in each bank (``g_bank[b].u_bank.rck_hit``) and let the OR of the
eight flops feed the record in the next cycle.

Our first version also registered the OR and gave the record pipeline a fifth
stage, with the map queue's room limit lowered from 123 to 122 for the extra
record in flight. The locked testbench rejected it (``signoff run
signoff/scf_1ghz.toml --only lock,design,bench``)::

    FAIL  bench        15 of 16 items passed, 64 s
            fail run/test=race,then=burst: BENCH FAIL cycle 14478: four completions in one
            cycle reach map_valid after 6 7 8 9 cycles, expected 5 6 7 8
    figures: ... bench_map_latency_cycles_max=6 ... bench_fold_per_kcycle=999.7 ...

The workload's window of seed 2 had 2,999 records and no starved slot. Its one
empty slot now came a cycle later than the bench's starved-slot rule expects,
so the fold rate missed its limit of 1,000 as well. The OR and the record mux
fit easily in one cycle, so we dropped the second flop. The map latency stays
at 5 cycles and the fold engine and the map queue are as before.

Both runs below are ``make place THREADS=4`` (synthesis through global
placement at 1.0 ns, ideal clocks, SS), read with ``report_checks`` on
``placed.odb``. Slack is setup, in ps.

=======================================  ===================  ===================
Path                                     recheck-1 (de06a33)  recheck-2 (0fcc15e)
=======================================  ===================  ===================
bank macro to the recheck flop           +123.8 (bank 6)      +147.5 (bank 3)
other banks into their own flop                               +170.0 to +230.5
recheck bit to ``map_data[63]``          +522.5               +349.7
recheck bit to the queue's write data    +560.2               +410.3
worst of the block, ``func``             -16.7                -5.5
worst of the block, ``bist``             -16.7                -8.5
=======================================  ===================  ===================

The worst bank path of recheck-2::

    333.54  333.54 ^ u_vbm.g_bank[3].u_bank.u_sram.u_macro/rd_out[51] (fakeram_256x128)
    ...
     25.66  682.41 ^ _111709_/Y (AO21x2_ASAP7_75t_SL)
     77.68  760.09 ^ _111710_/Y (AND3x1_ASAP7_75t_L)
      9.24  769.33 ^ u_vbm.g_bank[3].u_bank.rck_hit$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    -53.16  916.84   library setup time
            147.51   slack (MET)

The data arrive about 54 ps earlier than at the old flop, but the last gate
drives the flop over a long wire and its slow edge costs about 30 ps more
setup. An earlier placement of the same design with a reset on the bank flop
read +194.7 ps on this path, so the figure moves by some tens of ps with the
placement. The worst paths of the block are the extractor's block count and
other classes outside this change.

Not checked here: clock tree, routing, hold and the fast corner, and the
sign-off timing of the whole layout. All SRAM figures rest on the typical view
with the estimated derate and are estimates.
