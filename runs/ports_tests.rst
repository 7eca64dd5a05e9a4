Tests at the ports: scan race, CLEAR and resets over a CLEAR
============================================================

Release 2.0.1 adds three bench tests in ``tb/scf_tb_ports.svh`` and narrows two
bounds of the reference model. The RTL is release 2.0's (fb3b91d). The 2.0 bench
already has twelve runs, the most that sign-off takes, so each new test runs after
a 2.0 test of one entry, through ``+then`` and the bench's restart:

========================================  ====================================================
Run (``design.json``)                     New test after the restart
========================================  ====================================================
``+test=pool_empty +then=scan_race``      invalidations swept over a stripe's close and scan
``+test=reset_core +then=clear_ports``    ``CLEAR`` aimed at counter events through the ports
``+test=reset_ring +then=reset_clear``    ring, core and both resets over a ``CLEAR`` write
========================================  ====================================================

The 2.0 part of each run is unchanged and prints the same figures. No 2.0 check was
dropped or loosened. The new tests are new checks, and the model change is a
narrower tolerance on every run (commit 3081b75).

Scan race
---------

The model's two bounds on a stripe's read-back are narrower:

* a unit invalidated at an edge before the stripe's close (its last program
  completion) must not be read back, where 2.0 allowed it up to four edges
  before the close;
* a unit invalidated at edge *t* - 10 or later, where *t* is the edge that samples
  the stripe's first read-back command, must be read back, where 2.0 excused every
  unit invalidated before *t*.

The 10 edges come from the RTL, with cycle *k* beginning at edge *k*. A bank reads
its row for a scan in cycle *r*. The capture loads at the end of *r* + 1, masked by
the queue compares registered at the end of *r*, and ``scan_done`` rises in *r* + 2
after the last bank's read. The extractor fetches group 0 in that cycle, ranks it in
*r* + 3 and *r* + 4, and writes the first survivor row in *r* + 5. The head is
released in *r* + 6, the fold engine accepts it in *r* + 7, and the command is on
the channel port in *r* + 9, sampled at edge *r* + 10. Every step can only be later:
a recheck delays a bank's read, ``scan_done`` waits for the last bank, a single
survivor waits for a second, and a survivor waits for its channel's tag and credit.
The least time from a bank's scan read to the command is therefore 9 cycles, or 10
edges from the read's first edge to the edge that samples the command. An
invalidation accepted at edge *a* enters its bank's queue for cycle *a* + 1, so a
read in cycle *r* masks it only when *a* < *r*. One accepted at *t* - 10 or later
is seen by no bank's scan and is read back.

``scan_race`` holds each stripe's last program completion, releases it at a planned
edge, and offers one invalidation of the stripe at every edge from 8 to 40 edges
before the close until four edges after the first command. Run ``test=stop,then=
scan_race`` of the sign-off run below printed:

======  ============  ==================  ==========================  ======================
Stripe  Read delays   Close to command    Last unit not read back,    First unit read back,
                      (edges)             invalidated at              invalidated at
======  ============  ==================  ==========================  ======================
0       20 to 40      26                  *t* - 11                    *t* - 10
1       20 to 40      27                  *t* - 12                    *t* - 11
2       100 to 500    233                 *t* - 81                    *t* - 80
3       100 to 500    299                 *t* - 62                    *t* - 61
4       20 to 150     185                 *t* - 49                    *t* - 48
======  ============  ==================  ==========================  ======================

Stripe 0 meets the bound exactly, so the 10 edges are also seen at the ports. The
other stripes waited for the row before them or for tags, which only moves the scan
earlier against the command. The exact rule per bank, at each bank's read cycle, is
not checked at the ports and stays with the bank model.

CLEAR at the ports
------------------

A transfer sampled at edge *e* is an event of cycle *e* for ``HOST_UNITS``,
``INVALIDATIONS``, ``MAP_UPDATES`` and ``MAP_DROPS``. A read returns the
transfers before some edge, its cut, and a clear keeps those from its cut on. A
read and a clear served in the same core cycle have the same cut (*SCF register
map*, Counters). The ports never show
the core cycle of an access, so ``clear_ports`` takes its time base from the host
port. The host gives a unit at every edge, and a read of ``HOST_UNITS`` placed at
the bench's reference phase of the two clocks gives the edge at which the read cuts
the counts: 7 ``clk`` edges after the last edge before the request's entry. A read
and a write at the same ring edge are served in the same core cycle, so each
``CLEAR`` at that phase is aimed at a known cut. Each trial places one event at the
cut or one edge either side (a directed invalidation, or a record held at the map
port and released at its edge), writes ``CLEAR`` = 1, and then reads ``HOST_UNITS``
and the aimed counter at the same phase. Both must equal the transfers that the
bench counted from the cut to the read's own cut.

In 30 trials the events were aimed as follows (cut - 1 / cut / cut + 1). A
``HOST_UNITS`` trial counts where the host gave a unit at all three edges.

=================  =====================  =========================================
Counter            Aimed                  How
=================  =====================  =========================================
``HOST_UNITS``     9 / 10 / 10            the host unit at every edge
``INVALIDATIONS``  4 / 5 / 5              a directed invalidation at its edge
``MAP_UPDATES``    1 / 2 / 4              the record waiting at the map port
``MAP_DROPS``      4 / 3 / 1              the record waiting at the map port
=================  =====================  =========================================

These are not aimed:

* ``STRIPES_FREED``: its event follows the stripe's last record by ``GUARD`` + 4
  cycles only while no older stripe is in fold, and the test does not set that up.
* ``STRIPES_EMPTY``: the cycle of a pass without a scan depends on the scheduler's
  count read, which no port shows.
* ``SCAN_CYCLES_MAX``: the end of a scan does not appear at the ports, and the
  documents do not say whether a scan result or a clear wins in one cycle.
* ``STATUS.pool_empty_seen`` is aimed by the 2.0 run ``test=pool_empty``, through
  the host port's open and the free after a record.

The unit test ``make regs-test`` is unchanged and still covers all six counters at
the register block.

Resets over a CLEAR
-------------------

``reset_clear`` stops the ports and folding so that no counter moves, reads
``HOST_UNITS`` to ``SCAN_CYCLES_MAX``, and writes ``CLEAR`` = 0x7 with a 10-cycle
``ring_rst_n`` whose falling edge is placed from 10 ring edges before the request's
entry to 8 after it (the response is normally 4 ring cycles after the request). It
then reads ``ID`` at the first ring edge that the node serves after the reset,
reads the seven registers again, and requires all of them to be 0 or all as before.
A response without a clear fails. Next the host writes 300 units with invalidations
running, and the counters must have moved by exactly the transfers since, so no
clear came later.

========================================  ===========================  ============
Falling edge of ``ring_rst_n``            Outcome                      Response
========================================  ===========================  ============
10 to 2 ring edges before the entry       nothing cleared              none
1 before to 2 after the entry             every written bit cleared    none
3 to 8 after the entry                    every written bit cleared    normal
========================================  ===========================  ============

A core reset was placed at every third ``clk`` cycle over the access (14 cases):
each access got exactly one response, 2 of them an error response, the read of
``ID`` at the first cycle after the reset was normal, and every counter, the longest
scan and the flag read their reset values. Both resets together, six rounds with
either first and a skew of up to 30 cycles, left no access pending, the next
access normal and the registers at their reset values.

Runs
----

The tests were written with ``scan_race`` after ``stop``. The recheck tests of the same
release took that entry (``runs/recheck_stage.rst``), so on main ``scan_race`` runs after
``pool_empty``, since the restart makes the second test independent of the first. On commit
dbaa039, with both sets of tests merged (run ``bench-201``)::

    signoff run signoff/scf_1ghz.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench_main

    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 371 s
    figures: ... bench_inv_visible_cycles_max=2 bench_map_latency_cycles_max=5 bench_host_per_kcycle=1000
      bench_inv_per_kcycle=500 bench_fold_per_kcycle=1000 bench_scan_cycles_max=178 bench_gather_width=4
      bench_bist_cycles=2564
    SIGNOFF PARTIAL scf_1ghz (not signed off): 5 passed

Coverage read 99.83% of lines and 99.42% of branches, and the mutants 30 of 30 and 20 of 20.
The figures below the table of CPU times were taken on the branch's commit, with
``scan_race`` after ``stop``, before the merge (``--out build/signoff_bench``, ``-j 4``: bench
116 s, coverage 168 s, mutants 438 s, the same coverage and mutant figures).

The same command on 75b6cce (the 2.0 bench, ``--only lock,design,bench``, folder
``build/signoff_base``) gave the 2.0 figures. Every bench figure is the same in
both, the scan's longest 178 cycles (263 at most over the runs), the rates 1,000,
500 and 1,000 per 1,000 cycles, visibility 2 cycles, map latency 5 cycles, W 4 and
BIST 2,564 cycles.

=====================================  ===============  ===============
Figure                                 2.0 bench        2.0.1 bench
=====================================  ===============  ===============
lines covered                          99.8 % (2.0)     99.83 %
branches covered                       99.4 % (2.0)     99.42 %
mutants caught, all / control          30/30, 20/20     30/30, 20/20
simulation, all 12 runs (CPU)          20.1 s           20.0 s
longest run (CPU)                      5.7 s            4.9 s
``test=stop`` (CPU)                    0.39 s           0.72 s
``test=reset_core`` (CPU)              0.93 s           1.07 s
``test=reset_ring`` (CPU)              0.21 s           1.86 s
=====================================  ===============  ===============

Every run stays within the 8 s set in ``design.json``. The CPU times vary by up to
a second from run to run of the same bench.

Wrong versions
--------------

Each of these was built with the bench before the merge (``scan_race`` after ``stop``) and the run
named, by the simulator directly from a copy of the repository. On main, ``make wrong-versions``
catches both in their named runs (``runs/wrong_versions.rst``):

* ``scripts/wrong/regs_inv_clear.patch`` (``INVALIDATIONS`` loads 0 under a clear,
  the mutant that passed the 2.0 bench), run ``+test=reset_core +then=clear_ports``::

    BENCH FAIL cycle 50467: CLEAR cut at edge 50115, INVALIDATIONS event at 50114:
    register 09 reads 329, expected 330 from the port transfers since edge 50115
    BENCH FAIL 9 errors

  The ``reset_core`` part passed, as it did in release 2.0, and ``clear_ports``
  failed in 9 of its 14 aimed ``INVALIDATIONS`` trials: all 5 with the event at the
  cut, and all 4 with it one edge before, where the random stream resumed with an
  invalidation at the cut. None of the 5 with the event one edge after the cut
  failed, because the mutant loses only the transfer at the cut.

* a bank whose scan mask takes the queue of the capture cycle instead of the read
  cycle (``scf_vbm_bank.v``, ``read_match[i]`` made ``scan_match[i]`` in the
  queued mask), which hides an invalidation accepted at the read's own edge, run
  ``+test=stop +then=scan_race`` (``+test=pool_empty +then=scan_race`` on main). The ``stop``
  part passed, as the 2.0 bench would, and the scan race failed on stripes 0 and 1, where units invalidated at
  *t* - 10 were not read back::

    BENCH FAIL cycle 26684: valid unit 00025 skipped before unit 00026
    BENCH FAIL cycle 27724: valid unit 00435 skipped before unit 00436
    BENCH FAIL 2 errors

* the model's close bound moved 150 edges late (a bad check, in a copy of
  ``tb/scf_ref.sv``), same run. It fails as soon as units invalidated between the
  close and the scan are read back::

    BENCH FAIL cycle 26683: unit 00025 read back though invalidated at 26673, before its stripe closed at 26657

The first two are kept as patches with their rows in ``scripts/wrong/versions.tsv``
(``regs_inv_clear`` and ``scan_mask_late``).

Not checked
-----------

* The flag bit of ``CLEAR`` in the ring reset sweep: the pool never runs empty
  there, so the flag is 0 before and after and cannot show whether it cleared with
  the other bits.
* ``STRIPES_FREED``, ``STRIPES_EMPTY`` and ``SCAN_CYCLES_MAX`` at a clear, as
  listed above. The register map gives ``STRIPES_FREED``'s cycle from the
  specification, and no run measures it.
* The core reset over a ``CLEAR`` is placed at every third ``clk`` cycle, not at
  every one.
* The ring sweep's all-or-nothing comparison, its later-clear check and the reset
  value checks of the core and both-reset cases were not seen to fail on a wrong
  version. The check that a response means a clear fired on a first version of the
  test that took the response kind from a later read, and was then fixed.
* The 10-edge scan bound is derived and seen at W = 4 only.
* In the scan race, the delay of a bank's scan read by rechecks is reached only by
  chance in the slow-read stripes, and the bench cannot see which bank read when.
