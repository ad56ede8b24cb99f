Run 040: release 1.1
====================

Release 1.1 is release 1.0 with the lock test's noise floor, made as an ECO
on release 1.0's routed database (specification, Reference generator and
Release 1.1 ECO). It was built from a clean checkout of commit 91b1742 by
``make signoff SIGNOFF_ARGS=--record``, which rebuilt release 1.0 from the
frozen scripts, checked its final DEF against run 039's, applied the ECO and
signed the result with the ECO's configuration (``signoff/hoylake_eco.toml``).
The sign-off command gave ``SIGNOFF PASS`` and the project's own checks
passed.

Cause and fix
-------------

With the reset ``LOCK_MIN`` a noisy 1 Hz current kept lock up to 67 frames
after a stop, regressed frames with old weights after it, and locked on noise
alone. The specification's rule ``LOCK_MIN >= 3.5 sigma / sin(w)`` is a bound
on ``V`` alone, ``V >= 3.5 sigma``, and ``V`` follows ``sin(w)`` while the
noise does not, so no single ``LOCK_MIN`` met it across the band. The lock
test now holds ``V`` at 255 or more. Above about 5 Hz the reset ``LOCK_MIN``
gives a larger ``V``, so 10 and 100 Hz behave as in release 1.0.

The floor is built from 31 spare cells of six groups by metal changes alone.
A first version of the layout script moved every reader of ``least[7:0]``,
including the multiplexer that holds ``least``, and the ECO configuration's
``equiv`` check found 8 of 10,331 registers differing on a trial build. The
script now follows each load to the registers that it reaches.

Commands and times
------------------

=======================================================  ====================  ==========
command                                                  where                 time
=======================================================  ====================  ==========
``git clone`` of commit 91b1742, ``build`` empty         a new folder
``make -j 2 signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``  clean checkout     92 min
``make eco-handoff``                                     the same build        22 s
``bash .ci/run`` on a fresh clone of 91b1742             empty ``HOME``        9 min 16 s
``bash .ci/run`` on a fresh clone of 5004bba             empty ``HOME``        8 min 37 s
=======================================================  ====================  ==========

``make signoff`` ran synthesis and the release 1.0 layout (about 3 min), the
patched copy and its synthesis, the ECO (under a minute), the ECO's merged
GDS, sign-off with eight jobs, the tapeout check and the three gate-level
runs. CI passed all seven steps beside the sign-off run (function 393 s,
early 93 s, eco 26 s).

Verdict
-------

.. code-block:: text

   release 1.0 DEF: e226539f900adcdd492cb63c3ec76ce76ec663648e0549a6ed968597f9449262, equal to run 039's
   eco: 31 spare cells from 6 groups, longest connection 376.8 um
   eco: 63 nets routed again
   eco: 0 router violations
   PASS  bench        16 of 16 items passed, 55 s
   PASS  frozen       6 of 6 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  lvs          26 of 26 items passed, 1911 s
   PASS  rtl          7 of 7 items passed, 2237 s
   PASS  ir           2 of 2 items passed, 2637 s
   PASS  gatesim      24 of 24 items passed, 2872 s
   PASS  mutants      2 of 2 items passed, 3263 s
   PASS  drc          3 of 3 items passed, 4439 s
   PASS  faults       12 of 12 items passed, 157 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoylake-eco: 31 passed; not applicable: rebuilt, levels, record
   make signoff: release 1.1 sign-off and own checks passed

Release 1.0's margins are all kept. The slowest path through the new logic
(``least[14]`` to ``wide_b[6]``) has 4.574 ns of setup slack at the slow
corner in the flow's routed timing.

===================================  ===========================  ===========================
figure                               release 1.0 (run 039)        release 1.1 (run 040)
===================================  ===========================  ===========================
setup, slow corner                   +0.884 ns                    +0.884 ns
hold, fast, typical, slow            +0.088, +0.166, +0.275 ns    +0.088, +0.166, +0.275 ns
``clk`` slow                         2.387 to 2.542 ns (0.155)    2.387 to 2.542 ns (0.155)
``clk`` fast                         1.002 to 1.095 ns (0.093)    1.006 to 1.095 ns (0.089)
static drop, VDD and VSS             0.214%, 0.336%               VSS 0.336% (worst rail)
power on the workload                43.09 mW                     43.09 mW
cells placed                         71,332                       71,332
synthesized cells                    57,833                       57,718 (patched RTL)
coverage, lines and branches         99.2%, 98.6%                 99.2%, 98.6%
mutants                              27 of 30, 20 of 20           27 of 30, 20 of 20
faults (mutants of the new logic)    none listed                  12 of 12 caught
bench runs                           9                            12 (25.6 s together)
===================================  ===========================  ===========================

The frozen check counted 0 cells added, removed, resized or moved, and 67
nets whose wires changed: the 63 that the script routed again and four
neighbours that the router moved (``_028173_``, ``_046152_``, ``_047887_``
and ``u_core.u_spi.lock_min[8]``). No clock net's wires changed. The fast
corner's earliest clock arrival moved by 4 ps at ``u_rxref.frame[1]``, which
we put down to the new wires' coupling capacitance beside its clock net. It
was not traced further. The patched RTL synthesizes to 115 fewer cells than
release 1.0's. That netlist serves only the equivalence checks, and the
layout keeps release 1.0's cells.

Own checks on the ECO's layout
------------------------------

.. code-block:: text

   pass  utilization    55.58% of the core at final, fill and decap left out (at most 57%)
   pass  clk slow       10205 flops and 38 SRAM clock pins, 2.387 to 2.542 ns, spread 0.155 ns
   pass  clk fast       10205 flops and 38 SRAM clock pins, 1.006 to 1.095 ns, spread 0.089 ns
   pass  spi_sclk slow  125 flops, 1.118 to 1.135 ns, spread 0.017 ns
   pass  decap          1396886 of 1455732 filler sites hold decap, 96.0% (at least 60%)
   pass  spares         143 groups, farthest of 69616 cells 189.3 um from one (at most 200 um)
   pass  TM2.bR         316 TopMetal2 shapes, 158 of them 5 um or wider, 0 faults
   SCAN PASS, XCHECK PASS, gate-bist: 23 runs passed on build/eco/layout/final.v

The spares check still counts all 143 groups. Six of them now give cells to
the floor, and each keeps at least four free cells.

Release bars
------------

The release bars ran on the same build after ``make signoff``, in a run of
their own, because the sign-off command writes the record and judges a
release only in separate runs. ``signoff/pending`` was empty, and the record
of run 040 (commit e600790, which adds only ``runs/signoff.csv`` to 91b1742)
was in place.

.. code-block:: text

   signoff run signoff/hoylake_eco.toml --release -D build=build -j 8 --out build/signoff/hoylake_eco_release
   PASS  drc          3 of 3 items passed, 2705 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       12 of 12 items passed, 208 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoylake-eco: 32 passed; not applicable: rebuilt, levels
   real  48m42s

``report.json`` of the run gives ``"release": true``. The kit's extra DRC
rules were left out by the sign-off command itself for a design of this
size, and were not run by other means.

Release 1.0 from the same build
-------------------------------

``make signoff-1.0 SIGNOFF_JOBS=8`` then signed release 1.0 from the same
build (its layout is run 039's, byte for byte), after the release 1.0 GDS
was made there (``make gds``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4251 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoylake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: sign-off and own checks passed
   real  72m33s

Not checked
-----------

- The hand-off views were rebuilt from the ECO's layout by ``make
  eco-handoff``, but ``make pinout`` was not run again, since no pad moved.
- The layout script's checks for the hold load and the tie-low each stop it
  on a bad input (design review, R3-6 and R3-7). Its other stops (the count
  of ``least`` registers, a spare left for every gate) were not seen to fire.
