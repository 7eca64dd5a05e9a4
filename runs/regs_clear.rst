Register clear unit test
========================

The locked bench never lands a ``CLEAR`` on a counter in the cycle of one of its events, and a
mutant that zeroes ``INVALIDATIONS`` in the clear branch, without that cycle's event, passed
all 16 of its runs (``doc/design_review.rst``, Open points). The bench cannot take a new test
in release 2.0, so ``scripts/regs_clear_tb.sv`` is an own unit test of ``scf_regs`` alone,
beside it: ``make regs-test``, one of the landing checks of ``make ci``.

What it checks
--------------

The expected values come from the *SCF register map* (register table, sections Counters and
Pool empty flag with its table and its ``0x0000_12C8`` example) and from the *SCF
specification*, section Ring node, registers and BIST (the access timing, and "a counter that
is cleared loads its event of that cycle alone"). The test drives the module's ports with the
bridge's timing (``acc_next`` with the address one cycle ahead of ``acc_valid``, read data taken
in the access cycle) and checks:

* for each of the six counters (0x08 to 0x0D), one event at each input cycle from three before
  to one after a ``CLEAR`` write of 1, and three events in a row across the clear;
* that a counter moves one cycle after its event, a clear with no event, and events with no
  clear;
* which registers each ``CLEAR`` bit clears: bits 0, 1 and 2 alone, bits 3 to 15 (ignored), all
  32 bits, and that ``CLEAR`` reads 0;
* ``SCAN_CYCLES_MAX`` keeping its maximum and clearing;
* ``STATUS.pool_empty_seen`` against the rows of the register map's table, but for BIST mode;
  the reset rows only as a core reset on the unit's ``rst``;
* ``acc_error`` low on every access.

It ends with an error on any mismatch, and fails with "no checks ran" where no check was
counted.

Runs
----

On the RTL of commit fb3b91d the test prints ``PASS regs_clear_tb: 1063 checks`` and ends
with 0. Copies of ``rtl/scf_regs.v`` with one line changed each make it fail, through ``make
regs-test REGS_TEST_FILES=...`` with the copy in place of the RTL file:

* line 203, ``invalidations <= {31'd0, inv_event};`` made ``invalidations <= 32'd0;``:
  ``INVALIDATIONS event at clear -1, cycle 49: read 0x00000000, expected 0x00000001``;
* line 205, ``map_drops <= {31'd0, drop_event};`` made ``map_drops <= 32'd0;``:
  ``MAP_DROPS event at clear -1, cycle 55: read 0x00000000, expected 0x00000001``;
* line 238, the flag's clear made to win over its set,
  ``~clear_flag & ((free_stripes == 9'd0) | pool_empty_seen)``:
  ``STATUS, zero count at clear 0, cycle 46: read 0x000002c8, expected 0x000012c8``.

Each ended with exit code 1 from the simulator and 2 from make. A copy of the test that
counts no check ended with "no checks ran" and exit code 1.

Not covered
-----------

* A scan result in the cycle of a ``CLEAR`` bit 1: the documents do not say which wins, so the
  test keeps scan results five cycles away from the clear.
* BIST mode, a counter's wrap at 32 bits, the policy registers and the read-only error path.
* Accesses stand three or more cycles apart, not at the bridge's own spacing.
* Unit level only: no ring flits, no clock crossing, no other unit. The meaning of the
  ``rec_left`` and ``rec_update`` pair and of ``stripe_empty`` is taken from the port names and
  the specification's fold section.
