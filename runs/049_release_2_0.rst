Run 049: release 2.0
====================

Release 2.0 was signed off by ``make -j 2 signoff SIGNOFF_JOBS=14
SIGNOFF_ARGS=--release`` from a clean checkout of commit e4c60e3, whose code
is commit 538a933's and whose ``runs/signoff.csv`` holds run 047's figures
of the release layout. It took 62 minutes on the otherwise idle machine. It
rebuilt releases 1.0, 1.1 and 1.2 and compared their DEFs with runs 039, 040
and 042, built release 2.0's copy, synthesis, layout and GDS (final DEF
``298c322f...``, equal to runs 047 and 048), and signed it off with
``signoff/hoylake_2_0.toml`` and the release bars.

.. code-block:: text

   release 1.0 DEF: e226539f..., equal to run 039's
   release 1.1 DEF: 12c8b7d5..., equal to run 040's
   release 1.2 DEF: 8e8b9cb5..., equal to run 042's
   PASS  power        4 of 4 items passed, 620 s
   PASS  ir           2 of 2 items passed, 989 s
   PASS  mutants      2 of 2 items passed, 1070 s
   PASS  lvs          26 of 26 items passed, 1757 s
   PASS  routing      6 of 6 items passed, 2223 s
   PASS  drc          3 of 3 items passed, 2583 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 60 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoylake-2-0: 31 passed; not applicable: frozen, rebuilt, levels
   SCAN PASS
   XCHECK PASS
   gate-bist: 23 runs passed on build/r2/layout/final.v
   SCANOUT PASS
   gate-duty: PASS
   make signoff: release 2.0 sign-off and own checks passed

The gate-bist line gives the netlist's path relative to the clone, where the
log named the clone's folder on the machine.

The report's ``release`` field is true, and ``signoff/pending`` is empty.
The figures are run 048's, since the layout is the same: setup +0.857 ns at
the slow corner, hold +0.032 ns at the fast one, 28.99 mW on the workload
(goal 32.0 mW), pads 1.33 mW (goal 1.4 mW), static drop 0.290% on VDD and
0.279% on VSS, DRC and LVS clean, coverage 99.26% of lines and 96.34% of
branches, mutants 27 of 30 and 19 of 20, faults 2 of 2
(``runs/048_release_2_0_signoff.rst`` has the table beside release 1.2).

Run 048, the same command on commit 538a933, failed only its record check,
because that commit still held the rows of an earlier layout.
