Timing model against flat timing at 1 GHz
=========================================

The hand-off check (``make handoff-timing``) times every port group through each corner's
timing model and flat on the final netlist with that corner's SPEF, both in the open timer, and
passes where the two worst slacks of a group lie within 5 ps of each other
(``scripts/compare_timing.py``). Both rows below are of the route-10 layout (final DEF sha256
5c71a32d...), the model of ``views-1`` written by ``flow/views.tcl`` of commit 617d4a3 on the
clean checkout of the sign-off runs signoff-31 and signoff-32, the model of ``views-2`` by the
views script of this change from the same ``final.odb``. The flat side is the same table in both.

Cause
-----

The fast ``west`` hold group failed by 6.06 ps in ``views-1``: the model read 27.34 ps, flat
timing 33.40 ps. Its worst path in the model runs from ``map_ready``. Flat timing of that path
(``report_checks -format full_clock_expanded``) and the layout tool's own timing of the same
netlist and SPEF agree on the clock paths to within 0.1 ps and part on one gate: the AO32x1
``_103516_`` (input B2, falling) reads 20.32 ps in the open timer and 17.70 ps in the layout
tool, whose delay calculation (``report_dcalc``) times that gate's inputs as switching
together, since they carry one signal, and takes 2.97 ps off the early delay. The views session
wrote the model with those shorter early delays, so its hold checks at the ports ask for more
than flat timing does. The layout tool's setting is named in ``tools/README.rst``.

The views session now times each input on its own (``time_inputs_one_by_one``, sourced from
``tools/timer.tcl``), as the flat side does. The layout stages keep the joint timing, which is
the stricter for hold.

Result
------

Worst slack of each group in ps, model against flat, and their difference. The ``bounded``
rows of the check (paths under ``set_max_delay -ignore_clock_latency``) are shown by the check
and not judged, and are left out here.

======= ===== ===== ======= ======= ===== ======= =====
corner  group check    flat views-1  diff views-2  diff
======= ===== ===== ======= ======= ===== ======= =====
slow    west  setup   62.68   65.83 +3.15   65.83 +3.15
slow    west  hold    60.43   56.34 -4.09   56.58 -3.85
slow    east  setup  122.32  125.41 +3.09  125.41 +3.09
slow    east  hold    91.42   87.57 -3.85   87.57 -3.85
slow    ring  setup 2621.52 2621.74 +0.22 2621.74 +0.22
slow    ring  hold    34.53   34.22 -0.31   34.22 -0.31
slow    test  setup  214.94  210.37 -4.57  210.37 -4.57
slow    test  hold    81.19   77.31 -3.88   77.31 -3.88
typical west  setup  213.24  215.83 +2.59  215.83 +2.59
typical west  hold    44.84   40.41 -4.43   40.50 -4.34
typical east  setup  218.67  222.18 +3.51  222.18 +3.51
typical east  hold    54.72   50.45 -4.27   50.46 -4.26
typical ring  setup 2697.92 2698.09 +0.17 2698.09 +0.17
typical ring  hold    18.35   18.08 -0.27   18.08 -0.27
typical test  setup  314.24  309.41 -4.83  309.41 -4.83
typical test  hold    53.15   48.91 -4.24   48.91 -4.24
fast    west  setup  275.45  276.96 +1.51  276.96 +1.51
fast    west  hold    33.40   27.34 -6.06   29.78 -3.62
fast    east  setup  268.79  271.69 +2.90  271.69 +2.90
fast    east  hold    31.97   28.43 -3.54   28.43 -3.54
fast    ring  setup 2738.20 2738.39 +0.19 2738.39 +0.19
fast    ring  hold    12.23   11.98 -0.25   11.98 -0.25
fast    test  setup  368.50  364.46 -4.04  364.46 -4.04
fast    test  hold    32.83   29.32 -3.51   29.32 -3.51
======= ===== ===== ======= ======= ===== ======= =====

``views-1`` fails one group (fast ``west`` hold), ``views-2`` none. The release build's own
hand-off check on a clean checkout of this change is recorded in ``runs/signoff_pass.rst``.

Open
----

* The model reads the core port groups 3.5 to 4.8 ps worse than flat timing in every corner,
  hold and the scan outputs' setup alike, which leaves 0.2 to 1.5 ps of the tolerance. The
  cause of that offset was not traced; the model errs on the strict side in each such group.
* The ``test`` setup group of the typical corner (-4.83 ps) is the nearest to the tolerance.
* A timing model written by the open timer's own ``write_timing_model`` from the same netlist
  and SPEF was tried and read further off (fast corner: 8.54 ps of ``west`` hold and 18.90 ps
  of ``west`` setup, seven groups failed), so the views stay with the layout tool.
