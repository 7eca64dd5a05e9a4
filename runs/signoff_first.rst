First full sign-off of the routed layout
========================================

The first whole run of the sign-off command on the routed layout (build/signoff/full_first,
26 minutes with eight jobs) failed in nine checks. Three of the failures came from the back
end and were fixed in the flow.

Macros on gated clocks
----------------------

The final netlist failed every bench test (``valid unit 00084 skipped before unit 000c6``),
and equivalence reported 17 of the 18 macros' clock pins as different from the synthesized
netlist::

    macros | fail | 17 of 2276 macro inputs differ from the synthesised netlist:
    u_vbm.g_bank[7].u_bank.u_sram.u_macro/clk, ...

The clock tree stage takes the macro clock pins off the net before the tree is built and then
gives each macro a buffer of its own, fed from the same net as the nearest leaf buffer. The
search for leaves went through clock gates, so most macros were hung on gated branches (the
bank row words' gates among them). The search now stops at clock gates. Equivalence, the RTL
comparison and all twelve bench tests on the final netlist then passed.

Hold in shift mode across the ring bridge
-----------------------------------------

Shift mode times both clocks together, while the layout constraints give the ring bridge's
crossings no hold check, so no repair ever saw them::

    hold/shift/SS | fail | -0.042226 ns (at least 0), u_ring.request$_DFFE_PP_/QN to
    u_ring.u_request_sync.stage1$_DFF_P_/D; 25 of 24039 endpoints miss

The ring clock's tree is about 110 ps shorter than the core clock's. The ECO stage now runs a
second time in shift mode and repairs hold there (266 buffers, 503 nets routed again).

A port without a buffer
-----------------------

The electrical check found ``host_valid`` going straight into logic: setup repair after the tree
had taken out its port buffer. The port buffers are now marked do-not-touch before the repairs.

Result
------

The checks that these fixes touch were run again on the new layout
(build/signoff/check2, ``--only equiv,rtl,gatesim,slack,electrical,drc,routing``).

==================================  ================  =================
Item                                first run         after the fixes
==================================  ================  =================
setup, func, SS (ps)                +80.7             +55.7
hold, worst mode and corner (ps)    -42.2 (shift SS)  +11.6
gatesim, final netlist              0 of 12           12 of 12
equiv                               5 of 6            6 of 6
rtl                                 4 of 6            7 of 7
electrical                          18 of 19          19 of 19
drc, M6.W.2 markers                 139               137
==================================  ================  =================

Still failing after the fixes: drc rule M6.W.2 (the M6 pads of the M5 to M8 via stacks of the
power grid are 1.6 um tall against a limit of 0.64 um; a trial of the grid with
``-max_rows 4`` on that connection left none of the 1,890 pads over the limit), the bench on
the synthesized netlist (``ring_out flit 8af08090e317 is neither a forwarded flit nor a response
of this node`` at cycle 5, in all twelve tests), and the record of the run. Power and IR drop
had not run, because the workload failed on the final netlist.
