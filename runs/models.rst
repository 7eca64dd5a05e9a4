Protocol model runs
===================

``make model`` checks the two Murphi models under ``model/`` with the model checker
(Debian package ``rumur``, v2025.02.02) on two threads, each with a time limit of 300 s. The
message-level model ``fold.m`` covers the FTL, the allocator, the channels, the bitmap counts
and the fold engine, with two stripes of two units. The cycle model ``bank.m`` covers one
bitmap bank pipeline with two rows of two bits, two pending-word slots, a two-deep
invalidation queue and one report slot. Each model holds switches that are true in the
design. The make file also builds a weakened variant with one switch turned off and expects a
counterexample from it, so that the invariants are seen to catch the fault that each switch
guards against.

The first run below is ``make -C model THREADS=2`` on commit fbc4c1e, 3 minutes 27 seconds in
all. The models do not describe the park buffer of the fold engine, which changes when a parked
read completion is recorded but not which records are made, so they were not changed for it.

=================================  ========================  ==================================================
Model or variant                   States, rules fired       Result
=================================  ========================  ==================================================
``fold.m``                         202,192, 838,676 in 3 s   no error
``bank.m``                         223,859, 1,664,428 in     no error
                                   188 s
``fold.m``, COUNT_PIPELINE_SETS    116, 183                  stripe passed without a scan holds valid units
``fold.m``,                        2,399, 6,335              invalidation of a free stripe
GUARD_COVERS_INVALIDATIONS
``bank.m``, FORWARD_QUEUED         561, 1,030                scan capture differs from arrival order
``bank.m``, HOLD_ON_FULL_REPORTS   1,350, 2,714              count differs from the row at scan
``bank.m``, SQUASH_AT_OPEN         2,470, 5,326              decrement for a stripe in the window
=================================  ========================  ==================================================

The run ended with ``models: 2 passed, 5 variants failed as expected``. The counts of the
weakened variants are those explored up to the first counterexample.

Not covered by either model: the cycle timing of the fold engine and its park buffer, the
gather extractor's numbering, the ring bridge and the BIST sequencer. These are left to the
testbench. The state spaces are small instances (two stripes, two units a stripe), so the
models show the protocol's invariants on those instances and not on the full sizes.

Recheck bit flop
----------------

For the 1 GHz grade each bank registers its recheck bit, and ``bank.m`` (commit 4b9c1cf)
gained the flop and two switches. ``MERGE_AT_READ`` keeps the merge and the kill in the
cycle after the read, ahead of the flop. ``FOLD_WAITS_FOR_BIT`` keeps a stripe in fold
until its last recheck bit has left the flop. The flop's value is checked when it is
loaded, and only its row is kept after that, since nothing can change it.

The flop grows the bank model's state space by half, and on the first try ``bank.m`` ran
past the 300 s limit in its liveness pass. The guard of the cycle rule, which is tried for
all 2,000 parameter sets in every state, now tests its cheap terms first. That leaves the
model's behaviour as it was and brings the run back under the limit.

``make model`` (two threads) from an empty ``build/model`` on commit 4b9c1cf:

=================================  ==========================  ==================================================
Model or variant                   States, rules fired         Result
=================================  ==========================  ==================================================
``fold.m``                         202,192, 838,676 in 3 s     no error
``bank.m``                         335,848, 2,094,200 in       no error
                                   196 s
``bank.m``, FORWARD_QUEUED         570, 1,033                  scan capture differs from arrival order
``bank.m``, HOLD_ON_FULL_REPORTS   1,434, 2,638                count differs from the row at scan
``bank.m``, SQUASH_AT_OPEN         3,370, 8,610                decrement for a stripe in the window
``bank.m``, MERGE_AT_READ          9,685, 29,965               recheck result differs from arrival order
``bank.m``, FOLD_WAITS_FOR_BIT     4,214, 11,423               recheck bit taken after its stripe left fold
=================================  ==========================  ==================================================

The ``fold.m`` variants fail with the messages of the first run. The counts of a variant
change from run to run, because the two threads reach a counterexample in different orders.
The run ended with ``models: 2 passed, 7 variants failed as expected``, in 3 minutes 47
seconds. The counterexample of ``MERGE_AT_READ`` is a recheck of row 0, bit 1, read while
the unit is valid, with an invalidation of that unit accepted in the merge cycle. A merge
after the flop clears the bit and the record becomes a drop, although the invalidation came
after the recheck.

The model has one bank, so the OR over the bank row is outside it. That at most one bank flop
is 1 in a cycle rests on the RTL and the testbench.

Kill compare at issue
---------------------

The RTL registers a recheck's kill compare in its read cycle *x*, so an invalidation queued
in *x* is not in it, while ``bank.m`` of commit 4b9c1cf merged in *x* + 1 with the queue as it
stood then. A reading of the stage against the RTL found this (``runs/recheck_stage.rst``,
section Reading of the stage). ``bank.m`` now takes the kill compare and the unit's arrival
order when the recheck takes the port, merges the pending word in *x* + 1, and asserts that no
invalidation of the row is in flight at the merge. The new switch ``KILL_QUEUED`` leaves the
kill out, and its variant must fail.

``make -C model THREADS=4`` from an empty build folder, on the working tree of this change,
4 minutes 17 seconds, beside other runs on the machine:

=================================  ==========================  ==========================================================
Model or variant                   States, rules fired         Result
=================================  ==========================  ==========================================================
``fold.m``                         202,192, 838,676 in 3 s     no error
``bank.m``                         364,522, 2,236,452 in       no error
                                   217 s
``bank.m``, FORWARD_QUEUED         884, 1,477                  scan capture differs from arrival order
``bank.m``, HOLD_ON_FULL_REPORTS   979, 1,622                  count differs from the row at scan
``bank.m``, SQUASH_AT_OPEN         897, 1,712                  decrement for a stripe in the window
``bank.m``, MERGE_AT_READ          6,455, 19,262               recheck result differs from arrival order
``bank.m``, FOLD_WAITS_FOR_BIT     3,095, 7,496                recheck bit taken after its stripe left fold
``bank.m``, KILL_QUEUED            1,395, 2,685                recheck result differs from arrival order at issue
=================================  ==========================  ==========================================================

The run ended with ``models: 2 passed, 8 variants failed as expected``. The ``fold.m`` variants
failed with the messages of the first run. ``bank.m`` grew by 28,674 states, the two fields of
the recheck's read register. A second run, ``make -C model THREADS=2`` on commit d39acd4 with the machine
otherwise idle, took 4 minutes 16 seconds, with ``bank.m`` at 364,522 states in 219 s, 81 s
under the 300 s limit, and again ended with ``models: 2 passed, 8 variants failed as
expected``.
``FOLD_WAITS_FOR_BIT`` fails on its own assertion alone: on the model of 4b9c1cf, with that
assertion taken out, the variant passed, so the model shows no further consequence of that
hazard.

Scan mask at the bank's read cycle
----------------------------------

The bank registers the scan's queue compares and its pending-word select in its own read
cycle *r* (``read_match`` and ``read_forward`` in ``scf_vbm_bank``), and clears the matched
bits in *r* + 1. An invalidation that enters the queue at the edge that ends *r* is not in
the mask and leaves its bit set. ``bank.m`` up to commit 2c1a1e5 merged the scan with the
queue as it stood in *r* + 1 and checked the capture against arrival order then, so it
cleared that bit, which the RTL does not. The model (commit 8e49941) now takes the mask,
the pending-word select and the row's arrival order at the read, as the RTL does, and
asserts that the capture equals that arrival order. The count check still compares the
count with everything the bank holds for the row at the merge. Two new switches must each
fail:

* ``SCAN_MASK_AT_READ`` off takes the mask in the cycle of the scan's issue. It fails only
  when a recheck holds the port after the issue and an invalidation of the scanned row
  reaches the queue in that cycle. The counterexample is that case: the scan of row 1 is
  issued, a recheck of row 0 takes the port in the next cycle while unit 3 (row 1, bit 1)
  is queued, and the read one cycle later captures bit 1 set.
* ``SCAN_MASK_REGISTERED`` off compares the queue in the merge cycle, as the earlier model
  did, and fails on an invalidation of the row queued at the end of the read cycle.

The new assertion that the pending word selected at the read is still there at the merge
was seen to fail once on a scratch copy of the model (not kept) in which the scan's read
cycle also writes the pending word back: 1,403 states, ``pending word left before the scan
merge``.

``make -C model THREADS=2`` from an empty ``build/model`` on commit 8e49941, 4 minutes
41 seconds, with other jobs on the machine:

=================================  ==========================  ==========================================================
Model or variant                   States, rules fired         Result
=================================  ==========================  ==========================================================
``fold.m``                         202,192, 838,676 in 3 s     no error
``bank.m``                         368,396, 2,253,792 in       no error
                                   227 s
``bank.m``, FORWARD_QUEUED         1,025, 1,864                scan capture differs from arrival order at its read
``bank.m``, HOLD_ON_FULL_REPORTS   2,162, 4,736                count differs from the row at scan
``bank.m``, SQUASH_AT_OPEN         3,613, 8,987                decrement for a stripe in the window
``bank.m``, MERGE_AT_READ          4,363, 10,970               recheck result differs from arrival order
``bank.m``, FOLD_WAITS_FOR_BIT     4,921, 13,317               recheck bit taken after its stripe left fold
``bank.m``, KILL_QUEUED            2,699, 6,620                recheck result differs from arrival order at issue
``bank.m``, SCAN_MASK_AT_READ      31,111, 104,311 in 3 s      scan capture differs from arrival order at its read
``bank.m``, SCAN_MASK_REGISTERED   461, 789                    scan capture differs from arrival order at its read
=================================  ==========================  ==========================================================

The run ended with ``models: 2 passed, 10 variants failed as expected``, and the ``fold.m``
variants failed with the messages of the first run. ``bank.m`` grew by 3,874 states, the
scan read register's fields, and stayed 73 s under the 300 s limit. The run time moves
with the load of the machine: ``bank.m`` of commit 75b6cce, built and run alone at two
threads in the same session with the same flags, explored its 364,522 states in 231 s,
against 219 s when it was recorded. The model has one bank, so the read cycles of the
other banks and ``scan_done`` are outside it.

Wide derivative's bank
----------------------

The wide derivative's bank has a 256-bit row and keeps every resource of the narrow bank:
two window slots, a queue of four invalidations, one pending word, the recheck bit flop and
two report entries (*SCF specification*, section Wide derivative). Its inputs in a cycle are
still at most one set, one invalidation and one recheck, because a bank takes the sets of
one channel and the block takes one invalidation and forms one record a cycle. ``bank.m``
already offers any of these in every cycle, so the doubled port load and a recheck in every
cycle of one channel's burst lie inside what it explores at any width. Of its constants,
only the row follows the width.

============  =====================================  ===========  ===========  ============
Constant      Stands for                             Narrow bank  Wide bank    Model
============  =====================================  ===========  ===========  ============
``BITS``      bits of the bank's row                 128          256          2, wide 3
``ROWS``      stripes                                256          256          2
``SLOTS``     window stripes in flop row words       2            2            2
``QUEUE``     invalidation queue                     4            4            2
``REPORTS``   count report entries                   2            2            1
============  =====================================  ===========  ===========  ============

A wider row lets more units of one row be in the pipeline at once, and it lengthens the
longest burst of rechecks, which in the model is bounded by the survivors of the rows in
fold. With three bits, three distinct units of one row can hold the pending word, a queue
entry and the recheck read together, which two bits cannot show, and rechecks can hold the
port for six cycles against a queue of two.

The proportional row is four bits, twice the narrow model's two, and it is out of reach.
In the old model the bits were a range, so states that differ only by the order of the bits
were all kept, and each offer was one number per unit, which a scalarset cannot be. The
model now declares the bits a scalarset, and the model checker keeps one state of each set
of states that differ only by the order of the bits. The cycle is a procedure called by one rule for each combination of offers, so an
absent offer is not tried once per unit, and the cheap terms of the guard are written out
in each rule, because a shared function of the four control flags doubled the run time
(464 s against 241 s at two bits with the reduction off). With the reduction switched off the new model explores
368,396 states and fires 2,253,792 rules, exactly the figures of the old one, so its
behaviour is unchanged. With the reduction the two-bit model has 185,010 states.

At three bits the model still has about 4.75 million states after the reduction. The first
run of ``make -C model wide`` kept the drain property, which rumur proves in a second pass
over every state on one thread. The exploration ended after about 2,180 s without an error,
and the pass then proved about 360 states a second, with 4,550,696 of 4,737,858 left after about
17 minutes. It was stopped 54 minutes after its start, since the pass alone would have
taken hours. The old model at three bits, without the reduction, had explored 2.42 million
states after 627 s with 586,000 waiting, and that run was stopped too. Four bits were not run. The wide
configuration therefore checks every assertion and the invariant at three bits
(``CHECK_DRAIN`` false), and the drain property stays with the two-bit run.

``make -C model THREADS=2`` and then ``make -C model wide THREADS=2`` were run one after the
other into an empty build folder, with the model files of this record's commit and other
jobs on the machine. The first took 2 minutes 51 seconds and ended with ``models: 2 passed, 10 variants failed as expected``. The second took
38 minutes 11 seconds and ended with ``wide bank model: passed, 8 variants failed as
expected``.

=====================================  ===========================  ==========================================================
Model or variant                       States, rules fired          Result
=====================================  ===========================  ==========================================================
``fold.m``                             202,192, 838,676 in 3 s      no error
``bank.m``, two bits                   185,010, 1,133,104 in        no error, drain property proved
                                       108 s
``bank.m``, three bits                 4,759,371, 44,773,072 in     no error, drain property left out
                                       2,208 s
three bits, FORWARD_QUEUED             1,719, 5,060                 count differs from the row at scan
three bits, HOLD_ON_FULL_REPORTS       3,107, 9,964                 count differs from the row at scan
three bits, SQUASH_AT_OPEN             54,446, 215,239 in 9 s       decrement for a stripe in the window
three bits, MERGE_AT_READ              42,780, 157,473 in 6 s       recheck result differs from arrival order
three bits, FOLD_WAITS_FOR_BIT         28,952, 115,862 in 4 s       recheck bit taken after its stripe left fold
three bits, KILL_QUEUED                13,979, 60,019 in 2 s        recheck result differs from arrival order at issue
three bits, SCAN_MASK_AT_READ          68,662, 281,835 in 11 s      scan capture differs from arrival order at its read
three bits, SCAN_MASK_REGISTERED       1,526, 4,600                 scan capture differs from arrival order at its read
=====================================  ===========================  ==========================================================

The two-bit variants failed with the messages of the last run, except ``FORWARD_QUEUED``,
whose first counterexample is now the count check at the scan (250 states). Each variant
reaches its counterexample at three bits as well, after more states. The wide run's state
is 182 bits, against 150 at two bits.

The model has one bank, so the OR across the four bank flops, the one ``inv_ready`` of the
four queues and the rule that one bank takes the sets of one channel (D1 of the review of
release 4.0) lie outside it. The set port takes one set a cycle in the model by
construction. These rest on the RTL and the locked bench's ``race`` and ``burst`` runs on
the derivative.
