Metal ECO of release 1.2.1
==========================

The files of ``eco/`` named below are at tag ``v1.2.1``. Release 2.0 rolled the change into the
RTL and removed the request from ``eco/``.

Release 1.2.1 adds one sticky status bit to the register map of release 1.2 as a block does
after its masks are made: in metal and vias only, on the spare cells of the base layers. The
base is release 1.2's final database, whose DEF checksum is recorded in
``eco/base_final_def.sha256``. The layout is run ``eco-1``, the ECO stage on ``route-7`` in
``build/s4/eco``; its sign-off is run ``signoff-21``. The release runs on a clean checkout
(``eco-2``, ``signoff-23`` to ``signoff-26``) are in the section Release.

Request
-------

``STATUS[12]``, ``pool_empty_seen``, reads 1 if the free stripe count (``STATUS[8:0]``) has been
0 in any core cycle since the last core reset or the last clear. Writing ``CLEAR`` with bit 2
set clears it. The flag is set in every cycle in which the count is 0, so a set meets a clear
as a counter event does and counts after it. A core reset clears the flag and a ring reset
leaves it. The outcomes where events meet are in the patched register map
(``eco/10-specification.patch``, section Pool empty flag).

The patches in ``eco/`` change the register map and the interface notes (``10``), the RTL
(``20``, ``scf_regs``: the flag register and its read-back), the reference model (``30``) and the
bench (``40``). ``make eco-copy`` applies them with no fuzz to a copy under ``build/eco/src`` and
writes a design file that points into it. ``rtl/``, ``tb/`` and the model stay as in 1.1, so the
base still rebuilds its own database, and the testbench lock holds.

Bench on the patched copy
-------------------------

The tests of the flag were written from the patched register map, not from the RTL change
(``+test=pool_empty``, and a closing check in ``+test=full``). The reference model tracks the
free stripe count from the opens and frees it sees, with an allowance for the cycles it cannot
know exactly, and checks bit 12 and the count of every ``STATUS`` read.

==============================================  =============================================
Case                                            What the bench does and expects
==============================================  =============================================
pool filled with folding off until the host     ``STATUS`` reads ``0x0000_1200``, also after
is held                                         ``CLEAR`` with bit 2 while the count stays 0
count at 0 for exactly one cycle                the pool runs empty by its last open and a
                                                stripe is freed through ``GUARD``; reads one
                                                cycle before, in and after the zero cycle give
                                                (count, flag) (1, 0), (0, 0) and (1, 1);
                                                clears one cycle before, in and after it leave
                                                1, 1 and 0
clear after a stripe is freed, ``host_valid``   the flag reads 0
low
ring reset alone                                the flag stays 1
core reset                                      ``STATUS`` reads ``0x0000_0300`` (``+test=full``)
BIST mode                                       the count reads 256, the flag keeps its value,
                                                ``CLEAR`` with bit 2 still clears it
==============================================  =============================================

The bench measures the bridge latency before the trials: a request is sent only at ring edges
of one clock phase, and a read is served in the core cycle six clock edges after the last core
edge before the request enters. A trial fails if its request did not enter on the planned ring
edge or its open or record did not land on the planned core edge. The bench allows 12 runs and
had 12, so ``+test=race`` and ``+test=burst`` now share one run (``+test=race +then=burst``),
burst after a full restart with the same seed.

On the patched copy (``signoff run signoff/scf_eco.toml --only lock,design,bench,coverage,mutants``)
all 12 runs pass, line and branch coverage are 99.82% and 99.42%, and 30 of 30 and 20 of 20
mutants are caught. The mutant draw put none in the flag logic, so nine hand-made wrong
versions of it were run instead, each in a scratch copy. Every one fails the bench:

==========================================  ==================================================
Wrong version of the flag                   Failed in
==========================================  ==================================================
clear wins over set                         ``pool_empty``: the clear in the zero cycle
                                            reads 0, 1 expected
flag not sticky                             ``pool_empty`` and ``full``
clear ignored                               ``pool_empty``
clear on any ``CLEAR`` write, bit 2 or not  ``pool_empty``, the BIST part
flag in the same cycle as the count         ``pool_empty``: the read in the zero cycle
flag a cycle late                           ``pool_empty``: the read and the clear one cycle
                                            after
BIST clears the flag                        ``pool_empty``, the BIST part
flag not in ``STATUS``                      ``pool_empty`` and ``full``
no reset of the flag                        all 12 runs (the model)
==========================================  ==================================================

The clear itself cannot be seen to land in its cycle, since the bench may not look inside the
block. It is placed by the same calibration as the three reads, which do hit the cycle.

``scripts/eco_copy.py`` fails on a patch that changes nothing and on one whose context does
not match the sources (``1 out of 2 hunks FAILED``), so a patch that no longer fits its base is
never applied in part.

Changed cone
------------

``make eco-synth`` synthesizes the patched copy as the base is synthesized, and
``scripts/eco_cone.py`` compares the two netlists by query. The patched netlist has one
register more, ``u_regs.pool_empty_seen``, and removes none. One register of the base reads
it, ``u_ring.response_data[12]``, the bridge's capture of read data bit 12. The new register's
next state starts from the nine ``u_age.free_stripes`` flops, the bridge's ``access``,
``access_write``, ``access_addr[7:0]`` and ``access_wdata[2]`` flops, the third stage of the core
reset synchronizer, the pins ``rst_n`` and ``test_mode``, and itself. The script fails if the
request (``eco/pool_empty_seen.json``) names other registers or joins other sources.

The patch logic (``eco/pool_empty_seen.v``) is written on the base's own nets: the flops' QN
outputs, the two pins behind their port buffers, and the present D input of
``response_data[12]``, to which it ORs the flag for a ``STATUS`` access (bit 12 of ``STATUS``
read 0 before). Synthesis with every cell barred but the spare types maps it onto 23 cells:
5 NAND2, 5 NOR2, 3 NAND3, 3 NOR3, 3 INV, 2 AOI21, one OAI21 and one AO22, the last holding the
reset multiplexer.

Edits
-----

``flow/metal_eco.tcl`` reads ``final.odb``, finds every join by query and takes the spare flop
nearest the middle of the joins for the new register. Each patch cell is placed at the mean of
its neighbours, the joins held fixed, and takes the nearest free spare of its type. The stage
then moves each pin off its group's tie net onto the patch net, and routes the nets whose pins
changed with incremental global routing and the detailed router. It adds, moves and resizes no
cell, runs no repair and no placement, and stops if the fill count changes.

The new register went on ``spare_g43_dff_0`` (a group of the registers, at 174.3, 160.8 um),
which is on scan chain 10. Its D input left the tie net for the patch. Its QN already drove the
chain's next SI and now also drives the patch, so the chain and its length are unchanged. The
23 cells came from three groups beside it: ``g43`` (registers), ``g45`` (ring node) and ``g37``
(age list), between 1.1 and 11.4 um from the places the spreading gave them.

=========  ===========  =====================  =========
Group      Unit         Spares used            Cells
=========  ===========  =====================  =========
``g43``    registers    flop, NAND2 x 2,       8
                        NOR2 x 2, NAND3,
                        NOR3, AOI21
``g45``    ring node    INV x 2, AO22, AOI21,  11
                        NAND2 x 2, NOR2 x 2,
                        NOR3, OAI21, NAND3
``g37``    age list     NAND3, INV, NOR2,      5
                        NAND2, NOR3
=========  ===========  =====================  =========

Nets joined in the base (``build/s4/eco/flow/edits.txt``): the QN nets of the 21 flops above,
the buffered nets of ``rst_n`` and ``test_mode``, the chain net ``scan_chain_10_661`` of the
spare flop, and the old D net of ``response_data[12]``. With the three tie nets that lost pins
and the 23 new nets, 51 nets were routed again. The router reported no violation, and the stage
took 16 seconds.

Timing
------

====================================  =======================  =======================
Figure                                route-7 (signoff-18)     eco-1 (signoff-21)
====================================  =======================  =======================
setup at SS, ``func`` and ``bist``    +74.8 ps                 +68.1 ps
hold at FF, every mode                +12.1 ps                 +12.1 ps
power on the sustained workload       58.1 mW                  58.1 mW
====================================  =======================  =======================

The worst setup path moved. It now runs from the bridge's ``access_addr[7]`` flop to the
``INVALIDATIONS`` counter's top bit (+68.1 ps), a path that read +87.6 ps on the base with the
same sign-off extraction. The ECO hangs three spare inputs on ``access_addr[7]``'s net and
routes that net again, and the longer wire and the added load cost the counter's clear
decode 19.5 ps. Every mode still closes at SS and FF with no repair, so none was made.

The ECO's own paths, in the stage's session on its extraction: the flag's D input at +694.0 ps
of setup (from ``access_write``) and +56.1 ps of hold (from the reset synchronizer, through the
AO22, the OAI21 and an inverter), and ``response_data[12]`` at +364.2 ps of setup and +60.1 ps
of hold.

Frozen figures
--------------

Sign-off's frozen check compares the ECO layout with ``build/flow/final.def`` of the base and
keeps the base layers, the pins and the outline, and the wires, vias and fill of M8, M9, V7 and
V8.

===============  ======
Figure           eco-1
===============  ======
cells_added      0
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    51    
===============  ======

Masks
-----

``scripts/mask_compare.py`` compares the GDS of the ECO with the base's, layer by layer, and
fails if any layer but the routing layers differs. The ECO differs on these layers only:

=====  =====  ======================  ===========================
Layer  Name   Shapes of the top cell  Instances (vias, cells)
=====  =====  ======================  ===========================
19/0   M1     0                       178
20/0   M2     160                     403
21/0   V1     0                       178
25/0   V2     0                       225
30/0   M3     186                     383
35/0   V3     0                       158
40/0   M4     96                      205
45/0   V4     0                       47
50/0   M5     23                      47
=====  =====  ======================  ===========================

The M1 and V1 counts are the via cells of the new wires, which draw their landing pads on M1.
No base layer, no cell placement and nothing on M6 to M9 changed. The check failed, as it
should, on a copy of the base GDS with one inverter moved by one site (it lists the well,
gate, diffusion contact and boundary layers), on an extra M8 shape, and on a truncated file.

The LEF abstract of the ECO equals release 1.2's byte for byte, since the abstract covers M1 to
M7 outside the pin clearances and the bands, and the pins did not move. The SDC views are
equal too. The GDS, netlist, SPEF and Liberty views change.

Review cases
------------

These runs cover the cases E1 to E5 of *SCF design review*.

- ECO kept in place: the ECO stage on a build whose final DEF is release 1.1's stops with
  ``eco: build/p2/flow/final.def is not the recorded start of the ECO``. On a checkout with the
  bench patch applied to ``tb/`` in place, ``signoff lock`` fails: ``3 of 11 locked files are
  missing or changed: tb/scf_ref.sv, tb/scf_tb.sv, tb/scf_tb_tests.svh``.
- Wrong start database: the frozen check of ``eco-1`` against the routed database of
  ``route-7`` (written as a DEF) fails on ``base_layers`` with
  627,793 changes (cells of the shift-mode repair missing, fill added), and against the final database it passes.
- dont_touch spare flops: with all 132 spare flops of ``route-7`` set dont_touch, the tree stage
  ran to its end and hung all of them on 61 leaf nets. No 'tool:' row was added.

Release
-------

Release 1.2.1 was built and judged on a fresh clone of commit a3b42de with an empty build
folder and an empty HOME:

- ``make signoff THREADS=8``, 91 minutes. It rebuilt release 1.2's layout, whose final DEF
  matched the recorded checksum, and its sign-off ``signoff-23`` (``signoff/scf.toml``) ended
  in ``SIGNOFF PASS scf: 29 passed``. It then ran the ECO stage (run ``eco-2``), the ECO's views,
  own back-end and hand-off checks and the mask check, all passing, and the ECO's sign-off
  ``signoff-24`` (``signoff/scf_eco.toml``) ended in ``SIGNOFF PASS scf_eco: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``, with the record check finding all 26 figures
  within 2% of ``runs/signoff.csv``.
- ``signoff run signoff/scf.toml --release`` (``signoff-25``) and ``signoff run
  signoff/scf_eco.toml -D flow=build/flow -D eco=build/eco --release`` (``signoff-26``), side
  by side on 7 jobs each, both SIGNOFF PASS with nothing open.

``eco-2`` made the edits of ``eco-1`` listed above: the same register on ``spare_g43_dff_0``,
the same 23 spares at the same distances, and 51 nets routed again with no router violation.
The ECO stage read +60.4 ps of setup at SS and +12.2 ps of hold at FF on the layout
constraints, and sign-off read +68.1 ps and +12.1 ps, as on ``eco-1``. The frozen check read
cells added, removed, resized and moved at 0 and kept the base layers, pins, outline and the
supply layers. The mask check listed M1 to M5 and V1 to V4 with the shape and instance counts
of the table above. The ECO's final DEF has the SHA-256 checksum
``014e2da17e77bcac064357f6967f9ec96a543d8e44c44e54f08a65de91f8c5ea``. No checksum of
``eco-1``'s DEF was kept, so the two are compared by their edits and figures only.

Spares left after the ECO
-------------------------

The spare reach check of release 1.2.1 (``scripts/spare_distance.py`` on the ECO's DEF, as
``make eco`` ran it in ``eco-2``) counted every cell named ``spare_*``, the 24 that the ECO used
among them. In a scratch copy of ``eco-2``'s DEF with those 24 renamed, the same script measured
the spares still free. Since then the check itself measures only free spares (a gate with all
its pins on tie nets, a flop with its D pin on one) and lists the used ones, and on ``eco-2``'s
DEF it reads ``spare cells measured: 966 free in 66 groups`` and ``spare cells used: 24 (1 AO22,
2 AOI21, 3 INV, 5 NAND2, 3 NAND3, 5 NOR2, 3 NOR3, 1 OAI21, 1 SDFH)``, with the same distances
as the scratch copy. The used flop counts as a register. The block's worst figure is
unchanged, 29.7 um (OAI21, from the map queue), and every unit stays within the bounds of
34.6 um (flop) and 38.9 to 40.1 um (gates). Near the ECO the worst distances grew:

==============  ====================  ===================  ===================
Unit            Type                  before the ECO (um)  spares left (um)
==============  ====================  ===================  ===================
u_regs          NAND3 / NOR3          15.0 / 15.4          26.1 / 25.5
u_ring          INV / NAND3           16.2 / 14.5          24.1 / 24.2
u_rst_sync      NAND3 / NOR3          10.7 / 10.2          21.8 / 21.2
u_gather        NAND3 / NOR3          22.1 / 22.7          26.1 / 25.5
==============  ====================  ===================  ===================

A second ECO in the register node would thus take its three-input gates from groups 11 um
further off than this one did.

Not done
--------

The clear's own cycle is placed, not observed. A ring reset that catches a ``CLEAR`` is not
tested.
