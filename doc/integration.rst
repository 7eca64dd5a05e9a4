=====================
SCF integration notes
=====================

SCF is delivered to the controller top as a hard block. It is one flat ASAP7
layout with 18 SRAM macros, its own clock trees, scan chains and BIST, a
register ring node, and power pins on M9. The top connects the host and FTL
logic on the west, four flash channels on the east, and the register ring
and test controller on the north, and routes its own flash-channel buses
over the block on reserved M7 tracks. The die is 264.01 x 176.85 um, with a
core of 261.85 x 174.69 um, long east-west. The outline and the layout
figures below are those of the first placement (run place-1, commit
5cc6c62). The clock trees, routing and the hand-off views are not made yet.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - Core, BIST and every east and west port. Pin at the middle of the
       north edge.
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - Register ring ports only. Asynchronous to ``clk``.

The two clocks are asynchronous, and the block carries its own crossing
between them, so the top needs no timed path between ``clk`` and
``ring_clk`` at the block's pins. Neither clock is divided or generated
inside the block. The block's constraints use a setup uncertainty of 3% of
each period (33.4 ps, 150 ps, and 300 ps in shift) and 8 ps for hold, with 5%
OCV on cells and nets and 10% on the SRAM macros. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF. The ring crossing inside the block is
bounded to one ``clk`` period (1,111 ps) in both directions in the functional
and BIST modes.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs, each
synchronized inside the block in its own clock domain, so the top may drive
them from any source. ``rst_n`` must be held for at least 48 ``clk`` cycles
and ``ring_rst_n`` for at least 10 ``ring_clk`` cycles, both with both
clocks running. After ``rst_n`` the block clears its age list in 128 cycles
before the host and invalidation ports open. Inside the block each reset pin
is timed with an input delay of 0 and a maximum delay of one ``clk`` period
to the flops it reaches, with no hold check.

The flash channels must be reset together with the core, since a core reset
forgets every outstanding descriptor and command and restarts the credits. The
ring reset is ring-wide, shared by every node. A node in ring reset forwards
nothing, and a ring reset alone leaves the core running. After BIST the core
and the channels must be reset before traffic resumes. In ``test_mode`` the
reset synchronizers are bypassed and the pins reset the flops directly, at the
next clock edge.

Port timing
===========

The budgets below are the external share of each port's path, counted from
the mean clock arrival at the block's port registers, with a minimum of 0.
The top must deliver inputs and take outputs within them.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 14 22

   * - Side
     - Ports
     - Input delay
     - Output delay
     - Left inside the block
   * - west
     - ``host_*``, ``inv_*``, ``map_*``
     - 445 ps
     - 445 ps
     - 633 ps
   * - east
     - ``chN_*``
     - 555 ps
     - 555 ps
     - 523 ps
   * - north
     - ``ring_in*``, ``ring_out*``, ``ring_node_id``
     - 2.0 ns
     - 2.0 ns
     - 2.85 ns

Every output comes straight from a flop and every input goes straight to a
flop, except ``map_ready``, which drives the enable of the map output
register and the map queue's read enable inside the 633 ps. The block is
timed for hold with zero external delay. ``ring_node_id`` is a static strap
and must not change while the ring is out of reset. ``scan_en`` and
``test_mode`` are held by case analysis in the functional and BIST modes.
``scan_in`` and ``scan_out`` have 40% of the ``clk`` period in every mode
(444 ps in the functional and BIST modes, 4.0 ns in shift), and in shift
every other port keeps its functional budget in ns. The block is timed with
a ``BUFx4_ASAP7_75t_R`` driving every input, the clocks included, and 5 fF on
every output.

Pins
====

=====  =====  ==============================================================
Side   Pins   Ports and placement
=====  =====  ==============================================================
west   152    host, invalidation and map record ports on M4, from 2 um above
              the bank row to the corner (88.7 um, 0.58 um a pin)
east   796    channel ports 0 to 3 on M4, channel 0 southmost, each channel's
              199 pins in its own quarter of the edge (41.7 um, 0.21 um a pin)
north  142    ``clk`` in the middle, ``rst_n``, ring clock, reset and flits,
              ``ring_node_id``, ``scan_en``, ``test_mode``, ``scan_in`` and
              ``scan_out``, on M5
=====  =====  ==============================================================

The exact place of every pin is in the LEF. The east edge is the densest, so
the channel buses should reach it from the east without turning along the
edge.

Routing over the block
======================

The block routes signals on M2 to M7, and uses M8 and M9 for power only. A
third of the M7 tracks are kept free for the top's flash-channel buses, 64
tracks of every 192, which is a 4.096 um band every 12.288 um across the
whole width. M7 runs north-south, so these buses cross the block from the
north to the south edge. On the 264.01 um die that is 22 bands holding 1,408
of 4,125 tracks (34.1%). The bands are blocked in the block's layout and left
open in its abstract, so the top's router sees them as free. No supply via of
the block sits in a band. The exact band positions are in the LEF.

Power
=====

The power pins are the block's M9 straps, ``VDD`` and ``VSS``, 1.6 um wide
and repeated every 24.576 um, which the top connects from its own grid or
bumps. Inside, M8 straps every 8 um feed M5 straps and the M1 and M2 rails of
the standard cells. Each macro has a denser M5 grid of its own, which picks up
its M4 supply pins.

The block's share of the static IR-drop budget is 2.5% per rail, 17.5 mV at
the nominal 0.7 V, counted from its M9 pins to every cell and macro. It is
checked with 2.0 mW on each 256x128 macro and 1.0 mW on each other macro (26
mW of macro load) plus the cells' power on the sustained workload. The top's
own drop up to the M9 pins adds to the block's, so the chip budget must
leave the block its 2.5% on each rail. Fed all along its M9 pins, the block
drops 1.16% on VDD and 1.08% on VSS (sign-off run signoff-4), worst at the map
queue in the north-west corner.

Test
====

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 681 or
682 flops each, which shift at 10 ns with ``scan_en`` and ``test_mode`` at 1.
A chain that holds ``ring_clk`` flops shifts through them first, then through
a lockup latch into its ``clk`` flops, so every ``scan_out`` is launched by a
``clk`` flop and both clocks may be pulsed together in shift. Memory BIST is
started and read over the register ring (``BIST_CONTROL``, ``BIST_STATUS``,
``BIST_FAIL`` in *SCF register map*) and runs at the functional ``clk``.

Simulation models
=================

The project carries its own behavioural models of the four macros under
``tb/models``, with the pin names of the kit's LEF. Simulate the RTL or the
netlist with these. The kit's own model of ``fakeram_256x128`` ORs write data
into the stored word, so a bitmap bit could never be cleared, the kit has no
usable model of ``fakeram7_128x64``, and its register file models have other
ports.

Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the final layout, macros merged
   * - LEF
     - the abstract: outline, pins, obstructions on M1 to M7 outside the
       reserved M7 bands, and the M9 power pins
   * - Liberty
     - a timing model of the block for each corner
   * - Netlist
     - the final Verilog netlist, with scan and BIST inserted
   * - SPEF
     - parasitics of the final layout, for flat timing at the top
   * - SDC
     - constraints for the ``func``, ``bist`` and ``shift`` modes

The timing models are written one corner at a time, so the fast model keeps
its own clock-to-output, and from constraints without a driving cell on the
ports, so the arcs carry no driver delay. The top must model its own drivers
and loads at the block's pins. Flat timing of the top with the block's
netlist and SPEF also covers the paths that the timing model leaves out.
