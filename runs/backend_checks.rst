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
==================  =========================================  ==================================

On the final layout all three pass: clk skew 45.3 ps at SS and 25.5 ps at FF over 10,784
clock pins, the 24 macro clock pins 5.9 to 34.3 ps after the flops' mean at SS, ring_clk skew
9.7 ps; all 16 chains shift 690 bits without error; no control output is unknown in the 550
cycles from reset on. The broken netlists were made in the build folder and are not kept.
