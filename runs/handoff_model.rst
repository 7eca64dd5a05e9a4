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

The core-port offset
--------------------

After that fix the model still reads every core-clock port group's hold 3.5 to 4.3 ps under
flat timing, against 0.25 to 0.31 ps for the ring ports. The offset was traced on the worst
``west`` and ``east`` hold arc of each corner, on release 2.0's views and tables (the clean
build of fb3b91d, final DEF 5c71a32d...), with the trace options of
``scripts/model_timing.tcl`` of commit 3b6c94d, before that script read the SRAM check
derates (run ``trace-1``; the traced arcs end at flops, not macros). Its model and flat tables
equal the release build's line for line.

The model's arcs are exact for the condition they were written in. Flat timing of the netlist
with no port drivers and each port driven by a ramp of the slew that the model top gives it
(``TIMING_SIDE=ideal``) reproduces the hold table value that the model top reads to within
0.11 ps at TT and FF. At SS the table reads 0.35 ps less than that session, an interpolation
between the table's clock slews of 40 and 80 ps. A scratch session of the layout tool with
the views session's settings, at the same slews, gave the fast table value exactly (86.183 ps).

The difference lies in the core clock's port net, from the ``clk`` pin on the north edge to
the root buffer ``clkbuf_0_clk`` near the middle of the die: 1,780 ohm in series, 10.85 fF of
wire and 13.56 fF with the buffer's pin (``scf_fast.spef``). The model shows that net to a top as the pin's lumped capacitance, and
its arcs start with a ramp at the pin. So the top's driver (the SDC's ``BUFx4``) is timed into
13.56 fF without the net's resistance, and the port net is timed without the driver's. Flat
timing solves driver and net together and puts the clock at the root buffer 2.0 to 2.7 ps
earlier, with a faster edge (46.4 against 57.1 ps at FF), which the root buffer turns into
another 1.0 to 2.1 ps. From there on both sides agree within 0.11 ps, and so do the data paths,
the hold times, the uncertainty and the clock reconvergence credit. The ``ring_clk`` port net
has 255 ohm and 1.41 fF of wire, hence its small offset.

Delays of the ``west`` arc in ps, flat against model, with slews in parentheses. The arc is
``inv_unit[12]`` falling to ``u_vbm.inv_held_unit[12]`` at SS and ``inv_unit[10]`` falling to
``u_vbm.inv_held_unit[10]`` at TT and FF. "Ideal" is the session described above.

===================================================  ===============  ===============  ===============
Delay                                                SS               TT               FF
===================================================  ===============  ===============  ===============
flat: early clock at the reference register          229.40           167.94           135.00
flat: driver and port net to the root buffer input   33.92 (71.7)     23.98 (53.9)     19.56 (46.4)
model: the top's driver into the pin's 13.56 fF      26.05 (56.0)     16.55 (35.8)     11.66 (25.5)
model (ideal): port net from that ramp               9.86 (85.8)      10.10 (66.3)     10.45 (57.1)
clock at the root buffer output, flat / model        75.53 / 79.65    52.17 / 56.39    40.60 / 44.13
late clock at the capture flop, flat / model         274.93 / 279.16  200.01 / 204.26  160.22 / 163.75
early data, port driver and port to D, flat          1.10 + 116.15    0.86 + 86.28     0.68 + 67.46
early data, model / ideal                            1.06 + 116.21    0.81 + 86.35     0.62 + 67.53
library hold time (both)                             3.29             2.23             1.52
hold uncertainty (both), reconvergence credit        8, 0             8, 0             8, 0
model table value read / ideal session               139.84 / 140.19  103.69 / 103.58  86.18 / 86.08
hold slack, flat                                     60.43            44.84            33.40
hold slack, model moved by the reference             56.58            40.50            29.78
difference                                           -3.86            -4.34            -3.62
===================================================  ===============  ===============  ===============

The ``east`` arcs are ``ch2_cpl[16]`` rising at SS, ``ch2_cpl_valid`` falling at TT and
``ch1_cpl[37]`` falling at FF. They share the clock up to the root buffer and read the same way.

==========================================  ===============  ===============  ===============
Delay                                       SS               TT               FF
==========================================  ===============  ===============  ===============
late clock at the capture flop, flat/model  267.76 / 271.99  194.95 / 199.20  158.35 / 161.88
early data from the port pin, flat/ideal    125.45 / 125.53  95.36 / 95.43    70.24 / 70.33
model table value read / ideal session      109.22 / 109.58  93.75 / 93.71    87.55 / 87.52
hold slack, flat / model moved              91.42 / 87.57    54.72 / 50.45    31.97 / 28.43
difference                                  -3.85            -4.27            -3.54
==========================================  ===============  ===============  ===============

The offset follows the top's clock driver. In a scratch copy of the FF sessions, with the
driving cell of ``clk`` replaced after the SDC, the ``west`` arc read -4.47 ps with ``BUFx2``
and -2.33 ps with ``BUFx12f``, against -3.62 ps with ``BUFx4``. With a ramp at the pin and no
driver it is the 0.10 ps of the table.

Nothing in how the views are written or compared accounts for it:

* The derates are applied once on each side. The table holds the late clock at 1.05 and the
  early data at 0.95, as the ideal session reads them, and the top derates only its own driver.
* The clock uncertainty of 8 ps is counted once on each side, and the table holds none.
* Neither side takes a reconvergence credit between the reference register and the capture
  flop (0.000 on every traced path), so the model loses none.
* The lookup slews are the ones the top gives, and the table is off them by 0.11 ps at most at
  TT and FF. At SS it reads about 0.35 ps in the model's favour.
* The data ports have input buffers on short nets (0.04 ps of wire), and their drivers read
  within 0.07 ps on both sides.
* The model's clock pin arcs count no driver, as intended: the views are written without
  ``set_driving_cell``.

The offset is therefore a property of the model form on this layout, and ``flow/views.tcl``
and the comparison stay as they are. The views and ``make handoff-checks`` were not run
again, since nothing that writes or compares them changed. The same late clock should also be why
the model reads the core input setup 1.5 to 3.5 ps better than flat timing and the output
setup up to 4.8 ps worse, though no setup path was traced. The input setup is then the one
side on which the model errs optimistic. A port net as
short as ``ring_clk``'s, with a buffer at the ``clk`` pin, would remove most of it. That needs
a new layout, which release 2.0.1 does not make.

The runs, from the worktree root with a build folder that holds copies of release 2.0's
``final.odb``, ``final.v`` and ``views/``::

    FLOW_DIR=build/flow CORE_PERIOD_PS=1000 CORE_SETUP_MARGIN_PS=30 TIMING_CORNER=fast \
      TIMING_SIDE=flat TIMING_TABLE=build/trace/repo/timing_fast_flat.txt \
      TIMING_TRACE='inv_unit[10] u_vbm.inv_held_unit[10]$_DFFE_PP_/D ch1_cpl[37] u_fold.g_chan[1].u_chan.read_tag[5]$_DFF_P_/D' \
      openroad -no_init -no_splash -exit scripts/model_timing.tcl
    ... TIMING_SIDE=model ...
    ... TIMING_SIDE=ideal TIMING_PORT_SLEWS='clk 25.517 inv_unit[10] 6.727 ch1_cpl[37] 6.756' ...

and the same at SS (``clk 56.040``) and TT (``clk 35.814``) with their arcs. An ideal table is
refused by ``scripts/compare_timing.py`` (``tables of model fast and ideal fast do not pair``),
and ``TIMING_SIDE=ideal`` without ``TIMING_PORT_SLEWS`` stops with an error. The driver
variants and the layout tool session were scratch copies and are not in the repository.

Open
----

* The model reads the core port groups 3.5 to 4.8 ps worse than flat timing in every corner,
  hold and the scan outputs' setup alike, which leaves 0.2 to 1.5 ps of the tolerance, and the
  core input setup 1.5 to 3.5 ps better. The cause is the ``clk`` port net (see above). It
  stays until a layout puts a buffer at the ``clk`` pin.
* The ``test`` setup group of the typical corner (-4.83 ps) is the nearest to the tolerance.
* A timing model written by the open timer's own ``write_timing_model`` from the same netlist
  and SPEF was tried and read further off (fast corner: 8.54 ps of ``west`` hold and 18.90 ps
  of ``west`` setup, seven groups failed), so the views stay with the layout tool.
