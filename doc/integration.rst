=====================
SCF integration notes
=====================

SCF is delivered to the controller top as a hard block. It is one flat ASAP7
layout with 18 SRAM macros, its own clock trees, 16 scan chains, memory BIST
and a register ring node, with its power pins on M9. The top connects the host
and FTL logic on the west edge, the four flash channels on the east edge and
the register ring and test controller on the north edge. It routes its own
flash-channel buses north to south over the block on reserved M7 tracks.

Release 4.1 delivers three layouts of the block, and all three are new. The layout of the
requirements' outline is the hand-off of record and is signed off at both grades of the core
clock. The compact derivative is a smaller outline for a smaller slot in the top, placed
from the same synthesized netlist and signed off at 1 GHz with its own abstract and timing
models (section Compact derivative). The wide derivative, ``scf_wide``, holds its validity
bitmap in four 256x256 banks on the requirements' outline, so a top can take either block
in the same place (section Wide derivative).

Each 4.1 layout keeps the outline, pins, pin order, M7 bands and supply straps of release
4.0's layout of the same outline: the stages that place them are those of release 4.0, and
the abstracts of the requirements' outline and of the wide derivative compare equal to the
committed table of release 1.2.1's abstract (build-41). The block keeps its memories, modes,
clocks and port budgets, so the top swaps the block in place. Every view is new: the
netlist, GDS, SPEF, timing models and abstract, and the top times the block again with them.
What each release changed for the top is given in *SCF release notes*.

.. list-table:: Layouts of release 4.1
   :header-rows: 1
   :widths: 16 16 40 28

   * - Configuration
     - Grade
     - Outline
     - Sign-off
   * - ``scf_1ghz`` and ``scf``
     - 1 GHz and 900 MHz, one layout
     - the requirements' outline: 1.5:1, 264.006 x 176.85 um (46,689 um2), with the pins,
       M7 bands and supply straps of release 2.0's abstract
     - ``signoff/scf_1ghz.toml``: signoff-64, signoff-69 (release); ``signoff/scf.toml``:
       signoff-65, signoff-70 (release)
   * - ``scf_compact``
     - 1 GHz
     - 1.5:1, long east-west, a die area of at most 37,350 um2
     - ``signoff/scf_compact.toml``: signoff-67, signoff-68 (release)
   * - ``scf_wide``
     - 1 GHz
     - the requirements' outline, pins, bands and straps, with four 256x256 bitmap banks
       (14 macros)
     - ``signoff/scf_wide.toml``: signoff-66, signoff-71 (release)

The three layouts are those of build-41, built from commit 776bb42, and the runs behind
their figures are in ``runs/release_4.1.rst``. The README's targets table gives each
configuration's sign-off figures: slack in every mode, hold, IR drop, power, cell counts,
starting and placed utilization, scan chains, SLVT share, clock skew, spare reach and how
closely the timing models follow flat timing. The sections below do not repeat them. Up to
the two derivative sections, they give figures of build-41's layout of the requirements'
outline, each with the run that made it, at both grades where they differ. Where a figure
rests on the SRAM views, which are characterized at the typical corner only, it is marked as
an estimate.

.. list-table:: Block figures of the requirements' outline (release 4.1)
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Value
     - Run
   * - Die (the LEF outline)
     - 264.006 x 176.85 um
     - build-41, ``final.def``
   * - Core, inside a 1.08 um margin
     - 261.846 x 174.69 um
     - build-41, floorplan
   * - Utilization of the core after routing, as sign-off measures it
     - 53.8%
     - signoff-64
   * - Signal pins, supply pins
     - 1,090 and 2
     - build-41, ``final.def``
   * - Signal routing layers
     - M2 to M7, no signal wire on M1, M8 or M9
     - signoff-64

The placed cell count and the starting utilization are in the README's targets table.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout into
``build/flow/views``. Each corner's timing model and SPEF are written in a
session of their own, so no view takes another corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - ``scf.gds``
     - The final layout with the standard cells merged. The 18 SRAM macros are
       empty cells named after their masters (``fakeram_256x128``,
       ``fakeram7_128x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``),
       because the kit has abstracts of them and no layout. The chip's GDS
       merge must fill them in or treat them as black boxes, as the block's
       own DRC and LVS did.
   * - ``scf.lef``
     - The abstract: outline, the 1,092 pins, obstructions over the whole of
       M1 to M7 but the reserved M7 bands and a 0.072 um clearance round each
       pin, obstructions over the M8 straps, and the M9 supply pins. It also
       carries the threshold-voltage implant shapes (``LVTN`` to ``SLVTP``)
       of the placed cells.
   * - ``scf_slow.lib``, ``scf_typical.lib``, ``scf_fast.lib``
     - A timing model of the block at SS, TT and FF, written in the ``func``
       mode without the SDC's port drivers, and with each input of a gate
       timed on its own as flat timing reads it. How closely the models
       follow flat timing is given under Timing model and flat timing.
   * - ``scf.v``
     - The final netlist, with scan chains, lockup latches, BIST, the clock
       trees with their gates and the spare cells.
   * - ``scf_slow.spef``, ``scf_typical.spef``, ``scf_fast.spef``
     - Parasitics of the final layout, for flat timing at the top. The kit
       has one set of extraction rules, so the three files carry the same
       extraction.
   * - ``scf_func.sdc``, ``scf_bist.sdc``, ``scf_shift.sdc``
     - The block's constraints of each mode, with the port delays written
       against the built clock tree, and the SRAM macros' check derates
       (``constraints/sram_checks.sdc``). A top that times the block flat
       should read the derates with the block's SDC, since the macros' setup
       and hold checks are typical-only like their delays.

Deliverables
------------

The table lists each deliverable with the make target that builds it.

=====================================  ====================  =====================================
Deliverable                            Make target           File
=====================================  ====================  =====================================
GDS                                    ``make handoff``      ``build/flow/views/scf.gds``
Scan- and BIST-inserted netlist        ``make handoff``      ``build/flow/views/scf.v``
Constraints, ``func``, ``bist``,       ``make handoff``      ``build/flow/views/scf_func.sdc``,
``shift``, 1 GHz                                             ``scf_bist.sdc``, ``scf_shift.sdc``
Constraints, ``func`` and ``bist``,    ``make handoff``      ``scf_func_900mhz.sdc``,
900 MHz                                                      ``scf_bist_900mhz.sdc``
Abstract for the controller top        ``make handoff``      ``build/flow/views/scf.lef``
Timing model, SS, TT and FF            ``make handoff``      ``build/flow/views/scf_slow.lib``,
                                                             ``scf_typical.lib``, ``scf_fast.lib``
Parasitics for flat timing at the top  ``make handoff``      ``build/flow/views/scf_slow.spef``
                                                             and the other two corners
Ring register map                      none, a document      ``doc/registers.rst``
Integration notes                      none, a document      ``doc/integration.rst``
Sign-off in every mode, 1 GHz          ``make signoff``      ``build/signoff/full/report.json``
Sign-off in every mode, 900 MHz        ``make signoff``      ``build/signoff/full_900mhz/``
Passing BIST simulation                ``make signoff``      the ``reset_core`` and ``bist`` runs
                                                             of ``build/signoff/full/bench`` and
                                                             ``gatesim``
Hand-off checks and the trial top      ``make signoff``      ``build/flow/handoff/``, ``top/``
=====================================  ====================  =====================================

Pins
====

The signal pins are on M4 along the west and east edges and on M5 along the
north edge. The south edge, along which the bitmap banks stand, carries
no pin. Positions in the table are the pin centres, in um from the
south-west corner of the die, so the west and east rows give y and the north
rows give x.

.. list-table:: Pins by interface (build-41, ``final.def``)
   :header-rows: 1
   :widths: 30 10 8 8 22 22

   * - Interface
     - Side
     - Layer
     - Pins
     - From
     - To
   * - host (``host_*``)
     - west
     - M4
     - 66
     - 87.180
     - 138.060
   * - invalidation (``inv_*``)
     - west
     - M4
     - 20
     - 113.868
     - 120.780
   * - map record (``map_*``)
     - west
     - M4
     - 66
     - 136.620
     - 148.332
   * - channel 0 (``ch0_*``)
     - east
     - M4
     - 199
     - 2.124
     - 43.692
   * - channel 1 (``ch1_*``)
     - east
     - M4
     - 199
     - 45.804
     - 87.372
   * - channel 2 (``ch2_*``)
     - east
     - M4
     - 199
     - 89.484
     - 131.052
   * - channel 3 (``ch3_*``)
     - east
     - M4
     - 199
     - 133.164
     - 174.732
   * - core clock ``clk``
     - north
     - M5
     - 1
     - 132.012
     - 132.012
   * - ring flits, ``ring_node_id``, ``ring_clk``, both resets,
       ``scan_en``, ``test_mode``
     - north
     - M5
     - 109
     - 160.716
     - 181.356
   * - ``scan_in`` bits 1 to 9 and 12 to 15
     - north
     - M5
     - 13
     - 0.780
     - 1.932
   * - ``scan_out``
     - north
     - M5
     - 16
     - 261.420
     - 262.860
   * - ``scan_in`` bits 0, 10 and 11
     - north
     - M5
     - 3
     - 262.956
     - 263.148

.. list-table:: Clock, reset and test pins on the north edge (build-41, ``final.def``)
   :header-rows: 1
   :widths: 24 16 60

   * - Pin
     - x (um)
     - First cell inside
   * - ``clk``
     - 132.012
     - clock entry buffer ``BUFx16f_ASAP7_75t_L`` (``clk_entry_buffer``), centred under
       the pin in the second row of the core from the north edge; it drives the tree's root
       buffer near the centre of the die
   * - ``scan_en``
     - 167.436
     - port buffer ``BUFx3_ASAP7_75t_SL``, then a buffer tree to every scan
       flop and clock gate
   * - ``ring_clk``
     - 171.852
     - clock entry buffer ``BUFx16f_ASAP7_75t_L`` (``ring_clk_entry_buffer``) in the top
       row of the core under the pin; it drives the tree's root buffer about 3 um west of it
   * - ``rst_n``
     - 178.188
     - port buffer ``BUFx3_ASAP7_75t_SL``, then the synchronizer and its
       test-mode bypass
   * - ``test_mode``
     - 179.340
     - port buffer ``BUFx3_ASAP7_75t_SL``
   * - ``ring_rst_n``
     - 179.628
     - port buffer ``BUFx3_ASAP7_75t_SL``, then the synchronizer and its
       test-mode bypass

Each side is given a region in ``flow/pins.tcl`` and the pin placer orders
the pins inside it. The west region runs from 2 um above the bank row to the
top of the core (87.10 to 175.77 um), and the pins take its lower 61.2 um,
so the host, invalidation and map pins interleave where their ranges
overlap. Each channel has its own quarter of the east edge, less 1 um at
each end, with channel 0 southmost. ``clk`` is fixed at the middle of the
north edge. The scan pins were placed before the chains were stitched, so
they sit in the two north corners rather than above their chains, and the
long scan wires are timed in every mode. The exact place of every bit is in
the LEF. On the requirements' outline the pin stage places every signal pin
at the layer, place and size of the committed table of release 1.2.1's
abstract (``runs/abstract_v1.2.1.tsv``), and ``make handoff-checks`` compares
the built LEF with that table, so no pin moves with a new netlist. The
compact derivative has pins of its own (section Compact derivative).

.. list-table:: Pin shapes and pitch (build-41, ``scf.lef``)
   :header-rows: 1
   :widths: 30 35 35

   * - Pins
     - Shape
     - Pitch
   * - west and east, M4
     - 0.084 um into the die, 0.024 um wide
     - 0.096 um at least (two M4 tracks), 0.40 um on average on the west
       edge and 0.21 um within each channel's range
   * - north, M5
     - 0.024 um wide, 0.084 um into the die
     - 0.096 um at least (two M5 tracks), 0.19 um on average in the ring
       group
   * - ``clk``, M5
     - 0.024 um wide, 0.5 um into the die
     - alone, 28.7 um from its nearest neighbour

The east edge is the densest, so the channel buses should reach it from the
east without turning along the edge. The LEF marks every signal pin, the
clocks included, ``USE SIGNAL``, and it carries no antenna figures, because
the kit has no antenna rules.

Grades and cycle contracts
==========================

The layout of the requirements' outline is signed off at two grades of the
core clock: the 1 GHz grade (``signoff/scf_1ghz.toml``) and the 900 MHz grade
of the 1.x releases (``signoff/scf.toml``), so a 900 MHz top can take the
block unchanged. The compact and wide derivatives are signed off at the 1 GHz grade only
(``signoff/scf_compact.toml``, ``signoff/scf_wide.toml``). Every port budget is an absolute
figure, the same in both grades, so at 1 GHz the top's budget is a larger share of the
cycle, and the time left inside the block is about 108 ps shorter than at 900 MHz (section
Port timing). Every cycle count of the interface is
the same in both grades, so each contract shrinks by 10% in time at 1 GHz.
The table gives them in nanoseconds. The rates are one host unit and one fold
a cycle and one invalidation every two cycles, so at 1 GHz they are 10%
higher in time.

.. list-table:: Cycle contracts of the interface by grade
   :header-rows: 1
   :widths: 46 14 20 20

   * - Contract
     - Cycles
     - 900 MHz (1.111 ns)
     - 1 GHz (1.0 ns)
   * - Map record at the map port after its read completion, at most
     - 7
     - 7.78 ns
     - 7.0 ns
   * - Invalidation visible to a later scan, at most
     - 5
     - 5.56 ns
     - 5.0 ns
   * - Scan of one stripe, at most 1,024/W + 32 (W = 4)
     - 288
     - 320.0 ns
     - 288 ns
   * - Program round trip for one unit a cycle, under about
     - 1,000
     - 1.11 us
     - 1.0 us
   * - Program credit back after its descriptor, within
     - 32
     - 35.6 ns
     - 32 ns
   * - Read round trip for one fold a cycle, under about
     - 240
     - 266.7 ns
     - 240 ns
   * - Command credit back after its command, within
     - 64
     - 71.1 ns
     - 64 ns
   * - Invalidation after its unit's program completion, at least
     - 16
     - 17.8 ns
     - 16 ns
   * - Guard interval at reset (``GUARD`` = 64), and the latest invalidation
       after the unit's map record left
     - 64
     - 71.1 ns
     - 64 ns
   * - ``rst_n`` held low, at least
     - 48
     - 53.3 ns
     - 48 ns
   * - Age list clear after ``rst_n``, before the host and invalidation ports
       open
     - 128
     - 142.2 ns
     - 128 ns
   * - ``ring_rst_n`` held low, at least (``ring_clk`` cycles)
     - 10
     - 50 ns
     - 50 ns
   * - March C- on all 18 macros (bench figure 2,564; limit 19,999)
     - 2,564
     - 2.85 us
     - 2.56 us

``GUARD`` counts core cycles, so a top that keeps the guard at a fixed time
must write 10% more at 1 GHz than at 900 MHz. The register ring is at 200 MHz
in both grades, and its latencies do not change.

Clocks
======

Both clocks enter on the north edge. Each pin drives one clock entry buffer
(``BUFx16f_ASAP7_75t_L``) under it and nothing else (section Clock entry). Neither clock is
divided or generated inside the block, and the two are asynchronous in functional use. The
block carries its own crossing between them, so the top needs no timed path between ``clk``
and ``ring_clk`` at the block's pins.

.. list-table:: What the top gives each clock
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - ``clk``
     - ``ring_clk``
   * - Period, ``func`` and ``bist``
     - 1.0 ns (1 GHz grade) or 1.111 ns (900 MHz grade)
     - 5.0 ns (200 MHz)
   * - Period, ``shift``
     - 10 ns, in phase with ``ring_clk``
     - 10 ns, in phase with ``clk``
   * - Waveform
     - 50% duty cycle
     - 50% duty cycle
   * - Setup uncertainty the block was closed with
     - 30 ps at 1 GHz, 33.4 ps at 900 MHz (300 ps in shift)
     - 150 ps (300 ps in shift)
   * - Hold uncertainty the block was closed with
     - 8 ps
     - 8 ps
   * - Driver the block was timed with
     - ``BUFx4_ASAP7_75t_R``
     - ``BUFx4_ASAP7_75t_R``
   * - Pin load, SS and FF (timing models of build-41)
     - 2.42 fF and 2.88 fF
     - 2.45 fF and 2.90 fF

Nearly all of each pin load is the entry buffer's input. The port net from the pin to the
buffer is 0.16 fF and 112.5 ohm on ``clk`` and 0.19 fF and 114.8 ohm on ``ring_clk`` in the
hand-off extraction of build-41. The clock jitter that the top delivers at the pins must fit
within these uncertainties. Anything beyond them comes out of the block's slack (under Port
timing). The narrowest pulse-width margin in the block is on ``clk`` at SS: 431.7 ps at 1 GHz
(signoff-64) and 487.2 ps at 900 MHz (signoff-65). A slower clock slew at the pin is still
covered by the timing model, whose tables reach 319.4 ps at both clock pins (build-41,
SS).

Clock trees
-----------

Each tree is balanced over its flops. Each of the 24 macro clock pins is
driven by a clock gate of its own in the SRAM wrapper, enabled by the
collar's enable of that port (``ce``, or ``ren`` and ``wen`` on the register
files), so a macro is clocked only in the cycles that read or write it, in
functional use and in BIST alike. In shift, ``scan_en`` on the gate's test
enable passes every edge. The tree stage hangs each of these gates on the
net of the leaf buffer nearest to its pin, beside the pin and sized to
``ICGx4_ASAP7_75t_L``, so the macro is clocked with the flops around it. Each
fold channel's 64-bit ``parked`` register also sits behind a gate of its
own. The ``clk`` tree also clocks the 136 spare flops. The table gives both the project's
own clock tree check (``scripts/clock_tree.tcl`` in ``make backend-checks``) on build-41 and
what sign-off measured on the same layout. The tree does not change with the grade, so
signoff-64 at 1 GHz and signoff-65 at 900 MHz measure the same arrivals.

.. list-table:: Clock trees
   :header-rows: 1
   :widths: 34 15 15 15 21

   * - Figure
     - SS
     - FF
     - Bar
     - Run
   * - ``clk`` flops, the 136 spare flops among them
     - 11,091
     - 11,091
     -
     - build-41, own check
   * - ``clk`` insertion delay to the flops, mean
     - 252.8 ps
     - 148.6 ps
     -
     - build-41, own check
   * - ``clk`` insertion delay, earliest to latest flop
     - 241.9 to 272.7 ps
     - 141.2 to 162.2 ps
     - skew 50 ps
     - build-41, own check
   * - ``ring_clk`` flops and lockup latches
     - 139
     - 139
     -
     - build-41, own check
   * - ``ring_clk`` insertion delay to the flops, mean
     - 142.6 ps
     - 85.2 ps
     -
     - build-41, own check
   * - ``ring_clk`` insertion delay, earliest to latest flop
     - 137.4 to 150.7 ps
     - 83.6 to 86.4 ps
     - skew 50 ps
     - build-41, own check
   * - ``clk`` mean arrival at the 889 port registers (818 in ``bist``)
     - 253.6 ps
     - 152.0 ps
     -
     - signoff-64
   * - ``ring_clk`` mean arrival at the 104 port registers
     - 141.9 ps
     - 85.1 ps
     -
     - signoff-64
   * - ``ring_clk`` spread of the port registers from that mean
     - 3.2 ps
     - 2.2 ps
     - 250 ps
     - signoff-64

The README's targets table gives the ``clk`` skew over the flops and the place of the 24
macro clock pins against the flops' mean at SS, and the spread of the ``clk`` port registers
from their mean arrival at SS. At FF the macro clock pins lie -9.2 to +16.3 ps from the
flops' mean (build-41, own check, against 60 ps), and the ``clk`` port registers lie within
10.0 ps of their mean (signoff-64), against sign-off's bar of 50 ps at 1 GHz and 55.6 ps at
900 MHz. Sign-off's own clock skew figure is 31.2 ps, and the worst slew at a clock pin is 32.5 ps at
TT against its bar of 60 ps (signoff-64).

The top balances its registers that talk to the block against the mean
arrival at the block's port registers, 253.6 ps after the ``clk`` pin at SS
and 152.0 ps at FF (signoff-64). The timing model carries the insertion delay
of both trees as clock tree paths, so a top that times with the model sees it
without further setting.

Because the macro clocks run only when a macro is accessed, the block's
supply current follows its traffic. The clock pin's load does not change
with it, since the gates sit behind the tree, but the macro clock pins, which
the SRAM views charge at TT 2.69 mW each at 1 GHz and 2.42 mW each at 900 MHz in every
cycle that clocks them (signoff-64 and signoff-65, ``scripts/power_breakdown.py``), can
switch on and off from one cycle to the next. Between an idle block and one that accesses
every macro in every cycle the difference on the 24 pins is up to 64.6 mW at 1 GHz and
58.1 mW at 900 MHz. The top's supply grid and decoupling must take that step, and a power
estimate of the block must use its activity (see Power). In shift every macro is clocked.

Clock entry
-----------

Each clock pin drives one ``BUFx16f_ASAP7_75t_L``, the clock entry buffer, which the tree
stage places under the pin at the north edge of the core and fixes there:
``clk_entry_buffer`` at (131.436, 175.23) um and ``ring_clk_entry_buffer`` at (170.910,
175.50) um in build-41. The net from each entry buffer to the root buffer of its tree is
routed on M5 to M7 with a wider rule: 17.5 fF and 382 ohm on ``clk``, whose root buffer
stands near the middle of the die, and 1.26 fF and 167 ohm on ``ring_clk`` (build-41's
hand-off extraction). The port net itself, from the pin to the entry buffer, is given under
Clocks, so the top's clock driver sees the entry buffer's input and a short wire, and the
timing models' pin capacitance is that load. How closely the models' core-port hold follows
flat timing is in the README's targets table. The compact and wide derivatives enter their
clocks the same way, and their own timing models give their pin loads and insertion delays.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each is
synchronized inside the block in its own clock domain, so the top may drive
them from any source. ``rst_n`` must be held for at least 48 ``clk`` cycles
and ``ring_rst_n`` for at least 10 ``ring_clk`` cycles, both with both
clocks running. After ``rst_n`` the block clears its age list in 128 cycles
before the host and invalidation ports open. Inside the block each reset pin
is timed with an input delay of 0 and a maximum delay of one ``clk`` period
of the mode to the logic it reaches, with no hold check: 1.0 ns at the 1 GHz grade and
1.111 ns at the 900 MHz grade in ``func`` and ``bist``, and 10 ns in ``shift`` at both.

The flash channels must be reset together with the core, since a core reset
forgets every outstanding descriptor and command and restarts the credits.
The ring reset is ring-wide, shared by every node. A node in ring reset
forwards nothing, and a ring reset alone leaves the core running. After BIST
the core and the channels must be reset before traffic resumes. In
``test_mode`` the reset synchronizers are bypassed and the pins reset the
flops directly, at the next clock edge.

Port timing
===========

The budgets below are the external share of each port's path, counted from
the mean clock arrival at the block's port registers, with a minimum of 0.
The top must deliver inputs and take outputs within them. They are the same at both grades
of the core clock. The share left inside the block is the clock period less the budget and
the setup uncertainty (30 ps at 1 GHz, 33.4 ps at 900 MHz, 150 ps on ``ring_clk``), so it
differs between the grades on the core clock's ports.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 17 17

   * - Side
     - Ports
     - Input delay
     - Output delay
     - Left inside, 1 GHz
     - Left inside, 900 MHz
   * - west
     - ``host_*``, ``inv_*``, ``map_*``
     - 445 ps
     - 445 ps
     - 525 ps
     - 633 ps
   * - east
     - ``chN_*``
     - 555 ps
     - 555 ps
     - 415 ps
     - 523 ps
   * - north
     - ``ring_in*``, ``ring_out*``, ``ring_node_id``
     - 2.0 ns
     - 2.0 ns
     - 2.85 ns
     - 2.85 ns

Every output comes from a flop through a port buffer and every input goes to
a flop through a port buffer, except ``map_ready``, which drives the enable of
the map output register, the map queue's read enable and the enable of the
clock gate of the queue's read port inside the west share (525 ps at 1 GHz, 633 ps at
900 MHz).
The block is timed for hold with zero external delay. ``ring_node_id`` is a
static strap and must not change while the ring is out of reset. ``scan_en``
and ``test_mode`` are held by case analysis in the functional and BIST
modes. ``scan_in`` and ``scan_out`` have 444 ps in every mode, shift
included, and in shift every other port keeps its functional budget in ns. The
block is timed with a ``BUFx4_ASAP7_75t_R`` driving every input, the clocks
included, and 5 fF on every output.

.. list-table:: Slack at the ports of the requirements' outline (release 4.1, ``func``)
   :header-rows: 1
   :widths: 14 13 13 10 50

   * - Port group
     - Setup at SS, 1 GHz
     - Setup at SS, 900 MHz
     - Hold at FF
     - Worst setup path; worst hold path
   * - west inputs
     - +107.0 ps
     - +214.6 ps
     - +22.5 ps
     - ``map_ready`` to the map queue macro's ``ren_in`` (an SRAM estimate);
       ``map_ready`` to ``u_mapq.map_data[63]``
   * - west outputs
     - +210.0 ps
     - +317.6 ps
     - +57.1 ps
     - ``u_alloc.host_ready`` to ``host_ready``; ``u_mapq.map_data[5]`` to
       ``map_data[5]``
   * - east inputs
     - +124.4 ps
     - +232.0 ps
     - +32.8 ps
     - ``ch0_cpl[63]`` to ``u_fold.g_chan[0].u_chan.cpl_prog``; ``ch1_cpl[17]`` to
       ``u_fold.g_chan[1].u_chan.read_lba[17]``
   * - east outputs
     - +199.1 ps
     - +306.7 ps
     - +43.2 ps
     - ``u_fold.g_chan[1].u_chan.cmd_fields[11]`` to ``ch1_cmd[11]``;
       ``g_progq[0].u_progq.prog_desc[5]`` to ``ch0_prog_desc[5]``
   * - ring inputs
     - +2,706.0 ps
     - +2,706.0 ps
     - +11.7 ps
     - ``ring_in[17]`` to ``u_ring.in_flit[17]``; ``ring_in[16]`` to
       ``u_ring.in_flit[16]``
   * - ring outputs
     - +2,501.8 ps
     - +2,501.8 ps
     - +47.2 ps
     - ``u_ring.out_flit[28]`` to ``ring_out[28]``; ``u_ring.out_valid`` to
       ``ring_out_valid``
   * - ``scan_in``
     - +233.7 ps
     - +344.7 ps
     - +20.5 ps
     - ``scan_in[9]`` to a scan input of ``u_ring``; ``scan_in[13]`` to a collar flop's
       scan input
   * - ``scan_out``
     - +227.2 ps
     - +334.8 ps
     - +45.7 ps
     - ``u_mapq.write_ptr[3]`` to ``scan_out[0]``; ``spare_g52_dff_1`` to
       ``scan_out[15]``

The figures are the worst of each port group in ``func``, which is the worst mode of every
group, with setup at SS and hold at FF (run paths-8 at 1 GHz and paths-9 at 900 MHz,
``runs/critical_paths.rst``). Those runs time build-41's netlist with the parasitics of
signoff-64 and signoff-65, and the worst setup slack of ``func`` and ``bist`` and the worst
hold slack of every mode equal the sign-off run's. Hold does not change with the grade, nor
does the ring groups' setup. In ``shift`` the worst output has +7,351.8 ps of setup at SS,
``ring_out[28]`` (signoff-64 and signoff-65).

The ring crossing inside the block is bounded to one ``clk`` period (1,000 ps at 1 GHz,
1,111 ps at 900 MHz) in both directions in the functional and BIST modes, and in shift the
two clocks are timed together. Sign-off (signoff-64 at 1 GHz, signoff-65 at 900 MHz) timed
setup and hold of every mode at SS (0.63 V, 100 C), TT and FF, with 5% of variation on
cells and nets and the SRAM corner derates of the constraints on the macros, and found no
negative slack.

The block's worst setup path in ``func`` at both grades is the input ``map_ready`` into the
map queue macro's read enable. The hold repair's buffers on it sit on the enable's own
branch, which the macro's hold check needs, and none sits on the stem behind the pin. The
block's worst hold path is at a port: the ring flits are timed for hold with zero external
delay, so a ``ring_in`` bit that changes earlier than the ``ring_clk`` edge reaches the
block's port registers takes that time out of the ring inputs' hold slack in the table. A
path through a macro is timed with the macro's typical-only view, so its slack is an
estimate.

Timing model and flat timing
============================

The three Liberty models are written from the final layout in the ``func``
mode, one corner a session, with each corner's own cell libraries and the
layout's extracted parasitics. Their arcs are setup and hold of every input
against its clock (``ring_clk`` for the ring ports, ``clk`` for the rest,
both for ``scan_in``), clock to output of every output, a setup arc for each
reset pin, the insertion delay of both trees, and the minimum period and
pulse width of both clocks. The arcs contain no driver delay, because the
models are written from the constraints without their driving cells. The
top must model its own drivers and loads at the block's pins.

The models leave out the following:

* the ``bist`` and ``shift`` modes, whose clocks and case settings differ,
* ``scan_en`` and ``test_mode``, which have no arc because the ``func``
  mode holds them by case analysis,
* the bounds on the paths between the two clocks, which lie wholly inside
  the block, since every ring port is registered on ``ring_clk``,
* any corner of the SRAMs but the typical one. The kit characterizes the
  macros at the typical corner only, and every model uses that view with its
  corner's SRAM derates of the constraints (``constraints/clocks.sdc``: late
  delays x1.53 in the slow model, early delays x0.70 in the fast one, 10% on
  the other side and in the typical model), so every arc through a macro is
  an estimate in every corner.

The models suit floorplanning and timing closure of the top. For its sign-off,
the top should time the block flat with ``scf.v`` and the SPEF of each corner,
and it must do so for the ``bist`` and ``shift`` modes and for hold at FF. The
block's own hold margin is small (the ring inputs' row of the table Slack at the ports),
and a flat run also shows the top's clock skew into the block's port registers directly.
``make handoff-checks`` compares each layout's models with flat timing of its netlist and
SPEF in every port group at every corner, once the clock arrival at the block's reference
register is added to the models' port delays, and allows 5.0 ps. The README's targets table
gives each layout's figure. The models of the requirements' outline and of the wide
derivative pass, and those of the compact derivative miss on one west input's hold (section
Compact derivative). How the check and the check of the abstract against the layout work
is given in the hand-off record (``runs/handoff_views.rst``).

Every macro clock and several register groups sit behind clock gates
(``ICGx*`` cells). The kit's views of these cells pass the clock from CLK to
GCLK only under a condition on the enable and the test enable, and a timer
that reads them as they are loses the gated clocks in ``shift``, every macro
clock among them. Sign-off reads the views without that condition, and a top
that times the block flat must do the same.

Routing over the block
======================

The block routes signals on M2 to M7 and clocks on M4 to M7, and uses M8
and M9 for power only. A third of the M7 tracks are kept free for the top's
flash-channel buses, 64 tracks of every 192. M7 runs north-south at a 64 nm
pitch, so the buses cross the block from the north to the south edge.

.. list-table:: Reserved M7 bands (build-41, ``scf.lef``)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bands
     - 22, each 4.096 um wide, over the whole die height
   * - Position
     - band *k* (0 to 21) from x = 12.288 *k* to 12.288 *k* + 4.096 um

The README's targets table gives the share of the die's M7 tracks that the bands hold.

The bands are blocked in the block's layout and left open in its abstract,
so the top's router sees them as free. The abstract has no M7 obstruction
inside a band, and no supply via of the block sits in one. Everywhere else the
abstract obstructs M1 to M7 whole, so the top reaches a pin only from outside
the edge. Each pin keeps 0.072 um clear of obstruction on its layer, the
spacing that M4 to M7 ask of a wire beside a wide shape, and no obstruction
lies on a pin. M8 is obstructed over the block's straps, and the M9 straps
are the supply pins themselves, with no obstruction on M9.

``make handoff-checks`` checks this with a trial top round build-41's abstract. It places the
block with 17.28 um of room on each side, 16.37 um of which the densest edge's wires need
to turn, gives each of the 1,090 signal pins a top port on the edge it faces, and runs one
bus net through each of the 22 bands from the north edge to the south edge. Global and
detailed routing on M2 to M7 connect all 1,090 pin nets and 22 bus nets, each bus crosses
the block's height on M7 inside its band, and no top wire lies over the block on M1 to M7
outside the bands and the pins. None of the 22 top M9 straps laid over the supply pins lies
over an obstruction, but no top supply grid, via or drop was tried. The router's violation
count is in the README's targets table, and the trial's design in the hand-off record
(``runs/handoff_views.rst``).

Power
=====

The block has one supply domain. Its power pins are the M9 straps of
``VDD`` and ``VSS``, which the top connects from its own grid or bumps.

.. list-table:: Power pins (build-41, ``scf.lef``)
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Pins
   * - ``VDD``
     - 11 straps on M9, 1.6 um wide, centred at x = 9.824 + 24.576 *k* um
       (*k* = 0 to 10), from y = 1.071 to 175.779 um
   * - ``VSS``
     - 11 straps on M9, 1.6 um wide, each 2.6 um west of a ``VDD`` strap
       (x = 7.224 + 24.576 *k* um), over the same height

.. list-table:: Power grid inside the block
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Shapes
   * - M9
     - the power pins above
   * - M8
     - straps of 1.6 um every 8 um, running east-west
   * - M5
     - pairs of 0.12 um straps, 0.072 um apart, two pairs in every 12.288 um
       period over the cells, and four pairs of 0.312 um straps over each
       macro, all outside the reserved M7 bands
   * - M1, M2
     - rails of the standard-cell rows

The block's share of the static IR-drop budget is the specification's 2.5%
per rail, 17.5 mV at the nominal 0.7 V, counted from its M9 pins to every
cell and macro. Sign-off checks it at the nominal supply with the typical
corner's power on the sustained workload, adds 2.0 mW on each 256x128 macro
and 1.0 mW on each other macro (26 mW in all), and holds each of the 11 M9
straps of a net at the supply over its whole length.

.. list-table:: Static IR drop of the requirements' outline, in mV of the 0.7 V supply
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``VDD``, 1 GHz
     - ``VSS``, 1 GHz
     - ``VDD``, 900 MHz
     - ``VSS``, 900 MHz
   * - Worst drop
     - 6.09 mV
     - 5.77 mV
     - 5.48 mV
     - 5.21 mV
   * - Limit for the block
     - 17.5 mV (2.5%)
     - 17.5 mV (2.5%)
     - 17.5 mV (2.5%)
     - 17.5 mV (2.5%)
   * - Left of the limit
     - 11.41 mV (1.63%)
     - 11.73 mV (1.68%)
     - 12.02 mV (1.72%)
     - 12.29 mV (1.76%)
   * - Run
     - signoff-64
     - signoff-64
     - signoff-65
     - signoff-65

The README's targets table gives the worst rail's drop in percent at each grade. The top's
own drop up to the M9 pins adds to the block's. A top that feeds the straps at points (bumps
or a coarser grid) adds its drop along the straps too. Where the chip holds the same 2.5%
from its bumps to every cell, the top's part must stay within what the block leaves at the
grade it runs, the row Left of the limit. The drop was not checked at SS or FF, and it rests
on the macros' estimated power, so it is an estimate too. At both grades the worst spot of
each rail is a port buffer at the east edge, about 6 um east of the easternmost ``VDD``
strap, among the port buffers of channels 1 and 2: on ``VDD`` ``input6018``, the buffer of
``ch2_cpl[12]``, at (262.656, 90.99) um, and on ``VSS`` ``input5979``, the buffer of
``ch1_cpl[15]``, at (262.656, 87.48) um.

.. list-table:: Power on the sustained workload (TT, ``func``, in mW)
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - 1 GHz (signoff-64)
     - 900 MHz (signoff-65)
   * - SRAM macros, their Liberty power
     - 19.08
     - 17.30
   * - SRAM macros, the specification's 2.0 and 1.0 mW per macro
     - 26.00
     - 26.00
   * - Sequential cells
     - 7.79
     - 7.02
   * - Clock network, with the clock gates
     - 3.79
     - 3.42
   * - Combinational cells
     - 5.10
     - 4.58
   * - Leakage, part of the above
     - 2.38
     - 2.38

The parts add up to the totals in the README's targets table. The workload is the first
sustained window of the testbench's workload run (one host unit a cycle, one invalidation
every two cycles, one fold a cycle), 3,000 ``clk`` cycles that the bench marks: 12.06 to
15.06 us of the run at 1 GHz and 13.38 to 16.71 us at 900 MHz. Its activity comes from a
simulation without cell delays, so glitch power is left out, and the macro power is an
estimate because the macros' views are typical only.

Most of the macros' Liberty power is at their clock pins: 16.44 mW at 1 GHz and 14.70 mW at
900 MHz. Each pin is clocked only in the cycles that access its port: about 24% of the
cycles on the banks, 25% to 90% on the fold channels' register files, 44% on the age list,
and none on the program queues and the map queue, which the window never accesses. A
workload that accesses the macros more often draws more, up to the figures under Clock trees
when every port is accessed in every cycle. The 85 clock gates of the block take 0.14 mW at
1 GHz and 0.13 mW at 900 MHz. The 136 spare flops and the three scan lockup latches take
0.17 mW and 0.15 mW, nearly all of it at their clock pins, since the spare flops are clocked
in every cycle. The spare gates, whose inputs are tied, add leakage only. These splits come
from ``scripts/power_breakdown.py`` on each sign-off run (``runs/power.rst``).

Test
====

The block has three modes, each with its own constraint file
(``constraints/func.sdc``, ``bist.sdc``, ``shift.sdc``). The scan chains and
the scan ports are inserted in the layout, so the RTL drives ``scan_out`` 0,
which an own four-state run of the RTL checks (``make rtl-ports-test``), and
sign-off compares the RTL with the netlists at ``scan_en`` = 0.

.. list-table:: Test mode settings
   :header-rows: 1
   :widths: 12 34 12 12 30

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Also held
   * - ``func``
     - ``clk`` 1.0 ns (1 GHz) or 1.111 ns (900 MHz), ``ring_clk`` 5.0 ns, asynchronous
     - 0
     - 0
     -
   * - ``bist``
     - as ``func``
     - 0
     - 0
     - the BIST enable register (``u_bist.bist_enable``) at 1
   * - ``shift``
     - both 10 ns, in phase, timed together
     - 1
     - 1
     -

No capture mode with ``test_mode`` at 1 is constrained, and the project
delivers no ATPG pattern set or fault coverage figure.

Scan chains
-----------

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. The flops are swapped
for scan flops (``SDFH`` cells, most of them ``SDFHx1_ASAP7_75t_R``) after
the floorplan and stitched by location after the first global placement,
so chain 0 holds the westernmost flops and chain 15 the easternmost. A chain that holds
``ring_clk`` flops shifts through them first, then through one lockup latch
(``DLLx1_ASAP7_75t_R``, clocked by ``ring_clk`` and open while it is low)
into its ``clk`` flops. Every ``scan_out`` is therefore launched by a ``clk``
flop, and both clocks can be pulsed together in shift. Every scan flop
passes its bit on through its inverting output, so a chain of odd length
returns its input inverted.

.. list-table:: Scan chains (build-41, ``scan_chains.txt`` and ``final.v``)
   :header-rows: 1
   :widths: 10 14 9 20 29 18

   * - Chain
     - Ports
     - Flops each
     - Clocks
     - Lockup latch
     - ``scan_out``
   * - 0 to 7
     - bits 0 to 7
     - 702
     - ``clk``
     - none
     - as shifted in
   * - 8
     - bit 8
     - 702
     - ``ring_clk``, then ``clk``
     - ``scan_lockup_8_0``, after 19 ``ring_clk`` flops
     - as shifted in
   * - 9
     - bit 9
     - 702
     - ``ring_clk``, then ``clk``
     - ``scan_lockup_9_0``, after 74 ``ring_clk`` flops
     - as shifted in
   * - 10
     - bit 10
     - 702
     - ``ring_clk``, then ``clk``
     - ``scan_lockup_10_0``, after 43 ``ring_clk`` flops
     - as shifted in
   * - 11 to 15
     - bits 11 to 15
     - 701
     - ``clk``
     - none
     - inverted

The chains hold 11,227 flops, 136 of them on ``ring_clk`` and 136 of them spare flops, which
are stitched by location like the rest. Chains 0, 3, 4 and 6 start on a spare flop
(``spare_g50_dff_0``, ``spare_g34_dff_0``, ``spare_g65_dff_0``, ``spare_g57_dff_0``), and
chains 6 and 15 end on one (``spare_g57_dff_1``, ``spare_g52_dff_1``), so these two spare
flops launch ``scan_out`` bits 6 and 15. The lockup positions and polarities in the table
come from ``final.v``, following each chain from its ``scan_in`` pin through the buffers and
inverters on the scan path to its ``scan_out`` pin. No chain ends on the first stage of a
synchronizer, and every clock gate takes ``scan_en`` on its test enable, so every flop
shifts and every macro is clocked in shift. A shift simulation of build-41's netlist (``make
backend-checks``) compared 710 bits at the ``scan_out`` of each of the 16 chains with what
went in, with none wrong or unknown, each chain returning its input as the table gives it.

A shift goes as follows, as ``scripts/scan_shift_tb.sv`` does it.

#. Hold ``rst_n`` and ``ring_rst_n`` at 1.
#. Set ``test_mode`` and ``scan_en`` to 1.
#. Run ``clk`` and ``ring_clk`` at 10 ns, with their rising edges together at
   the pins.
#. Change each ``scan_in[k]`` after a rising edge and let it settle within
   its 444 ps input budget, so that the next rising edge takes it. The
   simulation, which has no delays, changes it at the falling edge.
#. After as many edges as the chain has flops (702 on chains 0 to 10, 701 on
   chains 11 to 15), ``scan_out[k]`` shows ahead of each rising edge the bit
   that went in that many edges earlier, inverted on chains 11 to 15. The
   lockup latches add no cycle. Loading or unloading every chain takes 702
   edges, 7.02 us.
#. Before functional use, set ``scan_en`` and ``test_mode`` to 0 and reset
   the core and the ring, since the flops hold shifted data.

Memory BIST
-----------

BIST runs March C- on all 18 macros at once at the functional ``clk``, and
is started and read over the register ring (``BIST_CONTROL``,
``BIST_STATUS`` and ``BIST_FAIL`` in *SCF register map*). The ``bist`` mode
times it at the grade's core clock, 1 GHz or 900 MHz, with the collars in place. A collar's port enable also
opens the macro's clock gate, so BIST clocks each macro in the cycles it
accesses, as functional traffic does. The flits below are those of
a node strapped to ``ring_node_id`` = 5.

#. Run both clocks at their functional periods, with the core out of reset.
#. Write 1 to ``BIST_CONTROL.start`` (request ``0x4510_0000_0001``, answered
   by ``0x8510_0000_0000``). Every core port stops as in a core reset, and
   ``STATUS.bist_mode`` reads 1.
#. Poll ``BIST_STATUS`` (request ``0x0511_0000_0000``) until its ``done``
   bit reads 1. With no failure the response is ``0x8511_0A04_0001``, which
   carries the 2,564 cycles from start to done in bits 31 to 16.
#. Read ``BIST_FAIL`` (request ``0x0512_0000_0000``). Each of its 18 bits is
   the sticky fail flag of one macro, and the response is
   ``0x8512_0000_0000`` when every macro passes.
#. Reset the core and the flash channels before traffic resumes, because
   BIST overwrites every memory and only a core reset ends BIST mode.

A start written while BIST runs is ignored, and one written after done
clears the fail bits and runs BIST again.

.. list-table:: BIST figures
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - Cycles from start to done
     - 2,564: 2.56 us at 1 GHz, 2.85 us at 900 MHz
     - signoff-64 and signoff-65, bench (clean run and both stuck-bit runs)
   * - Limit
     - under 20,000
     -

The setup slack of the ``bist`` mode at each grade is in the README's targets table.

Simulation models
=================

The project carries its own behavioural models of the four macros under
``tb/models``, with the pin names of the kit's LEF. Simulate the RTL or the
netlist with these. The kit's own model of ``fakeram_256x128`` ORs write data
into the stored word, so a bitmap bit could never be cleared, the kit has no
usable model of ``fakeram7_128x64``, and its register file models have other
ports.

Spare cells
===========

The block carries spare cells in its base layers, so that a functional change after the
masks are made needs new metal and vias only. Build-41's layout of the requirements'
outline has 68 groups, 49 placed where each unit's registers cluster and 19 more for reach.
Each group holds 15 spare gates and flops and two tie cells, 1,156 cells in all, of which
1,020 are spares and 136 are tie cells. The mix of a group and the reach bound are given in
*SCF specification*, section Spare cells. Every register lies within reach of a spare of
each type (``scripts/spare_distance.py`` in ``make backend-checks``). The worst distance to
a spare of any type is 27.7 um, to an inverter, against a bound of 35.8 um, and the flop
comes closest to its own bound, as the README's targets table gives it.

The spares do nothing in the base. Every input of a spare gate is tied to its
group's ``TIELOx1`` and every output is left open. The 136 spare flops are
clocked from ``clk`` and stitched into the scan chains, with D tied low. The
spare cells sit inside the block's own rows, so the top sees no change at the
interface.

The spares serve the metal ECO flow (``make eco``). It starts only from the
final database of the release, whose DEF checksum is recorded with the ECO
(``eco/base_final_def.sha256``). It maps the change onto spare cells, routes
the touched nets again and writes every view anew. A mask check
(``scripts/mask_compare.py``) fails the ECO if any layer outside M1 to M7 and
V0 to V6 differs from the base GDS, so no cell can be added, moved or resized.
An ECO of this kind therefore keeps the pins, the outline, the cells and the
supply layers M8 and M9, and the own abstract check confirms the pins and the
reserved M7 bands on every ECO layout. A top built around a release with
spares can take such an ECO without a floorplan or routing change, but must
replace the views that carry wires and connections and time the block again.

Compact derivative
==================

The compact derivative (``scf_compact``) is the same block in a smaller outline, for a
smaller slot in the top. It is built from the same synthesized netlist and signed off at
the 1 GHz grade (``signoff/scf_compact.toml``) with every target of that grade except the
outline. Its ports, register map, modes, clocks, port budgets and cycle contracts are those
of the sections above. Scan chains and spare groups are placed for each outline, so the
derivative has its own netlist, chain order, SPEF, timing models and abstract, built by
``make views OUTLINE=compact`` into ``build/flow_compact/views/``. The requirements' outline
stays the hand-off of record. The floorplan and its budget are given in *SCF
specification*, section *Compact floorplan*, and the trial and closure in
``runs/compact_trial.rst``.

.. image:: layout_compact.png
   :width: 480

Outline
-------

The die is 236.844 x 157.68 um (37,345.6 um2, a fifth less than the 46,689 um2 of the
requirements' outline), with a core of 234.684 x 155.52 um inside the 1.08 um margin. After
routing the cells and macros take 67.5% of the core as sign-off measures it (signoff-67); the
start is in the README's targets table. The derivative's outline is its own, and the
floorplan check holds each outline to its own figures.

The bank row stands along the south edge as on the requirements' outline, with its 18 um
pair channels, and ends 28.9 um short of the east edge. The port logic of channels 0 and 1
lies in that strip. The four channel slices stand north of the bank row in two columns,
channels 2 and 3 at the east edge and channels 0 and 1 west of them.

Pins and pitch
--------------

The pins keep their sides and their order. The host, invalidation and map record pins keep
their places on the west edge (y = 87.18 to 148.33 um). Each channel's 199 pins are 0.192 um
apart, four M4 tracks, in 38.0 um at the middle of its 39.42 um quarter of the east edge.
The north pins keep their order at places scaled by 236.844 / 264.006 from those of the
requirements' outline, at least two M5 tracks apart, with ``clk`` at the middle of the edge
(x = 118.43 um). A top takes every pin place from the compact abstract. The floorplan check
holds the pin sides, the quarters and the spacing, and a trial top routes to all 1,090
signal pins of the compact abstract with no violation (``make handoff-top
OUTLINE=compact``).

M7 bands and power
------------------

The reserved M7 bands keep 64 tracks of every 192, 4.096 um in each 12.288 um period from
the west edge. The die is 19.27 periods wide, so 19 whole bands and a 3.33 um band cut at
the east edge hold 1,269 of the die's 3,701 M7 tracks (34.3%). M8 and M9 carry power as on
the requirements' outline, with 10 VDD and 10 VSS straps on M9 as the supply pins. The
static IR drop is in the README's targets table.

Clock entry and trees
---------------------

The derivative enters its clocks through entry buffers as the requirements' outline does
(section Clock entry). Its ``clk`` tree reaches the flops 262.7 to 288.3 ps after the pin at
the slow corner and 154.7 to 177.4 ps at the fast one (build-41, ``make backend-checks
OUTLINE=compact``). The skew and the macro clock pins' place against the flops are in the
README's targets table.

Timing models and hold at the west inputs
-----------------------------------------

The compact block's sign-off figures, cell count, spare reach and scan chains are in the
README's targets table (signoff-67 and build-41). Its timing models miss the 5 ps
tolerance of ``make handoff-checks OUTLINE=compact`` (build-41). At the typical corner the
model gives the hold slack of ``host_desc[55]`` into ``u_alloc.progq_desc[55]`` as
42.23 ps, with the clock arrival at the block's reference register added, where flat timing
of the netlist and SPEF gives 37.13 ps: the model is 5.10 ps optimistic. At the slow corner
the two differ by 4.72 ps, within the tolerance. In this layout the port has no buffer at
its pin. It drives a 17.8 fF net straight to a repair buffer (``rebuffer95``),
whose input sees a 51.8 ps slew and 26.1 ps of delay from the port, which the model's lumped
pin load does not give. Why the port has no buffer of its own was not traced.

A top that times the compact block with its models should keep 5.1 ps of hold margin of its
own on the block's west inputs, or time the block flat with ``scf.v`` and the SPEF, which
gives the true figure. Flat, the block has no hold violation at any corner (signoff-67).

Power is within 0.4 mW of the requirements' outline at the same grade (README's targets
table), since the netlist, the workload and the macros are the same and the wires of the
smaller die weigh little against the macros' 45.1 mW (signoff-67). A top that integrates
the derivative takes the pin loads, the port slacks and the clock arrival at the port
registers from its timing models, with the hold margin above, and from its sign-off, not
from the figures of the sections above.

Wide derivative
===============

The wide derivative (``scf_wide``) is the block with its validity bitmap in four
``fakeram7_256x256`` banks in place of eight ``fakeram_256x128``, so it holds 14 macros. It
is signed off at the 1 GHz grade (``signoff/scf_wide.toml``) on the requirements' outline,
with the same die, pins, pin layers, M7 bands and supply straps as ``scf_1ghz``, so a top
can take either block in the same place. Its ports, register map, modes, clocks, port
budgets, cycle contracts and rates are those of the sections above. It has its own netlist,
chain order, SPEF, timing models and abstract, built by ``make views OUTLINE=wide`` into
``build/flow_wide/views/``. The design is given in *SCF specification*, section *Wide
derivative*, and the trial, closure and comparison in ``runs/wide_trial.rst`` and
``runs/wide_comparison.rst``.

.. image:: layout_wide.png
   :width: 480

Banks
-----

Bank *c* holds the valid bits of channel *c*'s units (bank = ``index[1:0]``, bit =
``index[9:2]``), so each bank keeps one set port. The four banks stand along the south
edge in two facing pairs with 36 um logic channels, and the channel slices, the age list
and the map queue stand where they stand on ``scf_1ghz``. Each bank port carries about half
its cycles at the sustained rates, twice a narrow bank's share, and the rates, latencies,
visibility and scan bound are the grade's.

BIST bits
---------

BIST runs March C- on the 14 macros in the same 2,564 cycles. ``BIST_FAIL`` keeps the bit
positions of the eight-bank block: bits 0 to 3 are banks 0 to 3, bits 4 to 7 read 0, and
bits 8 to 17 are the program queues, the age list, the in-flight memories and the map queue
as before. A tester that reads the 18 bits of ``scf_1ghz`` reads the derivative's unchanged,
and a stuck bit in a wide bank sets the bit of that bank alone.

Macro power
-----------

Each 256x256 bank counts 4.0 mW for the supply drop, since it holds the bits and carries
the traffic of two 256x128 banks at 2.0 mW, and every other macro 1.0 mW. The fixed macro
load is 26 mW, as on ``scf_1ghz``. Each wide bank draws its 4 mW in half the width that two
narrow banks took. The wide layout has the highest static IR drop of the four
configurations, on ``VSS`` at a clock buffer north of the bank row, at (110.43, 132.3) um,
against the 2.5% limit (signoff-66; each configuration's figure is in the README's targets
table).

Abstract
--------

The abstract is pin for pin that of ``scf_1ghz``: ``make handoff-abstract OUTLINE=wide``
compares it with the committed table of release 1.2.1's outline, pins, obstructions, bands
and straps, and finds it equal, obstructions included.
The timing models are the derivative's own, and a top that swaps the block takes the
pin loads, port slacks and clock arrival from them.

Figures
-------

The wide block's sign-off figures in every mode, its cell counts, starting utilization,
timing model agreement, spare reach, scan chains and ``clk`` skew are in the README's
targets table (signoff-66 and build-41). Its netlist starts under the requirements' 49%
of the outline, which was sized for the eight-bank netlist; the README lists this as open.
