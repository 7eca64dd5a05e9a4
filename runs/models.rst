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
