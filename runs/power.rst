Power of the sustained window
=============================

The release sign-off ``signoff-11`` (commit 109baa8, layout route-5) gives ``power_mw`` =
101.67 on the sustained window of ``+test=workload``, 13,375.7 to 16,711.7 ns, at the typical
corner. In that window ``clk`` runs 3,000 cycles at 899.3 MHz and ``ring_clk`` 667 at
199.9 MHz. This record splits the figure by part, from the run's own per-instance table, its
activity and the routed netlist, and predicts what three planned changes would save before
any of them is built. Every figure below comes from::

    python3 scripts/power_breakdown.py $RELEASE/build/signoff/release \
        $RELEASE/build/flow/final.v --json build/power/signoff-11.json

where ``$RELEASE`` is the clone of 109baa8 in which ``signoff-10`` and ``signoff-11`` ran.

How the figure is formed
------------------------

The sign-off's power step reads the routed database with its TT parasitics, sets the window's
activity on every pin (all 300,115 pins annotated) and writes each leaf instance's internal,
switching and leakage power to ``power/instances.tsv``. ``power_mw`` then adds
``power.macro_mw`` of ``signoff/scf.limits.toml`` for each macro instance, 8 x 2.0 + 10 x 1.0
= 26.0 mW. That is the load the specification sets for the IR analysis, and no design change
moves it. The table sums to 75.670 mW, so 75.670 + 26.000 = 101.670 mW and nothing remains
(the remainder is under 1 nW). The run's own sub-figures agree with the parts below to
1e-7 mW: ``clock_power_mw`` (3.530) is the clock tree with its gates, ``sequential_power_mw``
(7.121) the registers, ``combinational_power_mw`` (4.350) the other buffers and the logic, and
``macro_power_mw`` (86.669) the macros with the fixed load.

The table holds 641,920 fill and tap cells that are not in the netlist. All of them have zero
power.

By part
-------

=============================  =======  ========  =========  =======  =======
Part                           Cells    Internal  Switching  Leakage  Total
=============================  =======  ========  =========  =======  =======
Macros                         18       58.159    0.190      2.320    60.669
Registers (flops, latches)     11,065   6.792     0.325      0.004    7.121
Clock tree buffers             883      1.129     2.366      0.003    3.498
Clock gates                    57       0.027     0.006      0.000    0.033
Other buffers and inverters    23,015   0.606     1.901      0.020    2.528
Combinational cells            38,279   0.842     0.960      0.020    1.822
Sum of the table                                                      75.670
Fixed macro load                                                      26.000
``power_mw``                                                          101.670
=============================  =======  ========  =========  =======  =======

All figures are in mW. Four fifths of the table is the macros, and nearly all of that is the
internal power that the kit's SRAM views charge on each clock pin at every edge, enabled or not:
1.345 pJ a rising and a falling edge, 2.419 mW per clock pin at 899.3 MHz. The block clocks
every macro pin every cycle, so the 24 clock pins take 58.06 mW. Leakage is 2.368 mW in all,
of which the macros' 0.129 mW each make 2.320.

Macros
------

The enabled share is the duty of the port's enable pin over the window (``ce_in`` for the
single-port SRAMs, ``ren_in`` and ``wen_in`` for the register files). Every enable comes from a
flop, so this is the share of window cycles in which the port is accessed.

===================================  ==================  ========  =========  =======  ==========  ============================
Macro                                Cell                Internal  Switching  Leakage  Clock pins  Enabled share
===================================  ==================  ========  =========  =======  ==========  ============================
``u_vbm.g_bank[0..7]`` (each)        fakeram_256x128     2.425     0.014 to   0.129    2.419       0.234 to 0.241 (writes 0.054
                                                                   0.024                           to 0.057)
``g_progq[0..3]`` (each)             fakeram7_128x64     2.419     0.000      0.129    2.419       0.000
``u_age``                            fakeregfile_128x64  4.856     0.002      0.129    4.838       read 0.440, write 0.440
``u_mapq``                           fakeregfile_128x64  4.838     0.000      0.129    4.838       read 0.000, write 0.000
``u_fold.g_chan[0]``                 fakeregfile_64x64   4.850     0.003      0.129    4.838       read 0.250, write 0.250
``u_fold.g_chan[1]``                 fakeregfile_64x64   4.848     0.005      0.129    4.838       read 0.473, write 0.277
``u_fold.g_chan[2]``                 fakeregfile_64x64   4.848     0.002      0.129    4.838       read 0.572, write 0.291
``u_fold.g_chan[3]``                 fakeregfile_64x64   4.845     0.012      0.129    4.838       read 0.834, write 0.319
===================================  ==================  ========  =========  =======  ==========  ============================

The program queues and the map queue are never accessed in the window, and their six clock
pins take 14.5 mW without a single access. The fold channels' read shares differ by more than three times
although each channel folds a quarter of the units. A read is enabled for every park read
(``read_valid | (parked_valid & room)`` in ``scf_fold_chan``), and channel 3, which is served
last in the fixed order, parks most often. Its ``parked`` register changes in up to 14% of the
cycles, channel 0's in none.

Registers by unit
-----------------

The clock-pin part is estimated per flop. The clock energy per toggle comes from a
least-squares fit of every ``SDFHx1_ASAP7_75t_R`` flop's internal power against the toggles
of each of its pins, which gives 0.582 fJ. The other cells take the median of their flops
whose data, scan and output pins never toggle (0.604 to 0.733 fJ). Each flop's figure is capped
at its own internal power, which cuts 3,400 of them. The pin charge is the switching of the
clock pin's capacitance, which the table books under the buffer that drives it.

==========================  =========  =======  ===========  ===========  =======  ==================  ===========
Unit                        Registers  Ungated  Internal     Switching    Leakage  Clock pin internal  Pin charge
==========================  =========  =======  ===========  ===========  =======  ==================  ===========
``u_gather``                1,474      1,474    1.541        0.016        0.000    1.506               0.310
``u_vbm.g_bank[i]``, each   687        175      0.220        0.005-0.010  0.000    0.206               0.042
``u_fold.g_chan[i]``, each  370        258      0.339-0.347  0.024-0.043  0.000    0.279-0.285         0.056-0.057
``u_alloc``                 305        305      0.360        0.039        0.000    0.316               0.064
``u_age``                   326        326      0.354        0.005        0.000    0.338               0.068
``u_fold``                  233        233      0.280        0.024        0.000    0.244               0.049
``g_progq[i]``, each        272        62       0.136        0.006        0.000    0.103               0.021
``u_regs``                  257        222      0.243        0.005        0.000    0.230               0.047
``u_mapq``                  112        112      0.127        0.002        0.000    0.117               0.024
``u_ring``                  195        195      0.106        0.003        0.000    0.097               0.019
``u_bist``                  47         47       0.051        0.000        0.000    0.049               0.010
``u_vbm``                   43         43       0.050        0.003        0.000    0.046               0.009
Reset synchronizers         6          6        0.004        0.000        0.000    0.004               0.001
Scan lockup latches         3          3        0.001        0.000        0.000    0.001               0.000
==========================  =========  =======  ===========  ===========  =======  ==================  ===========

The lockup latches are counted as registers. The 5,646 registers of ungated branches spend
6.896 mW on their clock pins (internal and charge). The 5,419 behind the 57 existing gates
spend 0.484 mW.

Clock tree by level
-------------------

Level 1 is the first buffer after the clock port. The trace follows buffers, inverters and
clock gates from ``clk`` and ``ring_clk`` in the routed netlist. It reaches every register and
macro clock pin and no other cell. A gate takes a level of its own, and its power is listed
under the gates.

============  =====  =======  =====  ========  =========  =======
Clock         Level  Buffers  Gates  Internal  Switching  Leakage
============  =====  =======  =====  ========  =========  =======
``clk``       1      1               0.007     0.019      0.000
``clk``       2      4               0.021     0.024      0.000
``clk``       3      8               0.042     0.111      0.000
``clk``       4      12       49     0.064     0.070      0.000
``clk``       5      80       8      0.188     0.235      0.001
``clk``       6      753             0.789     1.890      0.002
``clk``       7      8               0.004     0.003      0.000
``ring_clk``  1      1               0.002     0.002      0.000
``ring_clk``  2      2               0.002     0.004      0.000
``ring_clk``  3      14              0.010     0.010      0.000
============  =====  =======  =====  ========  =========  =======

The leaf level carries three quarters of the tree's power, mostly the switching of the flop
clock pins and the leaf wires. The 311 ungated ``BUFx4_ASAP7_75t_L`` leaves alone take
1.923 mW.

Clock buffers by size
---------------------

The load count is the pins on the buffer's output net. The load capacitance is derived from
the buffer's switching power (C = 2P / (V^2 x toggles) at 0.7 V), so it includes the wire.

============  =====  ===================  =====  =====  =====================  =================  ==========
Clock         Level  Cell                 Gated  Count  Loads, min/median/max  Load, median (fF)  Power (mW)
============  =====  ===================  =====  =====  =====================  =================  ==========
``clk``       1      BUFx16f_ASAP7_75t_L  no     1      4/4/4                  42.9               0.026
``clk``       2      BUFx12f_ASAP7_75t_L  no     3      2/2/3                  15.2               0.040
``clk``       2      BUFx8_ASAP7_75t_L    no     1      1/1/1                  2.5                0.005
``clk``       3      BUFx12f_ASAP7_75t_L  no     8      5/7.5/9                31.5               0.153
``clk``       4      BUFx12f_ASAP7_75t_L  no     12     1/3.5/5                15.8               0.135
``clk``       5      BUFx12f_ASAP7_75t_L  no     31     9/11/15                13.9               0.370
``clk``       5      BUFx16f_ASAP7_75t_L  yes    49     3/8/12                 17.9               0.053
``clk``       6      BUFx12f_ASAP7_75t_L  no     1      29/29/29               22.7               0.016
``clk``       6      BUFx12f_ASAP7_75t_L  yes    81     1/21/28                13.6               0.064
``clk``       6      BUFx16f_ASAP7_75t_L  yes    8      4/50/64                39.2               0.019
``clk``       6      BUFx4_ASAP7_75t_L    no     311    3/17/19                10.2               1.923
``clk``       6      BUFx4_ASAP7_75t_L    yes    82     4/9/12                 5.2                0.029
``clk``       6      BUFx8_ASAP7_75t_L    no     36     1/6/32                 23.0               0.525
``clk``       6      BUFx8_ASAP7_75t_L    yes    234    4/12/21                7.9                0.104
``clk``       7      BUFx12f_ASAP7_75t_L  yes    8      8/13.5/16              8.3                0.006
``ring_clk``  1      BUFx16f_ASAP7_75t_L  no     1      2/2/2                  15.8               0.003
``ring_clk``  2      BUFx12f_ASAP7_75t_L  no     2      2/7/12                 18.9               0.006
``ring_clk``  3      BUFx12f_ASAP7_75t_L  no     1      5/5/5                  13.1               0.002
``ring_clk``  3      BUFx4_ASAP7_75t_L    no     3      1/3/4                  2.2                0.002
``ring_clk``  3      BUFx8_ASAP7_75t_L    no     10     1/15/17                9.0                0.016
============  =====  ===================  =====  =====  =====================  =================  ==========

Every gate drives one ``BUFx16f_ASAP7_75t_L``, the tree's root size, which the tree builder
puts at the root of each gated net. Most of these drive 3 to 12 loads, about 18 fF, which is
less than the ungated ``BUFx8`` leaves carry (23 fF median).

Gates and the other cells
-------------------------

The 57 existing gates (``ICGx1_ASAP7_75t_R``) are enabled 0 to 25% of the window cycles, with
a median of 5.6%. Together they take 0.033 mW. A gate's own power, used for the predictions
below, is the median of these gates: 0.236 fJ of internal energy a clock toggle and 0.3 nW of
leakage. The buffer behind it adds 3.8 fJ a gated toggle.

=============================  ========  =========  =======
Part                           Internal  Switching  Leakage
=============================  ========  =========  =======
Clock gates                    0.027     0.006      0.000
Other buffers and inverters    0.606     1.901      0.020
Combinational cells            0.842     0.960      0.020
Leakage of every cell                               2.368
=============================  ========  =========  =======

Predicted savings
-----------------

**(a) A clock gate on each macro clock pin**, enabled exactly when that port is accessed. The
saving of a pin is its clock-pin power times (1 - enabled share), less the gate and the buffer
behind it at that share.

=====================================  ========  ===========
Macros                                 Pins      Saving (mW)
=====================================  ========  ===========
``u_vbm.g_bank[0..7]``                 8         14.742
``u_fold.g_chan[0..3]``                8         11.428
``g_progq[0..3]``                      4         9.675
``u_mapq``                             2         4.837
``u_age``                              2         2.702
All macros                             24        43.384
=====================================  ========  ===========

The gates and their buffers cost 0.052 mW of this. A gate placed at the macro pin also gates the
pin's own charge, worth up to 0.198 mW more. ``u_fold.g_chan[3]``'s read pin saves only
0.395 mW because its read enable is high 83% of the time.

**(b) Gating the ungated register groups.** A group is a register name without its bit index,
counting only the bits on ungated branches. The activity gives each bit's output toggles but
not the cycles in which they coincide, so the share of cycles in which any bit of a group
changes lies between the busiest bit's share and the sum of all bits' shares (at most 1). That
share is the least duty any enable can have, so the savings are upper bounds for the gate that
the RTL can build. "Enable" says whether synthesis found a load enable for the group.

===========================================  =====  ======  ===============  ============  ===========
Group                                        Width  Enable  Clock pins (mW)  Change share  Saving (mW)
===========================================  =====  ======  ===============  ============  ===========
``u_gather.g_shift.emit_sum``                508    yes     0.643            0.008-1.000   0-0.637
``u_gather.fetch_bits``                      128    yes     0.156            0.008-0.767   0.031-0.154
``u_gather.count_bits``                      128    yes     0.155            0.008-0.772   0.030-0.153
``u_gather.emit_bits``                       127    yes     0.154            0.008-0.767   0.030-0.152
``u_gather.g_shift.emit_base``               80     yes     0.099            0.009-0.368   0.059-0.097
``u_fold.g_chan[i].u_chan.parked``, each     64     no      0.083            0.000-0.136   0.070-0.083
``u_fold.g_chan[i].u_chan.free_tags``, each  64     no      0.083            0.009-0.501   0.038-0.082
``u_alloc.progq_desc``                       64     no      0.082            1.000         none
``u_mapq.map_data``                          64     no      0.082            0.794-1.000   0-0.011
``u_fold.s2_record`` to ``s4_record``, each  62     no      0.079-0.080      0.794-1.000   0-0.011
``u_gather.count_offset``                    60     yes     0.075            0.009-0.181   0.060-0.074
``u_gather.count_half``                      48     yes     0.061            0.008-0.094   0.054-0.060
===========================================  =====  ======  ===============  ============  ===========

The 20 groups of this list, with each channel's ``parked`` and ``free_tags`` counted, would
save 0.705 to 1.989 mW. Of the 6.9 mW on ungated clock pins, 3.5 mW sit in the 310 groups that already have a load
enable. The record pipeline and the map output register change nearly every cycle and gain
nothing.

**(c) Smaller clock buffers.** Each tree buffer is given the smallest tree size whose load per
unit of drive stays within the heaviest that a ``BUFx4`` leaf carries as built (2.90 fF per
unit, 11.6 fF on a ``BUFx4``), the one load that the built tree shows to meet its slew. The
macro clock buffers keep their size, which was set for skew. The saving is the difference in
the cells' internal energy per toggle (medians over the tree), in input-pin charge and in
leakage.

================================================  =======  ===========
Change                                            Buffers  Saving (mW)
================================================  =======  ===========
``clk``, ungated ``BUFx12f`` to ``BUFx8`` or      45       0.120
``BUFx4`` (levels 2 to 6)
``clk``, gated ``BUFx12f`` to ``BUFx8`` or        81       0.027
``BUFx4`` (levels 6 and 7)
``BUFx16f`` behind a gate to a smaller size       47       0.019
``BUFx8`` to ``BUFx4`` (217 of them gated)        228      0.031
``ring_clk``, ``BUFx16f`` and ``BUFx12f`` to      4        0.003
``BUFx8``
All                                               405      0.199
================================================  =======  ===========

Nearly all of it comes from the 45 ungated ``BUFx12f`` buffers of ``clk``. The gated buffers
toggle too rarely to matter.

===================================  ===========  ==========
Change                               Saving (mW)  power_mw
===================================  ===========  ==========
None (``signoff-11``)                             101.67
(a) macro clock gates                43.38        58.29
(b) the 20 register groups, at most  1.99         99.68
(c) clock buffer sizes               0.20         101.47
All three                            45.57        56.10
===================================  ===========  ==========

What the breakdown does not cover
---------------------------------

- Macro power is only what the kit's abstract SRAM views state. They have no power for the
  wires, decoders or sense amplifiers inside the macro that depends on the access, so every
  macro figure here is an estimate, and (a) is as good as the views' clock-pin energy.
- Glitches are left out, because the activity comes from a simulation without cell delays.
- One window of one seed at the typical corner only, as the sign-off's power step computes it.
- The change shares of (b) are bounds, not measured enables. A gate's enable in the RTL is the
  group's load condition, which can be busier than its changes.
- The predictions assume the activity stays as it is and that each change closes timing.
  Gates on the macro clock pins move the macro pins' clock arrival against the flops around
  them, which the clock tree check holds within 60 ps, and the buffer sizes of (c) change
  insertion delays and skew. Neither is checked here.
- The fixed macro load (26.0 mW) is not moved by any change. The IR drop falls with the cell
  power, which is not estimated here.

Failing cases
-------------

The script fails (exit 1) on a missing input, an unparsed line or a total that misses
``power_mw`` by more than 0.1 mW. On copies of the run folder with one input damaged:

==========================================  ==============================================================
Damaged input                               Message
==========================================  ==============================================================
``instances.tsv`` cut after line 400,000    ``_062910_ of the netlist is not in the power table``
``instances.tsv`` cut inside a line         ``.../power/instances.tsv: last line cut short``
``activity.tcl``, line 1,000 without its    ``.../activity/activity.tcl:1000: unparsed line``
closing brace
``activity.tcl`` removed                    ``.../activity/activity.tcl: missing``
``power_mw`` raised by 0.2 mW               ``power_mw 101.870 mW is not the table's 75.670 mW plus the
                                            fixed macro load 26.000 mW (remainder +0.200 mW)``
==========================================  ==============================================================

After
-----

Release 1.1 built two of the changes. Change (a) is a clock gate in each SRAM wrapper for
every macro clock pin, enabled by the collar's port enable (commit a0ca41a), with the tree
stage hanging each gate, sized to ``ICGx4_ASAP7_75t_L``, where the 24 macro clock buffers
stood (520bafc). Of (b), only each fold channel's ``parked`` vector was gated (5d1f172): it
changes in at most 14% of the window's cycles and its enable is three signals that already
exist. The other groups of (b) change in up to every cycle on some bits, or sit in the
extractor's rank logic, which carries the block's tightest setup paths, for at most 2.0 mW
between them. Change (c) was left out for 0.2 mW, since it would trade the tree's skew and
slew margins for it. The figures below come from the whole sign-off ``signoff-14`` of the new
layout ``route-6``, through the same script::

    python3 scripts/power_breakdown.py build/p2/signoff build/p2/flow/final.v --json build/power/p2.json

The window, its 3,000 cycles and every macro's enabled share are the same as in
``signoff-11``, so the activity of the function did not change.

=============================  ===================  ===================  ==========
Part (mW)                      Release 1.0          Release 1.1          Change
                               (``signoff-11``)     (``signoff-14``)
=============================  ===================  ===================  ==========
Macros, Liberty power          60.669               17.239               -43.430
Registers                      7.121                6.860                -0.261
Clock tree buffers             3.498                3.118                -0.380
Clock gates                    0.033                0.125                +0.092
Other buffers and inverters    2.528                2.510                -0.018
Combinational cells            1.822                1.832                +0.010
Sum of the table               75.670               31.685               -43.985
Fixed macro load               26.000               26.000
``power_mw``                   101.670              57.685               -43.985
=============================  ===================  ===================  ==========

===================================  ===============  ==============
Change                               Predicted (mW)   Measured (mW)
===================================  ===============  ==============
(a) macro clock gates                -43.38           -43.43 on the macros, +0.09 for the 24
                                                      gates, -0.33 for the macro buffers
                                                      they replace
(b) the four ``parked`` vectors      -0.29 to -0.33   -0.258 (0.281 to 0.022 with their gates)
``power_mw``                         about 58.0       57.685
===================================  ===============  ==============

The result is 43% below release 1.0 and 18.3 mW under the project's goal of 76 mW. The
macros' clock pins now take 14.6 mW, the program queues' and the map queue's none at all in
this window. What remains is the fixed macro load (26.0 mW, 45% of the figure), the macros'
leakage (2.3 mW) and the clock pins of the accessed macros, then the registers (6.9 mW), of
which 6.6 mW is clock-pin power on 5,390 registers of ungated branches, led by the gather
extractor (1.5 mW). The static drop fell from 1.16% to 0.93% of the supply (``signoff-14``).

Release 4.1
-----------

The same script split the power of the two sign-off runs of build-41's layout of the
requirements' outline, ``signoff-64`` at 1 GHz and ``signoff-65`` at 900 MHz (commit 776bb42),
from their run folders and build-41's routed netlist::

    python3 scripts/power_breakdown.py build/signoff/dev_1ghz build/flow/final.v --json p64.json
    python3 scripts/power_breakdown.py build/signoff/dev_900 build/flow/final.v --json p65.json

Both windows hold 3,000 ``clk`` cycles: 12,058.5 to 15,058.5 ns of the run at 1 GHz and
13,375.7 to 16,711.7 ns at 899.3 MHz. Each table sums to its run's ``power_mw`` with the fixed
macro load of 26.0 mW and a remainder under 1 nW.

=============================  ==================  ==================
Part (mW)                      1 GHz               900 MHz
                               (``signoff-64``)    (``signoff-65``)
=============================  ==================  ==================
Macros, Liberty power          19.080              17.304
Registers                      7.794               7.015
Clock tree buffers             3.653               3.290
Clock gates                    0.140               0.125
Other buffers and inverters    2.933               2.638
Combinational cells            2.163               1.942
Sum of the table               35.762              32.314
Fixed macro load               26.000              26.000
``power_mw``                   61.762              58.314
=============================  ==================  ==================

The registers, clock tree buffers and other cells include their leakage (2.379 mW in all at
either grade, 2.320 mW of it in the macros, which the macro row includes too). The 24 macro
clock pins take 16.438 mW at 1 GHz and 14.698 mW at 900 MHz. Each pin is clocked in the
window's cycles that access its port: 23.7% to 23.8% of the cycles on the banks at 1 GHz
(23.4% to 24.1% at 900 MHz), 25.3% to 89.5% on the fold channels' register files (25.2% to
83.8%), 44.2% on the age list (44.0%), and none on the program queues and the map queue. Per
cycle that clocks it, the SRAM views charge a pin 2.688 to 2.692 mW at 1 GHz and 2.418 to
2.421 mW at 900 MHz, the pin's power divided by its enabled share, so the 24 pins clocked in
every cycle would take 64.6 mW and 58.1 mW. The 136 spare flops and the three scan lockup
latches, the registers at the top of the hierarchy, take 0.165 mW and 0.148 mW, 0.159 mW and
0.143 mW of it at their clock pins. The 85 clock gates take 0.140 mW and 0.125 mW.
