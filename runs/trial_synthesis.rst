Trial synthesis and the gather width
====================================

The gather width W is the specification's sizing parameter (4 to 16 accepted). The
whole block was synthesized once at each of W = 4, 8 and 16 with the project's synthesis
script at the slow corner (registers kept, scan twins excluded, clock gates kept), from
commit 997643f with the allocator, age list and extractor as they stood in the work tree,
and counted cells.

====  ======  =========  ============  ===================================
W     cells   registers  area (um2)    worst slack before repair (ps)
====  ======  =========  ============  ===================================
4     57,986  10,899     21,677.5      -560
8     61,579  10,999     21,971.3      -588
16    65,036  11,338     22,353.8      -515
====  ======  =========  ============  ===================================

The count falls with W, and even W = 4 is 16% above the planned 50,000, so W = 4 is
the width nearest the plan. The scan bound then becomes 1,024/4 + 32 = 288 cycles a
stripe, which is still well inside the one fold a cycle that the fold engine takes.

Most of the excess over the plan's 45,000-cell budget sits in the bitmap (about 31,800
cells with its collars at unit level, against 17,000 planned): the four-entry merge of
queued invalidations into recheck and scan read data, which a second review of the plan
asked for, costs 4,000 to 5,000 cells there. The fold engine and program queues are about
12,200 against 9,000 planned.

Slack is by ideal clocks with fan-out wire estimates, before any repair, and is not a
timing result.
