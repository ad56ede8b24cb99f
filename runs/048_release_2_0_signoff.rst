Run 048: release 2.0, clean sign-off of the release layout
==========================================================

``make -j 2 signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` from a clean
checkout of commit 538a933 took 79 minutes. It rebuilt releases 1.0, 1.1 and
1.2 with the DEFs of runs 039, 040 and 042, built release 2.0's copy,
synthesis, layout and GDS (final DEF ``298c322f...``, equal to run 047's),
and signed it off with ``signoff/hoylake_2_0.toml`` and the release bars.

.. code-block:: text

   release 1.0 DEF: e226539f..., equal to run 039's
   release 1.1 DEF: 12c8b7d5..., equal to run 040's
   release 1.2 DEF: 8e8b9cb5..., equal to run 042's
   PASS  power        4 of 4 items passed, 673 s
   PASS  ir           2 of 2 items passed, 1489 s
   PASS  lvs          26 of 26 items passed, 1860 s
   PASS  gatesim      24 of 24 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 2565 s
   PASS  routing      6 of 6 items passed, 2721 s
   PASS  drc          3 of 3 items passed, 2999 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 82 s
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 22032, recorded as 22036 (within 0.02)
   SIGNOFF FAIL hoylake-2-0 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   SCANOUT PASS
   gate-duty: PASS
   make signoff: FAILED

Every check but the record passed, and so did the tapeout check,
``gate-scan``, ``gate-xcheck``, ``gate-bist`` (23 runs), ``gate-scan-out`` and
``gate-duty``. The record check compared the run with the rows that commit
538a933 held, which run 045 had written on run 044's layout. The release
layout's stitching times four endpoints fewer under exceptions (22,032
against 22,036), and the check holds that count exactly. Run 047 had
recorded the release layout's own figures after this checkout was made
(commit e4c60e3), with 22,032. The release run is therefore run 049, a
clean checkout of that commit.

======================================  ======================  =================
figure                                  release 2.0 (run 048)   release 1.2 (042)
======================================  ======================  =================
setup, slow corner, func and bist       +0.857 ns               +0.884 ns
setup, slow corner, shift               +21.546 ns              +21.262 ns
hold, fast, typical and slow            +0.032, +0.061,         +0.088, +0.166,
                                        +0.101 ns               +0.275 ns
power on the workload                   28.99 mW                39.55 mW
pad cells                               1.33 mW                 1.33 mW
static drop, VDD and VSS                0.290%, 0.279%          0.214%, 0.336%
``clk`` at the slow corner              2.377 to 2.572 ns       2.387 to 2.542 ns
                                        (spread 0.195)          (spread 0.155)
``clk`` at the fast corner              1.007 to 1.112 ns       1.006 to 1.095 ns
                                        (spread 0.105)          (spread 0.089)
utilization at final                    55.81%                  55.8%
decap, spares                           96.2%, 186.4 um         96.0%, 189.3 um
synthesized cells (sign-off)            58,090                  57,718
coverage, lines and branches            99.26%, 96.34%          99.2%, 98.6%
mutants, all and control                27 of 30, 19 of 20      27 of 30, 20 of 20
======================================  ======================  =================
