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

Recheck rule at the ports (release 2.0.1)
-----------------------------------------

The bench now judges every map record by the specification's recheck rule (an
invalidation accepted at edge *a* is seen by a recheck issued in *a* + 1 and not
by one issued in *a*) wherever the ports fix the recheck's cycle *x*. A read
completion sampled at edge *c* is taken as lone when it is the only read
completion sampled at that edge and at most 123 records are owed at the map
port. Its record must be a drop exactly for *a* < *x* = *c* + 2. Every other
record must be a drop for *a* ≤ *c* + 1 and an update for *a* ≥ *v* - 3, where
*v* is the record's first cycle on ``map_valid``. Both are narrower tolerances
than 2.0's, which took either record from *c* - 1 to *c* + 3 for the sweep's
lone completions and from *c* - 1 to *v* - 2 for the rest. No check of the 2.0
bench was dropped.

The bounds were read against the RTL. ``read_valid`` rises in *c*, the lowest
channel enters stage 1 at the end of *c* when ``mapq_room`` is 1, and
``rck_valid`` follows in *c* + 2. ``mapq_room`` in *c* is set from the stored
records and the push of *c* - 1, all of them records owed, so 123 owed records
or fewer always leave room. The kill compare registered at the end of *x* holds an
invalidation pushed at edge *x* (accepted at *x* - 1) but not one pushed at
*x* + 1, and an invalidation already read is merged or forwarded. A parked
completion enters from its park buffer at *c* + 1 at the earliest, so its
recheck is in *c* + 3 or later, and every record is formed in *x* + 2 and shown
from *x* + 3. The plan's *c* + 1 is therefore safe for every record. For a
completion that is certainly parked (not the lowest channel of its edge) the
RTL gives *c* + 2, which the bench does not use. The room guard is needed. With
it removed (a scratch copy of the reference with no limit), ``+test=race
+then=burst`` and ``+test=random +seed=2`` failed on the released RTL, because
completions that arrive while the map queue is full are parked. With no
completion taken as lone, the latency sweep failed on its own check that its
completions are judged exactly.

The new ``+test=recheck`` holds the read-backs of one folded stripe and returns
them one at a time as lone completions, eight in each bank, with the
invalidation of the unit at *x* - 4 to *x* + 1, or of another unit of its row at
*x* - 3, alone or with the unit's own at *x* - 2. A scratch copy of the bench
that printed the bank's state (not kept, because the bench may not reach into
the design) showed the intended case in all eight banks: the pending word
written back in *x* - 1 for offset -4 and in *x* + 1 for offset -3 and both row
cases, the forward taken in those three, the kill taken for offsets -2 and -1
and for the unit queued behind the row's pending word, and no kill at *x*. The
sign-off command allows twelve runs and design.json already had twelve, so the
test runs after ``+test=stop`` in the entry ``+test=stop +then=recheck``. The
stop part runs as before and still prints its scan figure.

Runs
~~~~

All runs are on commit 518b61a (the bench), with the released RTL unchanged.

* ``signoff run signoff/scf_1ghz.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_bench``
  gave SIGNOFF PARTIAL with all five checks passing.
* The 12 entries and ``+test=recheck`` alone, built as the sign-off command builds
  the bench, passed at 1.0 and 1.111 ns.
* ``signoff run signoff/scf.toml --only lock,design,bench -j 4 --out build/signoff_bench_900``
  passed, with the figures of the 900 MHz release records.

==========================  ========================  ========================
Figure                      2.0 bench (fb3b91d)       2.0.1 bench (518b61a)
==========================  ========================  ========================
bench runs passed           12 of 12                  12 of 12
lines, branches covered     99.8%, 99.4%              99.8%, 99.4%
mutants caught              30 of 30, 20 of 20        30 of 30, 20 of 20
``rtl_simulation_s``        18.2                      16.9
bench figures               as released               unchanged
==========================  ========================  ========================

The 2.0 column's run count and ``rtl_simulation_s`` come from the same command
with ``--only lock,design,bench`` on 75b6cce, and its coverage and mutants from
``runs/rtl_fixes_1ghz.rst``. The records judged by each rule, at 1.0 ns:

================================  ===========  =========
Run                               exact        bounds
================================  ===========  =========
``+test=workload``                35,043       7,413
``+test=inv_stream``              8,715        11,918
``+test=reset_both +seed=3``      3,301        4,448
``+test=reset_ring``              2,537        4,557
``+test=random +seed=2``          2,463        3,658
``+test=reset_core``              2,422        3,603
``+test=stop +then=recheck``      2,387        3,941
both ``+test=bist`` runs          1,129        1,918
``+test=full``                    966          3,167
``+test=race +then=burst``        245          2,308
``+test=pool_empty``              18           0
================================  ===========  =========

Wrong versions
~~~~~~~~~~~~~~

The three wrong banks are kept as ``scripts/wrong/*.patch`` with their rows in
``scripts/wrong/versions.tsv``. On a fresh clone of 572da53 each patch applied
cleanly to the recorded hash, and ``+test=stop +then=recheck`` ended in
``BENCH FAIL``. The 2.0 bench gives the earlier reading's results at 1.111 ns.
At 1.0 ns the merge after the flop and the missing forward fail
``reset_ring`` in place of ``reset_core``. Cases are those of ``+test=recheck`` that fail, in every bank
unless stated.

==========================  ======================  =======================  ===========================================
Wrong version               2.0 bench, 1.0 / 1.111  2.0.1 bench, 12 entries  Cases of ``+test=recheck`` that fail
==========================  ======================  =======================  ===========================================
merge and kill after the    reset_ring, reset_both  8 of 12, with            *x* - 3 and *x* - 2 give an update,
flop                        / reset_core,           stop+recheck             *x* and *x* + 1 a drop
                            reset_both
no pending-word forward     reset_ring, reset_both  6 of 12, with            *x* - 3 gives an update
                            / reset_core,           stop+recheck
                            reset_both
kill registered one cycle   none / none             8 of 12, with            *x* - 2 gives an update, *x* a drop
late                                                stop+recheck
flop with a load enable     9 of 12 / 10 of 12      10 of 12 / 11 of 12,     every drop in banks 1 to 7 after a bank
                                                    with stop+recheck        that ended on an update
no kill                     race+burst / same       9 of 12, with            *x* - 2, *x* - 1 and the unit queued
                                                    stop+recheck             behind the row's pending word
forward without the row     not run                 5 of 12, not             none
compare                                             stop+recheck
==========================  ======================  =======================  ===========================================

The last row is a version found while writing the test. A forward that ignores
the row tag passes ``+test=recheck``, because every pending word in it is of
the rechecked row, and is caught by the exact rule in ``workload``,
``inv_stream``, ``full``, ``race`` and ``random``.

Not checked
~~~~~~~~~~~

* A scan read or a second recheck in the bank in *x* + 1 is not placed by the
  directed run, so the reload of the shared read flops rests on the random
  runs.
* Records of completions that are not lone are judged by the bounds alone, and
  the tighter *c* + 2 bound for certainly parked completions is not used.
* The check that a directed record arrives at all was not seen to fail. The
  check that each directed invalidation is taken at its edge failed once on a
  bench fault during development.
* Gate-level runs were not made, and of the 900 MHz configuration only the
  lock, design and bench checks were run.
