Critical paths of the final layout
==================================

The run records give the worst slack of each mode but not the paths behind it. This record
lists the worst paths of the routed layout of run ``route-5`` and the worst path of each path
class that the specification names as a timing risk. The figures are of run ``paths-2``:
``scripts/critical_paths.tcl`` in openroad on ``route-5``, with the sign-off folder of run
``signoff-8`` (``SIGNOFF_DIR=build/r5/so_layout``), five sessions in 212 seconds, two at a
time. The script writes its report to ``checks/critical_paths.txt`` in the flow folder, with
each session's reports beside it. Figures of ``route-4`` (run ``paths-1``) are kept where they
show what changed. The layout of ``route-6``, with the macro clock gates, is covered in its own
section below (run ``paths-3``).

The script times the final netlist (``final.v``) with the sign-off run's own extraction
(``parasitics/SS.spef`` and ``FF.spef`` of the sign-off folder) and the mode SDCs, one mode and
one corner per session: setup at the slow corner in ``func`` and ``bist``, hold at the fast
corner in all three modes. It takes that extraction only where the sign-off report is of the
same DEF (by its checksum), and the hand-off SPEF of ``views/`` otherwise. Each class is
selected by instances, pins or the SDC's port groups, and the script fails when a selection is
empty, when a class has no timed path in ``func``, or when a report cannot be read.

Agreement with sign-off
-----------------------

Every session's worst slack equals that of the sign-off report of ``signoff-8``
(``build/r5/so_layout/report.json``) to 0.001 ps, the precision of that report::

    Worst slack of each session, against sign-off (build/r5/so_layout/report.json)
    mode   check        here   sign-off difference
    func   setup      90.327     90.327     +0.000
    bist   setup      90.327     90.327     +0.000
    func   hold       12.453     12.453     +0.000
    bist   hold       12.453     12.453     +0.000
    shift  hold       12.453     12.453     +0.000

======  =====  ===================  ===================
Mode    Check  route-4 (paths-1)    route-5 (paths-2)
======  =====  ===================  ===================
func    setup  64.464 ps            90.327 ps
bist    setup  69.348 ps            90.327 ps
func    hold   12.346 ps            12.453 ps
bist    hold   12.346 ps            12.453 ps
shift   hold   12.346 ps            12.453 ps
======  =====  ===================  ===================

Two things had to match sign-off for this, both found on ``route-4``. The kit's clock gate
views (``ICGx*``) pass the clock from CLK to GCLK only under the condition
``(ENA) + (!ENA * SE)``, and read as they are, the timer lost gated clocks in shift mode, among
them those of the program queue buffers. The worst shift hold then read 12.6 ps at
``ring_in[19]`` instead of 12.3 ps. Sign-off reads the sequential views without that
condition, so the script reads copies without it, made in its own folder. The second is the
timer. The layout tool's timer, on the same inputs and script, took 15 seconds for all five
sessions but read 63.8 and 68.7 ps of setup and 12.36 ps of hold on ``route-4``, and up to
19 ps less hold on the output ports, so the script runs in openroad.

On ``route-4`` the hand-off SPEF (the layout tool's extraction) gave a worst setup of 55.5 ps
and a worst hold of 12.1 ps. Only sign-off's extraction reproduces sign-off, so a rerun on a
new layout gives sign-off's figures only after a sign-off run on it. The hand-off SPEF was not
tried on ``route-5``.

Worst paths
-----------

The worst setup path, the same in ``func`` and ``bist``, is the first rank stage of the
extractor, from the fetched group to the block counts::

    Startpoint: u_gather.fetch_bits[66]$_DFFE_PP_
    Endpoint: u_gather.count_block[16]$_DFFE_PP_
        275.562 ^ u_gather.fetch_bits[66]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        361.008 v u_gather.fetch_bits[66]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       1046.243 v _110691_/SN (FAx1_ASAP7_75t_R)
       1218.461 v u_gather.count_block[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       1351.398 ^ u_gather.count_block[16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
          9.287   clock reconvergence pessimism
         90.327   slack (MET)

Its 943 ps from clock to data are a chain of six full adders with NOR, AO21 and inverter
cells between them and an AO32, AND3 and AO331 at the end, which is how synthesis built the
32-bit block count. The capture flop is clocked 35.2 ps before the launch flop. On ``route-4``
the same stage was the worst path of ``bist`` (69.3 ps) and third in ``func``.

The map port's ready is now second, at 96.7 ps. It drives the map queue's count in the same
cycle (``stored_next = stored + mem_write - mem_read``)::

    Startpoint: map_ready (input port clocked by clk)
    Endpoint: u_mapq.stored[7]$_DFF_P_
        278.705 ^ u_gather.scan_start_new[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        723.705 v input external delay
        748.768 v input7194/Y (BUFx3_ASAP7_75t_SL)
        822.849 v hold14206/Y (BUFx2_ASAP7_75t_R)
       1154.183 ^ _100115_/CON (FAx1_ASAP7_75t_SL)
       1200.132   data arrival time
       1296.797   data required time
         96.665   slack (MET)

The 445 ps budget counts from the reference register's arrival (278.7 ps), while
``stored[7]`` is clocked at 239.8 ps, which takes 38.9 ps. Two hold buffers sit on the branch
(``hold11446`` and ``hold14206``, 74.1 ps together, against four and 143.6 ps on ``route-4``),
and the count is a ripple of seven full adder carries (228.4 ps). The next ones are the block
count ``count_block[8]`` at 97.0 ps and ``stored[6]`` at 99.8 ps.

The worst hold path, the same in every mode, is a scan hop between two program queue buffers
that hang on different clock gates::

    Startpoint: g_progq[0].u_progq.buffer_1[30]$_DFF_P_
    Endpoint: g_progq[0].u_progq.buffer_0[24]$_DFF_P_
        116.964 ^ g_progq[0].u_progq.u_buffer_1_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        136.729 ^ g_progq[0].u_progq.buffer_1[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        175.286 v g_progq[0].u_progq.buffer_0[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        137.164 ^ g_progq[0].u_progq.u_buffer_0_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        162.851 ^ g_progq[0].u_progq.buffer_0[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        -16.174   clock reconvergence pessimism
         12.453   slack (MET)

The capture gate's branch is 26.1 ps later than the launch gate's, and the hop has no logic.
It is the same kind of hop as the worst hold path of ``route-4`` (``g_progq[1]``, 12.3 ps).

Path classes
------------

Setup at the slow corner, worst of ``func`` and ``bist``. Register names are given without
the suffix that synthesis adds (``$_DFF_P_`` and the like).

=============  ==========  ====  ====  ============================================================  ===================================================
Class          Slack       Mode  SRAM  Startpoint                                                    End pin
=============  ==========  ====  ====  ============================================================  ===================================================
bank read      109.2 ps    func  yes   ``u_vbm.g_bank[5].u_bank.u_sram.u_macro``                     ``u_vbm.g_bank[5].u_bank.dec_entry[0][6]/D``
row to gather  453.7 ps    func        ``u_vbm.g_bank[6].u_bank.capture_word[12]``                   ``u_gather.fetch_bits[102]/D``
recheck        145.9 ps    func  yes   ``u_vbm.g_bank[5].u_bank.u_sram.u_macro``                     ``u_vbm.rck_hit/D``
macro inputs   132.6 ps    func  yes   ``u_bist.bist_enable``                                        ``u_vbm.g_bank[4].u_bank.u_sram.u_macro/wd_in[104]``
macro inputs   198.6 ps    bist  yes   ``u_vbm.g_bank[6].u_bank.u_sram.u_collar.bist_data``          ``u_vbm.g_bank[6].u_bank.u_sram.u_macro/wd_in[37]``
west in        96.7 ps     func        ``map_ready``                                                 ``u_mapq.stored[7]/D``
west out       329.9 ps    func        ``u_alloc.host_ready``                                        ``host_ready``
east in        250.3 ps    func        ``ch3_cpl[63]``                                               ``u_fold.g_chan[3].u_chan.cpl_prog/D``
east out       309.7 ps    func        ``u_fold.g_chan[2].u_chan.cmd_fields[35]``                    ``ch2_cmd[35]``
ring in        2,564.3 ps  func        ``ring_in[27]``                                               ``u_ring.in_flit[27]/D``
ring out       2,675.0 ps  func        ``u_ring.out_flit[14]``                                       ``ring_out[14]``
test in        344.1 ps    func        ``scan_in[9]``                                                ``u_ring.in_flit[27]/SI``
test out       298.7 ps    func        ``u_age.close_held[0]``                                       ``scan_out[4]``
=============  ==========  ====  ====  ============================================================  ===================================================

Hold at the fast corner, worst of the three modes (``func`` where they are equal, which they are
in every class).

=============  ========  ====  ===================================================  ================================================
Class          Slack     SRAM  Startpoint                                           End pin
=============  ========  ====  ===================================================  ================================================
bank read      189.5 ps  yes   ``u_vbm.g_bank[6].u_bank.u_sram.u_macro``            ``u_vbm.g_bank[6].u_bank.pending_word[115]/D``
row to gather  37.2 ps         ``u_vbm.g_bank[3].u_bank.capture_word[107]``         ``u_gather.fetch_bits[91]/D``
recheck        51.6 ps         ``u_vbm.g_bank[7].u_bank.read_kill``                 ``u_vbm.rck_hit/D``
macro inputs   15.7 ps   yes   ``g_progq[1].u_progq.u_sram.u_collar.bist_addr[2]``  ``g_progq[1].u_progq.u_sram.u_macro/addr_in[2]``
west in        26.5 ps         ``inv_unit[11]``                                     ``u_vbm.inv_held_unit[11]/D``
west out       58.6 ps         ``u_mapq.map_data[17]``                              ``map_data[17]``
east in        19.7 ps         ``ch0_cpl[32]``                                      ``u_fold.g_chan[0].u_chan.read_tag[0]/D``
east out       47.0 ps         ``u_fold.g_chan[1].u_chan.cmd_fields[21]``           ``ch1_cmd[21]``
ring in        13.5 ps         ``ring_in[1]``                                       ``u_ring.in_flit[1]/D``
ring out       48.5 ps         ``u_ring.out_valid``                                 ``ring_out_valid``
test in        19.3 ps         ``scan_in[6]``                                       ``u_age.closed_waiting[0]/SI``
test out       60.3 ps         ``g_progq[3].u_progq.buffer_1[61]``                  ``scan_out[14]``
=============  ========  ====  ===================================================  ================================================

The bank read class takes every path from the eight bank macros, and the recheck class every
path into ``rck_hit``. On ``route-5`` their worst setup paths part. Both start at bank 5's read
data and pass the forwarding merge, but the bank read ends at the bank's report queue entry
(``dec_entry``), which takes the row of an invalidation that changed a bit, while the recheck
goes on through the 128:1 bit select and the 8:1 bank OR to ``rck_hit``. On ``route-4`` both
classes read 119.2 ps on the recheck path. The row class runs from the 1,024 capture flops to
the extractor's inputs. With 454 ps to spare (527 ps on ``route-4``), the 8:1 group muxes at
the banks and the long wires to the extractor, with a third of M7 reserved, are no risk at
this clock. The recheck has no timed path in ``bist``, where the logic is held in reset. In
``shift`` the ports' hold figures are those of ``func``.

Estimates on SRAM views
-----------------------

The SRAM views are characterized at the typical corner only, and the SDC derates them by 10%
in place of a slow or fast view. Every figure marked SRAM above therefore rests on the
typical view and is an estimate: the bank read and recheck setup (109.2 and 145.9 ps), the
macro input setup (132.6 ps in ``func``, 198.6 ps in ``bist``), the bank read hold (189.5 ps)
and the macro input hold (15.7 ps). The worst setup and hold paths of the block pass through no
SRAM.

In the bank read path the macro's clock-to-output is 239.8 ps (218 ps with the 10% derate),
and the macro is clocked 47.4 ps after ``dec_entry``, so 531 ps of the cycle are spent before
the read data leave the macro::

    Startpoint: u_vbm.g_bank[5].u_bank.u_sram.u_macro
    Endpoint: u_vbm.g_bank[5].u_bank.dec_entry[0][6]$_DFFE_PP_
        291.214 ^ u_vbm.g_bank[5].u_bank.u_sram.u_macro/clk (fakeram_256x128)
        531.014 v u_vbm.g_bank[5].u_bank.u_sram.u_macro/rd_out[17] (fakeram_256x128)
       1207.804 v u_vbm.g_bank[5].u_bank.dec_entry[0][6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       1354.774 ^ u_vbm.g_bank[5].u_bank.dec_entry[0][6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        109.188   slack (MET)

The worst path into a macro pin in ``func`` is still the collar select. ``bist_enable`` drives
the 2:1 mux of every macro input pin, and its buffer tree takes 798 ps from the flop's output
to bank 4's ``wd_in[104]``. In ``bist`` the worst macro input is the collar's own write data register of
bank 6 (``bist_data`` to ``wd_in[37]``, 198.6 ps). On ``route-4`` the timer still timed
``map_ready`` into the map queue's ``wen_in`` in ``bist`` (196.1 ps), which it no longer
reports as the worst.

If the clock were raised
------------------------

With the port budgets held at 445 ps and the margin at 3% of the period, the extractor's block
counts reach zero slack at a period of 1,017.9 ps (982 MHz), the map ready path at 1,011.3 ps
(989 MHz) and the bank read at 998.4 ps (1,002 MHz). On ``route-4`` the map ready path was
first, at 1,044.5 ps. From the paths above, the changes to try are these, in that order.

* Build the extractor's block counts as an adder tree of compressors in place of the chain of
  full adders, or move part of the count into the fetch stage.
* Compute the map queue's next count for a read and for no read a cycle ahead, and let
  ``map_ready`` only select between them. That takes the 228 ps carry ripple off the port
  path. Clocking ``u_mapq.stored`` nearer the mean arrival would return part of the 38.9 ps.
* Get slow-corner SRAM views, because the 109 ps of the bank read is an estimate. The macro
  clock pins are already within -4.3 to +26.9 ps of the flops' mean at SS.
* Register the collar select in each collar, as the rest of the BIST broadcast already is, so
  that the select tree gets its own cycle. This changes the BIST start sequence by one cycle
  and must be checked against it.

Hold does not depend on the period. The 12.5 ps scan hops between clock gates and the 13.5 ps
ring inputs stay as they are.

Route-6: the macro clock gates
------------------------------

Run ``paths-3`` is the same report on the layout of run ``route-6`` (commit 5d1f172), in which
every macro clock pin is driven by a clock gate of its own and each fold channel's ``parked``
register sits behind a gate. It ran ``scripts/critical_paths.tcl`` with the sign-off folder of
run ``signoff-14`` (``SIGNOFF_DIR=build/p2/signoff``), five sessions in 242 seconds. The script
now has the class ``macro_gates``, the enable pins (ENA) of the 24 clock gates in the SRAM
wrappers (``*.u_sram.u_*gate.u_icg``). Each session's worst slack again equals sign-off's to
0.001 ps::

    Worst slack of each session, against sign-off (build/p2/signoff/report.json)
    mode   check        here   sign-off difference
    func   setup      42.645     42.645     +0.000
    bist   setup      64.744     64.744     +0.000
    func   hold       12.343     12.343     +0.000
    bist   hold       12.343     12.343     +0.000
    shift  hold       12.343     12.343     +0.000

=====  =====  =================  =================
Mode   Check  route-5 (paths-2)  route-6 (paths-3)
=====  =====  =================  =================
func   setup  90.327 ps          42.645 ps
bist   setup  90.327 ps          64.744 ps
func   hold   12.453 ps          12.343 ps
bist   hold   12.453 ps          12.343 ps
shift  hold   12.453 ps          12.343 ps
=====  =====  =================  =================

The worst setup path is no longer the extractor's block count but the map port's ready, from
the pin into the map queue's count::

    Startpoint: map_ready (input port clocked by clk)
    Endpoint: u_mapq.stored[6]$_DFF_P_
        278.258 ^ u_vbm.g_bank[7].u_bank.g_slot[1].word[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        723.258 v input external delay
        745.639 v input6878/Y (BUFx3_ASAP7_75t_SL)
        786.471 v hold9818/Y (BUFx4_ASAP7_75t_R)
        827.180 v hold9819/Y (BUFx4_ASAP7_75t_R)
        857.123 v _068570_/Y (OR2x2_ASAP7_75t_SL)
        902.680 v hold13036/Y (BUFx4_ASAP7_75t_R)
       1222.446 v _093320_/SN (FAx1_ASAP7_75t_SL)
       1237.674   data arrival time
       1280.319   data required time
         42.645   slack (MET)

Against the same path of ``route-5`` (``map_ready`` to ``stored[7]``, 96.7 ps) it lost 54.0 ps,
and 53.0 ps of that is one more hold buffer. Hold repair left three on the branch, two before
the OR2 as on ``route-5`` and a third after it, 127.1 ps together against 74.1 ps. The rest
nearly cancels. The count logic of the new netlist is 12.4 ps faster in all, although its
ripple of seven full adder carries takes 262.9 ps (228.4 ps on ``route-5``). Against that, the
final NOR2 gives a rising D whose setup time is 12.6 ps longer, and the capture flop is clocked
3.9 ps earlier, 42.3 ps ahead of the reference register.

=============================================  =======================  =======================
Part of the path                               route-5 (``stored[7]``)  route-6 (``stored[6]``)
=============================================  =======================  =======================
reference register clock, start of the 445 ps  278.7 ps                 278.3 ps
pin and input buffer                           25.1 ps                  22.4 ps
hold buffers                                   74.1 ps (two)            127.1 ps (three)
count logic to the D pin                       377.3 ps                 364.9 ps
capture clock, after the edge                  239.8 ps                 235.9 ps
library setup time                             20.6 ps                  33.2 ps
slack                                          96.7 ps                  42.6 ps
=============================================  =======================  =======================

The block count (``u_gather.fetch_bits[64]`` to ``count_block[16]``) is now the worst path of
``bist`` and the third of ``func``, at 64.7 ps against 90.3 ps. Its cells differ in the new
netlist, and its clock to data grew from 943 to 973 ps. In ``bist`` the worst west input is
``inv_valid`` at 143.8 ps, and ``map_ready`` does not limit. So the limit on the clock is now a
port path whose budget is fixed in picoseconds, where on ``route-5`` it was the extractor's
internal logic. The worst hold path, in every mode, is a scan hop in the program queue of
channel 0 (``read_pending`` to ``read_ptr[0]``, 12.3 ps), between two flops on the same leaf
buffer with no logic between them.

Setup at the slow corner, worst of ``func`` and ``bist``, with ``route-5`` (paths-2) for
comparison. The two rows of ``macro gates`` are the worst path of each mode.

=============  ==========  ==========  ====  ====  ====================================================  ========================================================
Class          route-6     route-5     Mode  SRAM  Startpoint                                            End pin
=============  ==========  ==========  ====  ====  ====================================================  ========================================================
bank read      93.0 ps     109.2 ps    func  yes   ``u_vbm.g_bank[3].u_bank.u_sram.u_macro``             ``u_vbm.rck_hit/D``
row to gather  512.5 ps    453.7 ps    func        ``u_vbm.g_bank[4].u_bank.capture_word[17]``           ``u_gather.fetch_bits[12]/D``
recheck        93.0 ps     145.9 ps    func  yes   ``u_vbm.g_bank[3].u_bank.u_sram.u_macro``             ``u_vbm.rck_hit/D``
macro inputs   160.4 ps    132.6 ps    both  yes   ``u_vbm.g_bank[6].u_bank.u_sram.u_collar.bist_data``  ``u_vbm.g_bank[6].u_bank.u_sram.u_macro/wd_in[5]``
macro gates    201.0 ps                func        ``map_ready``                                         ``u_mapq.u_sram.u_read_gate.u_icg/ENA``
macro gates    234.7 ps                bist        ``u_vbm.g_bank[3].u_bank.read_inv``                   ``u_vbm.g_bank[3].u_bank.u_sram.u_clock_gate.u_icg/ENA``
west in        42.6 ps     96.7 ps     func        ``map_ready``                                         ``u_mapq.stored[6]/D``
west out       277.8 ps    329.9 ps    func        ``u_alloc.host_ready``                                ``host_ready``
east in        256.4 ps    250.3 ps    func        ``ch1_cpl[63]``                                       ``u_fold.g_chan[1].u_chan.cpl_prog/D``
east out       299.1 ps    309.7 ps    func        ``u_fold.g_chan[0].u_chan.cmd_fields[9]``             ``ch0_cmd[9]``
ring in        2,642.7 ps  2,564.3 ps  func        ``ring_in[27]``                                       ``u_ring.in_flit[27]/D``
ring out       2,689.2 ps  2,675.0 ps  func        ``u_ring.out_flit[33]``                               ``ring_out[33]``
test in        323.8 ps    344.1 ps    func        ``scan_in[14]``                                       ``g_progq[3].u_progq.write_ptr[6]/SI``
test out       250.1 ps    298.7 ps    func        ``u_mapq.u_sram.u_collar.bist_addr[6]``               ``scan_out[0]``
=============  ==========  ==========  ====  ====  ====================================================  ========================================================

Hold at the fast corner, equal in the three modes in every class (the recheck has no timed path
in ``bist``).

=============  ========  ========  ====  =======================================================  ========================================================
Class          route-6   route-5   SRAM  Startpoint                                               End pin
=============  ========  ========  ====  =======================================================  ========================================================
bank read      200.3 ps  189.5 ps  yes   ``u_vbm.g_bank[6].u_bank.u_sram.u_macro``                ``u_vbm.g_bank[6].u_bank.pending_word[86]/D``
row to gather  25.3 ps   37.2 ps         ``u_vbm.g_bank[6].u_bank.capture_word[78]``              ``u_gather.fetch_bits[118]/D``
recheck        62.1 ps   51.6 ps         ``u_vbm.g_bank[5].u_bank.read_rck``                      ``u_vbm.rck_hit/D``
macro inputs   16.5 ps   15.7 ps   yes   ``g_progq[1].u_progq.u_sram.u_collar.bist_addr[5]``      ``g_progq[1].u_progq.u_sram.u_macro/addr_in[5]``
macro gates    100.6 ps                  ``u_fold.g_chan[3].u_chan.u_sram.u_collar.bist_access``  ``u_fold.g_chan[3].u_chan.u_sram.u_read_gate.u_icg/ENA``
west in        23.0 ps   26.5 ps         ``inv_unit[10]``                                         ``u_vbm.inv_held_unit[10]/D``
west out       54.2 ps   58.6 ps         ``u_mapq.map_data[5]``                                   ``map_data[5]``
east in        13.2 ps   19.7 ps         ``ch3_cpl[37]``                                          ``u_fold.g_chan[3].u_chan.read_tag[5]/D``
east out       42.3 ps   47.0 ps         ``g_progq[2].u_progq.prog_desc[23]``                     ``ch2_prog_desc[23]``
ring in        12.5 ps   13.5 ps         ``ring_in[23]``                                          ``u_ring.in_flit[23]/D``
ring out       46.6 ps   48.5 ps         ``u_ring.out_valid``                                     ``ring_out_valid``
test in        21.9 ps   19.3 ps         ``scan_in[15]``                                          ``g_progq[3].u_progq.buffer_1[62]/SI``
test out       46.7 ps   60.3 ps         ``g_progq[3].u_progq.prog_desc[62]``                     ``scan_out[15]``
=============  ========  ========  ====  =======================================================  ========================================================

The macro gate enables close with no exception, at +201.0 ps in ``func`` and +234.7 ps in
``bist`` at SS and +100.6 ps of hold at FF. The worst enable in ``func`` is that of the map
queue's read port, because ``map_ready`` drives the queue's read enable in the same cycle and
so reaches the gate too. In ``bist`` the worst starts at bank 3's ``read_inv`` flop and ends at
that bank's gate.

The bank read and the recheck now end on the same path, bank 3's read data through the bit
select to ``rck_hit`` (93.0 ps, an estimate on the typical SRAM view), as on ``route-4``. The
gate adds its delay in front of the macro, whose clock pin is reached at 307.5 ps, 73.3 ps
after the capture flop's clock, so 547.3 ps of the cycle are spent before the read data leave
the macro, against 531 ps on ``route-5``. The macro clock pins lie +11.8 to +32.1 ps from the
flops' mean at SS, where ``route-5`` had -4.3 to +26.9 ps. The collar select no longer limits
the macro inputs in ``func``. The worst macro input in both modes is bank 6's BIST write data
register (160.4 ps), 38 ps less than on ``route-5`` in ``bist``.

With the budgets and the 3% margin held as above, the ``map_ready`` path reaches zero slack at
a period of 1,067.0 ps (937 MHz), the block count at 1,044.3 ps (958 MHz) and the bank read at
1,015.1 ps (985 MHz). The second item of the list above, computing the map queue's next count
ahead and letting ``map_ready`` only select, now comes first, since it takes the 263 ps carry
ripple off the path that sets the clock.

Release 1.2: the hold buffers behind map_ready
----------------------------------------------

On ``route-6`` the worst setup path of the block ran from ``map_ready`` into the map queue's
count and carried three hold buffers, 127.1 ps. They were put there by the hold repairs of the
tree stage (two, in front of the OR2) and of the global-route stage (one, after it). A copy of
``route-6`` with the three buffers removed and their nets routed again gave the hold slack at FF
of every branch of the port. Only the map queue macro's read and write enables needed them:
``ren_in`` read +1.3 ps and ``wen_in`` +10.7 ps without them, under the 12 ps margin of the
repair, while every other endpoint kept at least 25 ps. The macro's 50 ps hold time and its
clock, which comes through its own gate at 171.3 ps at FF against the reference register's
137.6 ps, set that need. The repair nevertheless put the delay on the stem, where it serves
most ends, and padded ends that met the margin by a few picoseconds as well.

Inserting one buffer ahead of each enable before the repairs did not help, since the
global-route repair still padded the stem and ``stored[6]``. The flow now marks the nets of
``map_ready``'s setup paths under 200 ps of slack dont_touch while each hold repair runs
(``flow/corners.tcl``, ``port_setup_nets``), so the delay goes on the enables' own branches.
The query stops the stage if it finds no such path.

Run ``paths-4`` is this report on the layout of run ``route-7`` (release 1.2, with the spare
cells), against its sign-off run ``signoff-18``, five sessions in 334 seconds. Every session's
worst slack equals sign-off's. The ``map_ready`` path below is from a session of the timer on
the same netlist and extraction (``report_checks -from map_ready``).

==============================  ===========================  ===========================
Figure                          route-6 (paths-3)            route-7 (paths-4)
==============================  ===========================  ===========================
worst setup at SS, ``func``     +42.6 ps, ``map_ready`` to   +74.8 ps, ``u_gather.``
                                ``u_mapq.stored[6]``         ``fetch_bits[2]`` to
                                                             ``count_block[4]``
worst setup at SS, ``bist``     +64.7 ps                     +74.8 ps, the same path
hold buffers on the worst path  3, 127.1 ps                  none
worst ``map_ready`` setup       +42.6 ps                     +110.8 ps (``stored[7]``)
worst hold at FF                +12.3 ps                     +12.1 ps (``ring_in[8]``)
``macro gates`` hold at FF      +100.6 ps                    +62.8 ps (``map_ready`` to
                                                             the write gate's ENA)
==============================  ===========================  ===========================

The ``map_ready`` path now runs from the input buffer through the OR2, an AO21 and two inverters
into the seven-carry ripple of the count, 459 ps from the pin to the D pin with no hold buffer.
The worst path of both modes is the extractor's block count, whose cells are those of the
unchanged netlist. It has no hold buffer either.

Release 2.0: route-10 at 1.0 ns
-------------------------------

Run ``paths-5`` is this report on the layout of run ``route-10`` (release 2.0, final DEF sha256
5c71a32d...), against its sign-off run ``signoff-31`` (``signoff/scf_1ghz.toml``), on the clean
checkout of commit 617d4a3: five sessions in 222 seconds. Every session's worst slack equals
sign-off's (setup +58.923 ps in ``func`` and ``bist``, hold +12.243 ps in all three modes). The
release 2.0 classes add the extractor's block count, the map queue count, the register decode,
the record after the recheck flops, and each SRAM read path by macro kind. Every figure marked
SRAM has a macro arc, whose view is typical-only, and is an estimate under the corner derates
of ``constraints/clocks.sdc`` (late 1.53 at SS, early 0.70 at FF).

Setup at SS and hold at FF, worst over the modes (``func`` in every row), in ps:

=============  =======  ====  =====  ====  ==================================================  ============================================================
Class          Setup    SRAM  Hold   SRAM  Setup startpoint                                    Setup end pin
=============  =======  ====  =====  ====  ==================================================  ============================================================
bank read      +58.9    yes   128.0  yes   ``u_vbm.g_bank[4].u_bank.u_sram.u_macro``           ``u_vbm.g_bank[4].u_bank.u_sram.u_collar.fail/D``
row to gather  +375.7         37.8         ``u_vbm.g_bank[0].u_bank.capture_word[17]``         ``u_gather.fetch_bits[8]/D``
recheck        +136.8   yes   27.3         ``u_vbm.g_bank[7].u_bank.u_sram.u_macro``           ``u_vbm.g_bank[7].u_bank.rck_hit/D``
record         +293.3         21.3         ``u_vbm.g_bank[3].u_bank.rck_hit``                  ``u_mapq.map_data[63]/D``
block count    +66.4          46.3         ``u_gather.fetch_bits[96]``                         ``u_gather.count_block[22]/D``
map count      +153.3         32.9         ``map_ready``                                       ``u_mapq.stored[0]/D``
reg decode     +217.9         21.4         ``u_regs.select[15]``                               ``u_regs.scan_cycles_max[0]/D``
progq read     +217.4   yes   153.6  yes   ``g_progq[0].u_progq.u_sram.u_macro``               ``g_progq[0].u_progq.u_sram.u_collar.fail/D``
inflight read  +174.7   yes   159.1  yes   ``u_fold.g_chan[0].u_chan.u_sram.u_macro``          ``u_fold.s2_record[9]/D``
age read       +209.9   yes   181.8  yes   ``u_age.u_sram.u_macro``                            ``u_age.count_value[9]/D``
mapq read      +207.1   yes   169.5  yes   ``u_mapq.u_sram.u_macro``                           ``u_mapq.u_sram.u_collar.fail/D``
macro inputs   +70.4    yes   17.6   yes   ``u_bist.bist_enable``                              ``u_fold.g_chan[1].u_chan.u_sram.u_macro/waddr_in[4]``
bank inputs    +144.3   yes   26.8   yes   ``u_bist.bist_enable``                              ``u_vbm.g_bank[5].u_bank.u_sram.u_macro/wd_in[52]``
macro gates    +65.3          73.8         ``map_ready``                                       ``u_mapq.u_sram.u_write_gate.u_icg/ENA``
west in        +65.3          31.6   yes   ``map_ready``                                       ``u_mapq.u_sram.u_write_gate.u_icg/ENA``
west out       +226.3         61.4         ``u_alloc.host_ready``                              ``host_ready``
east in        +123.5         31.6         ``ch3_cpl[63]``                                     ``u_fold.g_chan[3].u_chan.cpl_prog/D``
east out       +220.1         40.5         ``u_fold.g_chan[1].u_chan.cmd_fields[6]``           ``ch1_cmd[6]``
ring in        +2634.9        12.2         ``ring_in[26]``                                     ``u_ring.in_flit[26]/D``
ring out       +2687.9        48.7         ``u_ring.out_flit[3]``                              ``ring_out[3]``
test in        +239.6         32.4         ``scan_in[11]``                                     ``u_ring.in_flit[45]/SI``
test out       +221.1         40.5         ``u_vbm.g_bank[0].u_bank.dec_dead[0]``              ``scan_out[2]``
=============  =======  ====  =====  ====  ==================================================  ============================================================

The block's worst setup path is a bank read into its BIST collar's compare flop: bank 4's macro
is clocked at 272.4 ps, 42.1 ps after the capture flop (230.3 ps), its read data leave 333.5 ps
later under the slow estimate, and an inverter, five OR gates and an AO221 fold the compare
into ``fail``. The functional read of the banks (``recheck``, into ``rck_hit``) has 136.8 ps.
So with the slow estimate the bank collars' compare sets the clock; without the derate (TT
view as is) that path would have about 115 ps more. The worst hold, 12.2 ps at FF, is the ring
node id into its register. Of the four RTL changes, the block count (+66.4 ps) and the
``map_ready`` branch to the map queue's write gate enable (+65.3 ps) come next to the bank read.

Release 2.0.1: the macros' checks at their corners
--------------------------------------------------

Release 2.0.1 keeps route-10's layout and adds the macros' check derates of
``constraints/sram_checks.sdc`` (setup checks 1.73 at SS, hold checks 1.10 at FF, *SCF
specification*, section on clocks). Run ``paths-6`` is this report on route-10's final DEF
(sha256 5c71a32d...) against ``signoff-37`` at 1 GHz, and ``paths-7`` the same at 900 MHz
against ``signoff-38`` (``CORE_PERIOD_PS=1111``), both on commit 5e6add2's scripts with the
constraints of d48de53. Every session's worst slack equals sign-off's in ``paths-6``. The
macros' setup is 86.5 ps at SS where it was 50 ps, and their hold 55 ps at FF where it was 50:

==================  ============  ============  ============  ============
Class               2.0, 1 GHz    2.0.1, 1 GHz  2.0, 900 MHz  2.0.1, 900
==================  ============  ============  ============  ============
macro inputs        +70.4         +33.9         not run       +141.5
bank inputs         +144.3        +107.8        not run       +215.4
record              +293.3        +271.5        not run       +379.1
macro inputs hold   17.6          12.6          not run       12.6
bank inputs hold    26.8          21.8          not run       21.8
west in hold        31.6          26.6          not run       26.6
block's setup       +58.9         +33.9         +166.5        +141.5
==================  ============  ============  ============  ============

The 2.0 column at 900 MHz gives the block's setup of ``signoff-36``; the class report was
not run at 900 MHz for release 2.0. The worst macro input is the same path as at 2.0, ``u_bist.bist_enable``
into a channel slice's in-flight memory (``waddr_in[4]``), and it now sets the block's worst
setup at 1 GHz in ``func``, 25 ps ahead of the bank read into its collar (+58.9). The record
class ends at the map queue macro's write data, whose setup check grew. No path fails. The
expected range was +15 to +28 ps for the macro inputs at a factor of 1.9 to 2.1; the factor
of 1.73 (why the bracket gives less, *SCF specification*) puts them at +33.9 ps, and a factor
of 2.35, the largest ratio of a table point with a typical setup under 10 ps, would have left
about +2.9 ps (70.4 - 50 x 1.35).

The report now times the bank read once more with the bank macros' output slews scaled by the
late derate, which the delay derate leaves unscaled: 58.2 ps against 58.9 ps at 1 GHz, and
165.8 against 166.5 ps at 900 MHz, on ``u_vbm.g_bank[4]`` into its collar's compare flop. It
also writes the slews at every macro pin (2,276 pins, 64 of them the map queue's tied write
mask), and ``make critical-paths`` checks them against the bracket of the setup factor: the
clock pins read 62.2 to 64.9 ps rising and the data pins 19.4 to 154.7 ps, as on
``runs/macro_pin_slews_2.0.tsv``.

Port groups of release 4.1
--------------------------

Run ``paths-8`` is this report on build-41's layout of the requirements' outline (final DEF
sha256 a5e579d9...) against ``signoff-64`` at 1 GHz, and ``paths-9`` the same against
``signoff-65`` at 900 MHz (``CORE_PERIOD_PS=1111``, ``CORE_SETUP_MARGIN_PS=33.4``), both
with the script of d326018 at commit 0c139a0 and two threads. Every session's worst slack
equals sign-off's in both. The port groups' worst slacks, setup at SS and hold at FF, each
in ``func``, which is the worst mode of every port group:

==========  =================  =================  ========  ==============================================
Group       Setup, 1 GHz       Setup, 900 MHz     Hold      Worst setup path; worst hold path
==========  =================  =================  ========  ==============================================
west in     +107.0 (SRAM)      +214.6 (SRAM)      +22.5     ``map_ready`` to the map queue macro's
                                                            ``ren_in``; ``map_ready`` to
                                                            ``u_mapq.map_data[63]``
west out    +210.0             +317.6             +57.1     ``u_alloc.host_ready`` to ``host_ready``;
                                                            ``u_mapq.map_data[5]`` to ``map_data[5]``
east in     +124.4             +232.0             +32.8     ``ch0_cpl[63]`` to ``u_fold.g_chan[0]``'s
                                                            ``cpl_prog``; ``ch1_cpl[17]`` to
                                                            ``u_fold.g_chan[1]``'s ``read_lba[17]``
east out    +199.1             +306.7             +43.2     ``u_fold.g_chan[1]``'s ``cmd_fields[11]`` to
                                                            ``ch1_cmd[11]``;
                                                            ``g_progq[0].u_progq.prog_desc[5]`` to
                                                            ``ch0_prog_desc[5]``
ring in     +2,706.0           +2,706.0           +11.7     ``ring_in[17]`` to ``u_ring.in_flit[17]``;
                                                            ``ring_in[16]`` to ``u_ring.in_flit[16]``
ring out    +2,501.8           +2,501.8           +47.2     ``u_ring.out_flit[28]`` to ``ring_out[28]``;
                                                            ``u_ring.out_valid`` to ``ring_out_valid``
scan in     +233.7             +344.7             +20.5     ``scan_in[9]`` to ``u_ring.out_flit[28]/SI``;
                                                            ``scan_in[13]`` to a collar flop's ``SI``
scan out    +227.2             +334.8             +45.7     ``u_mapq.write_ptr[3]`` to ``scan_out[0]``;
                                                            ``spare_g52_dff_1`` to ``scan_out[15]``
==========  =================  =================  ========  ==============================================

Hold does not change with the grade, and both runs read the same hold figures. The ring
groups' setup does not either, since the ring clock is 200 MHz in both.

Bad inputs
----------

These trials were made on ``route-4``. With a misspelt class (``u_vbm.rck_hitt*`` for the
recheck flop) each session stops at the class, and the run fails::

    critical_paths: the session of func at slow failed (.../critical_paths/func_slow.log):
    critical_paths: class recheck selects nothing with inputs u_vbm.rck_hitt*

With one class report written in the endpoint format, which holds no path, the run fails on
reading it (``critical_paths: cannot read .../func_slow/west_out.rpt``), and no report is
left behind.

Not checked
-----------

The script reads setup at the slow corner and hold at the fast one only. It does not read
setup in ``shift``, setup at the fast or typical corner, or hold at the slow corner, which
sign-off reads. Recovery, removal and clock gating checks are in the sessions' worst slacks
but are no class of their own, and pulse widths are not read. On ``route-6`` a copy of the
script with the ``macro_gates`` pattern misspelt (``u_*gaet``) stopped in its first session
with ``critical_paths: class macro_gates selects nothing with gate_enables
*.u_sram.u_*gaet.u_icg`` and exit code 1.
