Run 044: release 2.0, first clean sign-off
==========================================

The first ``make -j 2 signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` of
release 2.0, from a clean checkout of commit bb2ce44, took 94 minutes. It
built releases 1.0 to 1.2's copies, release 2.0's copy, synthesis, layout and
GDS, and signed the result with ``signoff/hoylake_2_0.toml``. The layout
(final DEF ``6c780076...``) is run 043's second layout.

Verdict
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4342 s
   PASS  lvs          26 of 26 items passed, 1900 s
   PASS  gatesim      24 of 24 items passed, 2792 s
   PASS  mutants      2 of 2 items passed, 3336 s
   PASS  faults       2 of 2 items passed, 55 s
   PASS  slack        60 of 60 items passed, 222 s
   ERROR power        0 of 1 items passed, 99 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
   ERROR ir           0 of 1 items passed, 100 s
   ERROR goals        5 of 7 items passed, 0 s
   SIGNOFF FAIL hoylake-2-0 (not signed off): 27 passed; failed: power, ir, goals
   ...
   SCANOUT FAIL
   gate-scan-out: FAILED
   make signoff: FAILED

Every other check passed: the tapeout check, ``gate-scan`` (shift and
capture of all six chains), ``gate-xcheck``, ``gate-bist`` (23 runs) and
``gate-duty``. Sign-off's slack was +0.874 ns of setup at the slow corner
and +0.053 ns of hold at the fast one, in every mode.

Causes and fixes
----------------

Power and IR. The configuration named the power run as ``test=workload``,
but the design file of release 2.0's copy names every run with its cases
folder (``test=workload,cases=cases``), so no run matched. Commit 4078940
drops the entry, and the power check takes its default, the run whose name
holds ``workload``. Run 045 measured 29.05 mW on the same layout and run 046
the static drop.

Scan output run. The run loads the reset flops with ones and then shifts
with ``test_mode`` low, where every chain end must toggle while ``scan_out``
stays at 0. ``scan_out`` stayed at 0 in every sample, but no chain end was
ever 1 there, so the run could not judge the gates. A probe of the netlist
showed why. With ``test_mode`` low the SPI slave's flops are held in reset
while ``spi_cs_n`` is high, and in release 2.0's chains they lay ahead of
the datapath hold flop (chain 4, positions 629 to 642, before the flop at
666). The flop then shifted in zeros, the datapath reset fell, and every
chain cleared. Release 1.0's chains happened to have no SPI flop ahead of a
reset flop. The stitching now puts the reset flops at the head of their
chains (``SCAN_RESET_FIRST``, release 2.0 only). A first try put the
synchronizer's first stage ahead of its second: the run loads the last
reset flop of a chain with its one only at the first edge after
``test_mode`` falls, so the second stage, which drives the reset, still held
a pattern bit for that cycle, and the chains cleared again. The second stage
now comes first.
