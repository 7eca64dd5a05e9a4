Recheck bit stage at 1 GHz
==========================

The recheck path ran from a bank macro through the forwarding merge, the kill,
the 128:1 bit select and the 8:1 OR over the bank row into ``u_vbm.rck_hit``, all
in the cycle after the read. With the macros' late derate of the slow corner it
was expected to miss 1.0 ns once routed. Release 2.0 moves the bank's share of the path
behind a flop in each bank (``g_bank[b].u_bank.rck_hit``) and lets the OR of the
eight flops feed the record in the next cycle.

A first version also registered the OR and gave the record pipeline a fifth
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
fit easily in one cycle, so the second flop was dropped. The map latency stays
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

Reading of the stage
--------------------

After the release 2.0 layout was built, the stage's part of the *SCF specification* (sections
on the bank pipeline and *Recheck bit stage*) was read in full against ``rtl/scf_vbm_bank.v``,
``rtl/scf_vbm.v``, the record stages of ``rtl/scf_fold.v`` and ``rtl/scf_mapq.v``, and
``model/bank.m``, separately from their writing, at commit fb3b91d. Not read: ``scf_fold_chan.v``,
most of ``scf_age.v``, ``fold.m`` and the integration notes. Nothing was synthesized or timed
for it.

* The RTL has the stated timing. The recheck takes the bank port first, the forward and kill
  compares are registered in *x*, the pending-word mux, the kill and the 128:1 select load the
  bank flop in *x* + 1, and the OR of the eight flops is a wire into the record's bit 63 in the
  next stage. The 12 bench runs of ``design.json`` passed on a copy of the RTL (map latency 5,
  invalidation visibility 2, four completions at 5, 6, 7 and 8 cycles).
* No hazard was found that the specification leaves out. An invalidation cannot merge in
  *x* + 1, since it needs the port that the recheck holds in *x*, so the forward decision taken
  in *x* holds; a merge in *x* itself is taken by the kill; a scan capture or a second recheck in
  *x* + 1 reloads the shared read flops only after the bank flop has loaded; at most one bank
  flop is 1 in any cycle; stopping a fold leaves the record pipeline alone.
* The new flops have no reset, so ``map_data[63]`` stays unknown from power-up until the
  second edge of reset, where release 1.2.1's single flop had one. The other ``map_data`` bits
  are unknown then too, and the reset check reads control outputs only.
* ``bank.m`` merged with the queue as it stood after the push of cycle *x*, one cycle later than
  the RTL registers its kill, so it described a design with a late kill. A copy with the kill
  taken at issue against the model's old reference (the arrival order at the merge) failed;
  with the arrival order also taken at issue it passed, and without the kill it failed. ``bank.m`` now
  takes both at issue, and a new switch ``KILL_QUEUED`` shows that the kill is needed
  (``runs/models.rst``).
* ``FOLD_WAITS_FOR_BIT`` fails only on its own assertion: with that assertion taken out the
  variant passes, so the model shows no consequence of the hazard. The rule rests on
  ``scf_age.v``, which the model leaves out.
* The bench does not pin the merge down. Five mutants of ``scf_vbm_bank.v`` were run through
  the 12 bench runs, each judged by its bench result line:

  ====================================  =========================================
  Mutant                                Runs that failed
  ====================================  =========================================
  merge and kill after the flop         reset_core and reset_both only
  flop with a load enable               10 of 12
  no kill                               race with ``then=burst`` only
  no pending-word forward               reset_core and reset_both only
  kill registered one cycle late        none
  ====================================  =========================================

  With the merge after the flop the latency sweep printed drops for invalidations up to two
  cycles before the read and updates after, and still passed, since its reference accepts
  either record from one cycle before to three cycles after the recheck and the visibility
  figure read 5 against a limit of 5. The two reset-run failures come from parked
  completions. The specification's claim that the sweep covers the first two hazards was
  wrong and is corrected. A bench that fails any record departing from the stated visibility
  rule (*SCF specification*, an invalidation accepted at edge *a* is seen by a recheck issued
  in *a* + 1 and not by one issued in *a*), and a directed recheck whose row's pending word is
  written back in *x* + 1, would catch all three; the locked bench cannot take them in this
  release (``doc/design_review.rst``, Open points).
