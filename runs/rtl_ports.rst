RTL output checks
=================

The top of the RTL drives ``scan_out`` 0, since the chains are inserted in the layout
(*SCF interface*, section Scan). With that line removed, ``scan_out`` has no driver in the RTL.
On a copy of commit a5ee9a9 with the line removed, the sign-off's design and bench groups
(``--only design,bench`` of ``signoff/scf_1ghz.toml``) passed 14 of 14 and 16 of 16 items. No
landing check of that commit judges the port:

* the locked bench runs in two states, in Verilator. Verilator 5.046 with the bench's build
  options (``--binary --timing``) showed an output with no driver as 0, on a four-bit example
  made for this record and not kept, so on the RTL such a ``scan_out`` reads as the specified 0. On the netlists
  ``scan_out`` carries the chains, so the bench does not judge it at all;
* equivalence takes ``scan_out`` off both sides, since the layout drives it from the chains;
* the reset check on the final netlist (``scripts/reset_x_tb.sv``) leaves it open and is not a
  landing check.

What happens to the netlist of such an RTL was not run. The scan stitch connects each
``scan_out`` bit to its chain's last flop and removes a tie cell where it finds one, so the
layout would stitch the same way.

Two own checks now see it, both landing checks of ``make ci``, on the RTL files of the base
and of the wide derivative, which share ``rtl/scf.v``:

* ``make rtl-ports-test``: a four-state run of ``scf`` (``scripts/rtl_ports_tb.sv``), with
  every input idle, both resets asserted and released, the 128 cycles of initialization, idle
  cycles, then 64 cycles with ``scan_en`` and ``test_mode`` high and ``scan_in`` toggling. It
  samples every output before each rising core clock edge, from the first edge on, and fails
  where ``scan_out`` is not ``16'h0000`` or where any bit of any of the 27 outputs is z.
* ``make lint``: the lint of the RTL under its chip rules, which refuse an undriven signal, a
  second driver and a loop among other things (``tools/README.rst``, section RTL lint).

Their bad input is ``tests/cases/rtl_ports/scan_out_untied.patch``, the top with the line
removed, applied exactly to a copy: ``make rtl-ports-test-bad`` and ``make lint-bad`` each pass
only where that copy fails for an undriven ``scan_out``.

Runs
----

On the RTL of commit a5ee9a9, in the session that added the checks:

* ``make rtl-ports-test`` printed ``PASS rtl_ports_tb: 295 samples (64 in shift), scan_out 0
  and no output z in each`` for the base and for the wide files, in about 1 s together;
* ``make lint`` ended with status 0 on both, with one warning on ``rtl/scf_fold.v`` line 112 (a
  port joined to a part of a net);
* ``make rtl-ports-test-bad`` printed ``FAIL rtl_ports_tb: 295 samples (64 in shift), scan_out
  not 0 in 295``, with ``scan_out has a z bit in 295 of 295 samples``;
* ``make lint-bad`` failed the copy on ``scf.scan_out[15:0]``, used with no driver.

Three more copies of ``rtl/scf.v`` with one line changed were run by hand and not kept:

* ``scan_out`` driven ``16'd1``: the run fails, ``scan_out not 0 in 295``; the lint passes it;
* ``scan_out`` driven from ``scan_in``: the run fails in the 64 shift samples and the 7 after
  them, where ``scan_in`` holds its last value; the lint passes it;
* the line that drives ``ch3_cmd`` removed: the run fails, ``ch3_cmd has a z bit in 295 of 295
  samples``, and so does the lint.

Not covered
-----------

* X is not judged: an output that is unknown after reset is the reset check's, on the final
  netlist (``make backend-checks``), for the control outputs only.
* Only the idle block is run, with no traffic.
* The run does not see a driver of the wrong value on an output other than ``scan_out``; that is
  the bench's.
