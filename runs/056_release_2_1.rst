Run 056: release 2.1, release run
=================================

A clean checkout of commit c26a326 ran ``make -j 2 signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--release`` in a new folder (76 min). It rebuilt release 2.0
with run 049's final DEF, applied the ECO of run 055, and sign-off passed
with the release bars: the report's ``release`` field is true, every check
ran, and the record check found the run within its bounds of run 055's
rows. The tapeout check, the scan shift, unknown-output and scan output
runs, the 23 BIST runs and the gate-duty check passed on the ECO's final
netlist.

.. code-block:: text

   release 2.0 DEF: 298c322f5672e67bbeb96d7ce81f9765521c25ed67213d1082b9d410e7aec680, equal to run 049's
   PASS  frozen       7 of 7 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 742 s
   PASS  rtl          7 of 7 items passed, 1467 s
   PASS  lvs          26 of 26 items passed, 1975 s
   PASS  drc          3 of 3 items passed, 3143 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 83 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoylake-2-1: 32 passed; not applicable: rebuilt, levels
   pass  utilization    53.52% of a 2540.16 x 2540.16 um core; one step larger 52.27%, smaller 54.82%; target 53% on the nearest square, at scan_swap
   pass  utilization    55.81% of the core at final, fill and decap left out (at most 57%)
   pass  clk slow       10225 flops and 38 SRAM clock pins, 2.377 to 2.572 ns, spread 0.195 ns
   SCAN PASS
   XCHECK PASS
   gate-bist: 23 runs passed on build/r21/layout/final.v
   SCANOUT PASS
   gate-duty: PASS
   make signoff: release 2.1 sign-off and own checks passed

The tapeout and gate-bist lines are shortened. ``signoff/pending`` held
release 3.0's three rows (its die goal under its own configuration's name,
and its utilization and scan output misses under keys of the project's own);
they name nothing of release 2.1, and the release bars passed with them.
The kit's extra DRC rules, which the release run leaves out, ran clean on the
same GDS in run 055.
