Bank macro clock schedule
=========================

Every macro clock pin is driven by its own clock gate, which the tree stage takes off the clock
net before the tree is built and hangs back on the net of the leaf buffer nearest the pin. The
gate and the 25 fF pin behind it put the macros 10 to 46 ps after the flops around them
(trial-1g). For the banks that is the wrong way round at 1 GHz: their reads carry the slow
corner's estimate of the macro delay (late derate 1.53), while their input pins have room. So
release 2.0 clocks the eight banks with the flops:

* in the tree stage each bank's gate hangs one level above the leaf buffer nearest its pin;
* at global route, with the routed estimate, a bank gate still late moves further up the tree
  to the net that brings its pin nearest the flops' mean, by the repeater delays passed on the
  way, at most three levels (``schedule_bank_clocks`` in ``flow/corners.tcl``).

The other ten macros stay on their leaf nets. Their hold into the macro pins is set by the
program queue macros, which this schedule does not move.

All three runs below are of the same RTL (commit de06a33) at 1.0 ns, timed with sign-off's
extraction. ``bankclk-1`` has the first step only, ``bankclk-2`` both. Offsets are of each pin's
clock arrival from the mean of the 11,055 flops at SS (``scripts/clock_tree.tcl``), slacks are
the worst of each class in ps (``scripts/critical_paths.tcl``), and every figure with a macro arc
is an estimate.

=================================  ==============  ==============  ==============
Figure                             trial-1g        bankclk-1       bankclk-2
=================================  ==============  ==============  ==============
bank clock pins from the flops     +19.8 to +45.7  -7.4 to +26.8   -5.0 to +4.1
other macro clock pins             +9.6 to +29.7   +8.2 to +27.2   +10.2 to +34.6
bank read, setup                   +74.5           +67.2           +90.0
bank read, hold                    162.5           149.4           139.5
recheck, setup                     +90.7           +95.1           +97.7
bank inputs, setup                 +126.5          +131.9          +112.8
bank inputs, hold                  26.0            24.3            21.2
all macro inputs, setup            +48.9           +62.2           +98.3
block, setup / hold (sign-off)     -24.6 / +11.5   -30.2 / +10.9   -7.8 / +11.7
=================================  ==============  ==============  ==============

The offsets of ``bankclk-1`` are read with the flow's own extraction, the others with
sign-off's. The trade is as planned: with the banks on time the bank reads gained 15.5 ps and
the bank input pins gave up 13.7 ps of setup and 4.8 ps of hold, where they had most to spare.
The first step alone did not get there. One level up is a different time in different parts of
the tree, and the estimate at the tree stage missed what the wire from a gate to its pin costs
once routed, so banks 0 and 1 stayed 26 ps late. At global route the estimate is close to the
routed one (within 7 ps on ``bankclk-1``), which is why the second step measures there.

The block's worst path in all three runs is ``map_ready`` into the map queue count, which the
RTL change of release 2.0 removes; the macro inputs' worst also starts at ``map_ready``.
