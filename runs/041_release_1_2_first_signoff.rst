Run 041: release 1.2, first clean sign-off
==========================================

Release 1.2 is release 1.1 with the six scan outputs held at 0 outside
test, made as an ECO on release 1.1's routed database (specification, Test
and Release 1.2 ECO). Run 041 was the first ``make -j 2 signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` from a clean checkout of commit 431bb6f. It rebuilt
release 1.0 and release 1.1, found both DEFs equal to runs 039's and 040's,
applied the ECO and signed the result with ``signoff/hoylake_scan_hold.toml``.
It ended with ``SIGNOFF FAIL`` on the faults check alone, after 110 minutes.
Every own check after it passed.

A clean run of commit 67e9281 had been started before it and was stopped
while sign-off ran, once the review's fixes (design review, R4-1 to R4-5)
had changed the ECO script's checks and the bench patch. Its results are not
used.

Cause and fix
-------------

.. code-block:: text

   ERROR faults       1 of 2 items passed, 1237 s
           error scan_out_hold_scan_en: the command fails without the fault:
           make[2]: *** [tb/gate/gate.mk:117: gate-scan-out] Error 1
   SIGNOFF FAIL hoylake-scan-hold (not signed off): 30 passed; failed: faults;
   not applicable: rebuilt, levels, record

The fault ``scan_out_hold_scan_en`` is caught by an own command, ``make
hold-gate-scan-out``, which the faults check also runs on a copy without the
fault and expects to pass there. The build folder is over 3 GB, so the
sign-off command copies a built file of over 1 MB only if a check reads it
or a fault names it. The fault named the ECO's start database, which its own
build step needs, and the fault's copy then wrote its own final netlist. The
copy without the fault has no build step, so it had no
``build/scan_hold/layout/final.v``, and the simulator stopped at once. In a
scratch checkout with a small build folder both copies held every file,
which is why the fault passed there in 96 s. The fault now also names the
final netlist. In run 041's own checkout and build, a scratch configuration
that held this fault alone then gave ``PASS faults 1 of 1 items passed,
75 s``.

The other fault, ``scan_out_hold_ungated``, was caught by ``gatesim`` on the
final netlist (``ERROR scan_out is 010000 with test_mode and scan_en low``).

Figures
-------

Every other check passed, with these figures. They equal those of run 042,
which signed the release (``runs/042_release_1_2.rst``).

.. code-block:: text

   release 1.0 DEF: e226539f900adcdd492cb63c3ec76ce76ec663648e0549a6ed968597f9449262, equal to run 039's
   release 1.1 DEF: 12c8b7d5b6a53e419421bd73a773e5016d85b0eaddfbb9be2122468365d3cd6a, equal to run 040's
   eco: 6 spare cells from 6 groups, longest new input connection 1186.1 um
   eco: 22 nets routed again
   eco: 0 router violations
   PASS  frozen       6 of 6 items passed, 306 s
   PASS  power        4 of 4 items passed, 1104 s
   PASS  gatesim      24 of 24 items passed, 2707 s
   PASS  drc          3 of 3 items passed, 4385 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SCANOUT PASS

Its record rows for ``hoylake-scan-hold`` were committed as
``runs/signoff.csv`` (commit 3353d2b), with the fault's fix.
