Back-end checks on bad inputs
=============================

Each of the project's own back-end checks (``make backend-checks``) was run once on an input
that must fail, and once on the final layout.

==================  =========================================  ==================================
Check               bad input                                  result on it
==================  =========================================  ==================================
clock tree          the placed DEF, before the tree            fail, 50 failures (skew, macros
                                                               110.8 ps from the flops)
scan shift          final netlist with one SI pin tied to 0    fail, chain 14: 341 of 690 bits
                                                               wrong
reset, four-state   final netlist with the resets never        fail, 12 of 12 control outputs
                    asserted (``+skip_reset``)                 unknown
bank pair channels  a DEF path that does not exist             fail, the DEF is missing
==================  =========================================  ==================================

On the final layout of 068f110 (run ``route-4``) all four pass: flop skew of clk 23.3 ps at
SS and 21.8 ps at FF over 10,766 flops, the 24 macro clock pins 3.2 to 54.9 ps after the
flops' mean at SS, ring_clk skew 8.9 ps; all 16 chains shift 690 bits without error; no
control output is unknown in the 550 cycles from reset on. The bank pair channels hold 22% to
31% of their area in cells, with the densest 4.32 um bin at 78.7% in the channel of banks 0
and 1, and no congestion entry of the global router. The broken netlists were made in the
build folder and are not kept.

Until 2ce712c the clock tree check counted the macros' clock pins among the flops (their
Liberty views do not mark them as macros), so its skew was that of flops and macros
together: 45.3 ps at SS on the layout of 7af07a6 and 65.7 ps on that of 068f110. The check
now leaves them out by name, and still fails on the placed DEF (50 failures).
