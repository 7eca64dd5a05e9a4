RTL changes for 1 GHz
=====================

After the trial (``runs/trial_1ghz.rst``) four RTL changes went in together, before any
closure work. None changes the block's behaviour at its ports, and the locked bench passes on
each and on all four together (16 of 16 runs, coverage 99.8% of lines and 99.4% of branches,
30 of 30 and 20 of 20 mutants, map latency 5 cycles). The placed figures are from ``make
place`` at 1.0 ns with ideal clocks, before and after each change on its own; the routed
figures are the class table of the trial (trial-1g, commit de06a33) against that of the
release layout (route-10), both timed with sign-off's extraction.

Extractor block count
---------------------

Rank stage 1 counted each 32-bit block with a running sum, which synthesis built as a ripple
of full adders in front of ``u_gather.count_block``. Each block total and each chunk offset is
now its own tree of 3:2 counters, built bit by bit with the earliest signals first, that ends
in one two-row add, in the same stage (commit 7d38dc8). No stage was added, so the scan bound
is unchanged (178 cycles against 288).

Map and program queue counts
----------------------------

``map_ready`` reached ``u_mapq.stored`` through a seven-carry ripple. The next count for a
loading and for a holding port register is now formed ahead from registered terms and
``map_ready`` only selects, and the read and write pointers increment only under their enables
(commit d35ce54). ``map_ready`` stays the one unregistered input. The program queues had the
same structure behind their credit logic and got the same change.

Register decode
---------------

The registers decoded the bridge's core copy of the address in the access cycle. They now load
a one-hot select from the held ring-side request address at the edge that raises ``acc_valid``,
which is stable a cycle ahead because the request needs two core edges through its
synchronizer, so the strobe and every port cycle stay where they were (commit d825554). A
``CLEAR`` now selects after each counter's increment instead of zeroing its operand, which takes
the clear decode and its 192 loads off the carry chains (commit b0ebd42). The hazards and the
bench runs that cover them are in *SCF specification*, section Ring node, registers and BIST.

Recheck bit
-----------

Each bank registers its recheck bit after the forwarding merge, the kill and the bit select, in
the cycle after the read, and the OR of the eight bank flops goes into the fold engine's record
in the next cycle (commit 0fcc15e). The plan put a second flop after the OR, with a map latency
of 6 of 7 cycles. That version failed the locked bench, whose burst run expects exactly 5, 6, 7
and 8 cycles (review case D3), so the OR shares the record cycle and the latency stays 5. The
bank pipeline model was rerun with the new flop and two new variants that must fail
(``runs/models.rst``, ``runs/recheck_stage.rst``).

Paths before and after
----------------------

=================================  ==================  ==================  ============  ============
Path class                         placed before       placed after        trial-1g      route-10
=================================  ==================  ==================  ============  ============
block count (``count_block``)      -16.7               +66.9               +84.9         +66.4
map queue count (``stored``)       +34.3               +174.0              -24.6         +153.3
program queue count                +44.4               +205.3
register decode                    +91.1               +359.9              +73.1         +217.9
recheck (macro to bank flop)       +123.8              +147.5              +90.7         +136.8
record (bank flops onward)         +522.5              +349.7                            +293.3
whole block, func                  -16.7               +42.6 (gather and   -24.6         +58.9
                                                       queues alone)
=================================  ==================  ==================  ============  ============

Slacks in ps at SS, functional mode. The route-10 column is the class table of ``make
critical-paths`` on the clean checkout of signoff-31 (``scripts/critical_paths.tcl`` against
that run's SPEF, ``runs/critical_paths.rst``); the block's worst there is a bank read (+58.9,
an estimate). Every path from a macro is an estimate. The placed figures of the register
decode are of the address flops into the event counters; before the change the routed
trial's worst was ``access_addr[7]`` to ``MAP_UPDATES[31]``, after it the select flops. Each
placed column comes from the change alone on de06a33, so the rows do not add up to one netlist.
Separate syntheses of the same RTL moved these placed figures by up to 40 ps.

Weak points
-----------

* The counters' own increment is now the register block's worst path (+35.3 ps routed in the
  decode change's own trial run), and synthesis sizes that ripple to its estimate.
* The extractor's trees are written out as networks of counters, so a synthesis setting that
  rebuilds adders would undo them.
* The bench never lands a ``CLEAR`` on a counter event (``doc/design_review.rst``, Open points).
