Second full sign-off
====================

The second whole run (build/signoff/full, 24 minutes with eight jobs) took the layout with the
fixes of the first run: macros hung on ungated clock branches, hold repaired in shift mode
and port buffers kept. Twenty-six checks passed, among them slack in all three modes at the
three corners, gatesim on the synthesized and the final netlist, equivalence, the RTL
comparison, electrical, routing, lvs, clocks and power. Three failed::

    FAIL  ir    drop/VDD: 5.6074 % (at most 2.5), 39.3 mV at u_fold.g_chan[3].u_chan.u_sram.u_macro
                drop/VSS: 5.0189 % (at most 2.5), 35.1 mV at u_fold.g_chan[3].u_chan.u_sram.u_macro
    FAIL  drc   rule/M6.W.2: 137 of 'Max. vertical width of M6 : 640nm' at (158.56, 103.08) ...
    ERROR record  runs/signoff.csv has no row for scf

=======================  =============  ==========================
Figure                   value          limit
=======================  =============  ==========================
setup slack              +55.7 ps       0
hold slack               +11.6 ps       0
clock skew               25.0 ps
port skew                10.3 ps        5% or 30 ps
clock slew (typical)     31.8 ps        60 ps
power                    100.0 mW
of it in the macros      86.5 mW
IR drop                  5.61 %         2.5 %
router violations        0              0
DRC markers (M6.W.2)     137            0
=======================  =============  ==========================

The IR drop is set by the macros, which draw 86.5 of the 100 mW (their Liberty power and the
specification's 2.0 and 1.0 mW each). The in-flight memories and program queues on the east
edge are fed only by the M5 straps that cross them, from M9 pins that lie a strap pitch apart.

The M6.W.2 markers sit where the M5 straps cross the M8 straps: the via stack from M5 to M8
makes an M6 pad as tall as the 1.6 um M8 strap, and the deck allows 0.64 um. A trial of the
grid with that connection limited to four rows of cuts left none of the 1,890 pads over the
limit and the grid whole. Neither fix was made here, because both change the power grid
script. The rows in signoff/pending carry these figures.
