Wrong-version landing check
===========================

Wrong versions of the RTL that the bench must catch are kept as patches in ``scripts/wrong/``,
one ``NAME.patch`` each, written by ``git diff`` from the repository root against the release
2.0 code. Each has a row in ``scripts/wrong/versions.tsv``: its name, the file it changes, that
file's sha256 before the patch, the one bench run that must fail (a plusargs entry of
``design.json``) and a short description. ``make wrong-versions`` is a step of ``make ci`` and
checks every row on a copy of the repository. At commit 0f97b8b the table holds one row,
``bank_no_kill``: the recheck bit of ``scf_vbm_bank.v`` loaded without the kill, the "no kill"
mutant of ``runs/recheck_stage.rst``, which the 2.0 bench catches in ``+test=race +then=burst``
alone.

How a row is judged
-------------------

The copy is taken from the git index with ``git checkout-index --all``, that is the tracked
files as committed plus what is staged. Untracked files and unstaged edits never reach it, and
a new patch and its row can be tried once they are staged. The table and the patches are read
from the same snapshot, and every row gets a copy of its own under ``$(BUILD)/wrong/rows/``.
A row passes only when each of these steps holds, in this order:

=============  ==============================================================================
Cause          The row fails when
=============  ==============================================================================
table          the row is malformed, its file is not a design file of ``design.json``, its run
               is not one of the bench's plusargs entries, or its patch is not in the index
stale          the file's sha256 in the copy is not the row's
inexact        the patch names another file, or a hunk's old lines are not at the line its
               header gives, or the patch tool reports an offset, fuzz, reject or reversed hunk
no change      the patch holds no hunk, or the file's sha256 is the same after it
build          the bench does not build on the patched copy
time-out       the build or the run takes more than 60 s
crash          the run ends with a status other than 0
no result      the run prints no ``BENCH PASS`` or ``BENCH FAIL`` line
passed         the run prints ``BENCH PASS``, so the bench missed the version
baseline       the same run does not end in ``BENCH PASS`` alone on the unpatched copy
=============  ==============================================================================

Each hunk is matched at its own line by the script before ``patch -p1 --fuzz=0`` applies it,
because the patch tool alone takes a moved hunk at an offset and ends with 0. On a copy of the
index with ``scripts/wrong/bad/offset.patch`` it printed ``Hunk #1 succeeded at 274 (offset 4
lines).`` and exit code 0.

The baseline step guards the other direction. A run that already fails on the RTL of the
copy, such as a new test that finds a fault in the released RTL, would otherwise count every
wrong version of that run as caught. It runs once per named run, beside the rows.

The bench is built and run by the simulator through ``SIMULATE_BENCH_BUILD`` and
``SIMULATE_BENCH`` (``tools/``), one thread a process, at most four processes at a time. The
build elaborates the bench alone, so a patch that breaks the build is told from a run that
crashes. The run takes the files the sign-off command takes: the design and bench files and
include folders of ``design.json``, the models that ``signoff/scf_1ghz.toml`` lists for each
macro, the kit's flip-flop model for the clock gate wrapper, and ``+period_ns=1`` after the
row's plusargs. A time-out ends the whole process group. The 60 s limit is about three times
the longest 2.0 run seen with four runs side by side (``+test=full``, 21.2 s, table below).

Runs
----

All runs below are on commit 0f97b8b, whose ``rtl/``, ``tb/`` and ``design.json`` are those of
fb3b91d (release 2.0 code). ``make -s wrong-versions`` ended with 0 in 1.9 s::

    wrong-versions: unpatched, +test=race +then=burst: BENCH PASS
    wrong-versions: bank_no_kill: CAUGHT by +test=race +then=burst: BENCH FAIL cycle 8439:
      update for unit 00d1a invalidated at 8411, completion at 8433 (1.3 s)
    wrong-versions: 1 of 1 caught, 0 failed, 1.4 s

``make -s wrong-versions-bad`` runs the check once per row of ``scripts/wrong/bad/versions.tsv``
(``--only NAME``) and passes only when each run ends with a non-zero status and the row's line
gives the cause that ``scripts/wrong/bad/expected.tsv`` names. It ended with 0 in 5.9 s:

===============  =========  =====================================================================
Bad input        Cause      The check's line
===============  =========  =====================================================================
stale_hash       stale      ``rtl/scf_vbm_bank.v is 336bf6347448..., the row records
                            3d0e13a3703c...`` (the patch and hash of the bank at a0ca41a,
                            before the recheck flop)
stale_context    inexact    ``hunk 1 does not match rtl/scf_vbm_bank.v at line 269`` (the same
                            patch with the hash brought up to date)
offset           inexact    ``hunk 1 does not match rtl/scf_vbm_bank.v at line 270`` (the
                            no-kill hunk four lines early)
build_break      build      ``status 1: rtl/scf_vbm_bank.v:277: error: read_kil is not declared``
no_change        no change  ``rtl/scf_vbm_bank.v is the same after the patch`` (the removed and
                            added lines are the same)
empty            no change  ``the patch holds no hunk`` (an empty file)
missed           passed     ``the run printed BENCH PASS, so the bench missed this version``
                            (no kill against ``+test=reset_ring``)
===============  =========  =====================================================================

The whole bad table in one run of the script ended with 1, ``0 of 7 caught, 7 failed``, in
2.0 s. The bad-input target was itself seen to fail: with ``build_break`` staged as expecting
``stale`` it printed ``bad input build_break: expected FAIL stale, got status 1: ...`` and make
ended with 2, and with the ``empty`` row taken out of the staged ``expected.tsv`` it printed
``expected.tsv must name every bad row once`` and ended with 2.

The remaining causes were seen once each by hand, all ending with a non-zero status:

* ``make -s wrong-versions WRONG_TIMEOUT=1``: ``bank_no_kill: FAIL time-out: run ran over 1 s``,
  and the baseline ``time-out on the unpatched copy``, in 1.7 s. No simulator process was left.
* The script with ``--run-command false``: ``bank_no_kill: FAIL crash: the run ended with
  status 1``.
* A clone of the branch with the no-kill edit staged in ``rtl/scf_vbm_bank.v`` and a row
  ``comment_only`` that changes a comment of that file: ``bank_no_kill: FAIL stale:
  rtl/scf_vbm_bank.v is 1ef5f55e0645..., the row records 336bf6347448...`` and ``comment_only:
  FAIL baseline: the run fails on the unpatched copy too: BENCH FAIL cycle 8439: ...``. Without
  the baseline step the comment edit would have counted as caught.

The "no result" cause was not seen, since the bench prints a result line on every path that
was run.

The 12 runs under the simulator
-------------------------------

The 12 plusargs entries of ``design.json`` were run once by hand with the command of
``SIMULATE_BENCH``, four side by side, on the RTL of fb3b91d and on the copy with
``bank_no_kill.patch``. Times are wall seconds of each run.

==================================================  ===================  ======================
Run                                                 fb3b91d              no kill
==================================================  ===================  ======================
``+test=workload``                                  PASS, 11.3           PASS, 8.1
``+test=race +then=burst``                          PASS, 3.1            FAIL (4 errors), 2.7
``+test=full``                                      PASS, 21.2           PASS, 12.4
``+test=stop``                                      PASS, 3.1            PASS, 3.3
``+test=reset_core``                                PASS, 3.6            PASS, 3.2
``+test=reset_ring``                                PASS, 2.0            PASS, 1.8
``+test=reset_both +seed=3``                        PASS, 3.4            PASS, 2.1
``+test=bist``, bank 5 stuck bit                    PASS, 3.2            PASS, 1.6
``+test=bist``, channel 2 stuck bit                 PASS, 2.9            PASS, 1.5
``+test=inv_stream``                                PASS, 11.6           PASS, 6.3
``+test=pool_empty``                                PASS, 15.9           PASS, 14.2
``+test=random +seed=2``                            PASS, 5.5            PASS, 3.7
==================================================  ===================  ======================

The simulator agrees with the sign-off's bench on this mutant: only the race run with
``then=burst`` catches it (``runs/recheck_stage.rst``).

Time in CI
----------

==============================================  ======  ==========================================
Step                                            Time    Note
==============================================  ======  ==========================================
``make -s wrong-versions``                      1.9 s   one row, with its baseline beside it
``make -s wrong-versions-bad``                  5.9 s   seven fixtures in turn, one simulator run
                                                        each for ``build_break`` and ``missed``
==============================================  ======  ==========================================

A row costs a build (0.1 to 0.2 s) and its run, and a named run costs one more run on the
unpatched copy. Four rows of four different runs make eight runs on the four slots, so the
step should take about two of its slowest runs, some 45 s if ``+test=full`` is among them.
This is an estimate, not a run.

Not covered
-----------

* The three wrong banks and the ``INVALIDATIONS`` mutant were not yet in the table at 0f97b8b.
  Only ``bank_no_kill`` and the bad fixtures have been through the check.
* The check builds the bench with the simulator, while the sign-off command builds it with
  another tool. A patch that builds in one and not the other was not tried.
* The hash covers the patched file alone. An edit of another file can make a kept version pass
  its run, which the check then reports as ``passed``, but it cannot make the patch stale.
* Any edit of a patched file, even one far from the hunks, makes its rows stale, and their
  patches and hashes must be written again.
* The top, timescale and include folders of the command are read from the working tree's
  ``design.json``, the file lists from the index. The two differ only while ``design.json`` has
  unstaged edits.

All six rows on main
--------------------

With the recheck and port tests merged, the table holds six rows: the no-kill bank, the
three wrong banks of the recheck stage, the ``INVALIDATIONS`` mutant and the late scan mask.
``make -s wrong-versions`` on commit dbaa039, 18.0 s with four runs side by side::

    wrong-versions: bank_no_kill: CAUGHT by +test=race +then=burst: BENCH FAIL cycle 8439: update for unit 00d1a invalidated at 8411, recheck issued in 8435 (7.1 s)
    wrong-versions: merge_after_flop: CAUGHT by +test=stop +then=recheck: BENCH FAIL cycle 27165: update for unit 00008 invalidated at 27158, recheck issued in 27161 (6.4 s)
    wrong-versions: no_forward: CAUGHT by +test=stop +then=recheck: BENCH FAIL cycle 27165: update for unit 00008 invalidated at 27158, recheck issued in 27161 (3.9 s)
    wrong-versions: late_kill: CAUGHT by +test=stop +then=recheck: BENCH FAIL cycle 27197: update for unit 00010 invalidated at 27191, recheck issued in 27193 (3.2 s)
    wrong-versions: regs_inv_clear: CAUGHT by +test=reset_core +then=clear_ports: BENCH FAIL cycle 50467: CLEAR cut at edge 50115, INVALIDATIONS event at 50114: register 09 reads 329, expected 330 from the port transfers since edge 50115 (5.4 s)
    wrong-versions: scan_mask_late: CAUGHT by +test=pool_empty +then=scan_race: BENCH FAIL cycle 296684: valid unit 00025 skipped before unit 00026 (18.0 s)
    wrong-versions: 6 of 6 caught, 0 failed, 18.0 s

Each unpatched run printed BENCH PASS first. The no-kill bank's first failing record is now
reported against its recheck cycle, since the reference judges that completion exactly.

Once the new tests ran after ``reset_ring``, the bad input ``missed`` named a run that no longer
stood alone in ``design.json``, and ``make wrong-versions-bad`` failed on it (``FAIL table:
'+test=reset_ring' is not a bench run of design.json``), as it should. Its run is now
``+test=full``: of the other entries tried, ``workload``, ``random``, ``reset_both`` and both
``bist`` runs catch the no-kill bank under the exact recheck reference, while ``full`` and
``inv_stream`` do not. The bad table then gave seven expected failures again.
