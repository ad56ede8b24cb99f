Run 054: release 3.0, release run
=================================

A clean checkout of commit ba46950 ran ``make -j 2 signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--release`` in a new folder (61 min). It built release 3.0 with
the final DEF of runs 051 and 052 (SHA-256 ``602038ed...``) and a GDS with
the new GatPoly fill (16.9% of the die), and sign-off passed with the
release bars. The tapeout check, the scan shift run, the unknown-output
run, the 23 BIST runs and the gate-duty check passed on its final netlist.
The scan output run failed as in run 052, so ``make signoff`` ended FAILED.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 189 s
   PASS  power        4 of 4 items passed, 578 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  lvs          26 of 26 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 2179 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoylake-3-0: 31 passed; not applicable: frozen, rebuilt, levels
   pass  clk slow       10225 flops and 38 SRAM clock pins, 2.608 to 2.786 ns, spread 0.178 ns
   pass  spares         123 groups, farthest of 71660 cells 190.0 um from one (at most 200 um)
   SCAN PASS
   XCHECK PASS
   gate-bist: 23 runs passed on build/r3/layout/final.v
   scanout: capture, 42 samples, 0 wrong, chain ends at 1 in 16 10 24 20 30 5
   ERROR: tb/gate/scan_out_hold_tb.sv:185: capture: end of chain 4 at 1 in 30 samples and at 0 in 0
   SCANOUT FAIL
   gate-scan-out: FAILED
   gate-duty: PASS
   make signoff: FAILED

The tapeout and gate-bist lines are shortened, and the gate-bist line gives
the netlist's path relative to the clone. The report's ``release`` field is
true, and ``signoff/pending`` is empty. A row for the scan output run's miss
(``hoylake-3-0:gate-scan-out``) was tried there afterwards, but sign-off
then stops with ``SIGNOFF ERROR: signoff/pending: hoylake-3-0:gate-scan-out
must name one check of this configuration``, so the miss is listed in the
README instead.

Run 052 ran the kit's extra DRC rules on the same layout before the GatPoly
fill, and they found nothing. On the filled GDS they were not run, and the
maximal deck's GFil.a, GFil.b, GFil.c, GFil.f and GFil.j (widths, spaces and
end caps of GatPoly:filler) stand unchecked there. The fill keeps them by
construction: strips 2.4 um wide, at least 1.2 um apart, ending 0.2 um past
each Activ:filler square, 1.1 um from TRANS.

Figures beside release 2.0
--------------------------

=============================  ==========================  ==========================
figure                         release 3.0, runs 052, 054  release 2.0, runs 048, 049
=============================  ==========================  ==========================
die                            8,962,599 um2               10,666,233 um2
core                           2,268.00 um square          2,540.16 um square
utilization, start and final   67.13%, 70.00%              53.52%, 55.81%
setup, slow                    +0.946 ns                   +0.857 ns
hold, fast, typical, slow      +0.084, +0.135, +0.227 ns   +0.032, +0.061, +0.101 ns
static drop, VDD and VSS       0.21%, 0.23%                0.290%, 0.279%
``clk`` spread, slow and fast  0.178, 0.095 ns             0.195, 0.105 ns
``clk`` arrival, slow          2.608 to 2.786 ns           2.377 to 2.572 ns
decap, spares                  92.4%, 190.0 um             96.2%, 186.4 um
power, pads                    29.35, 1.33 mW              28.99, 1.33 mW
=============================  ==========================  ==========================

Hold at the fast corner is +0.084 ns against release 2.0's +0.032 ns. Its
thinnest paths, into the north SRAMs, are repaired on the balanced tree
(run 051). Power by unit is in the integration notes.
