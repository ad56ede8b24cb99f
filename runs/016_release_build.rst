Run 016 from a clean checkout: make signoff, failed on five Metal1 spacings
==========================================================================

Run 016 is the layout of the designed clock tree and of the SRAM pin edges
of run 013 (commit 91a8eaf). It was built again from a clean checkout of
commit 3977e15, with ``build/`` an empty folder, by one command:

.. code-block:: text

   git clone /work/main /work/clean; cd /work/clean
   make signoff SIGNOFF_ARGS=--record          125 min 22 s, exit 2

Synthesis, the layout, the final database and the routed timing came out
byte for byte as in the first build of run 016 (the same netlist and DEF, and
the same summaries). The GDS merge took about 14 minutes and the sign-off
command 107 minutes with four jobs.

Verdict
-------

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1097 s
   PASS  clocks       21 of 21 items passed, 4535 s
   PASS  lvs          26 of 26 items passed, 3081 s
   PASS  ir           2 of 2 items passed, 5692 s
   PASS  gatesim      18 of 18 items passed, 5734 s
   PASS  mutants      2 of 2 items passed, 6168 s
   FAIL  drc          3 of 4 items passed, 6551 s
         fail rule/M1.e: 5 of '5.16. M1.e Min. space of Metal1 lines if, at
         least one line is wider than 0.15 um and the parallel run is more
         than 1.0 um is 0.22 um' at (866.82, 2058.60) in hoylake_chip, ...
   SIGNOFF FAIL hoylake (not signed off): 28 passed; failed: drc; not
   applicable: frozen, rebuilt, levels, faults, record

Every other check passed, and so did every own check that ``make signoff``
runs after it: the tapeout check, ``gate-scan``, ``gate-xcheck`` and
``gate-bist`` (23 runs). The run wrote its figures to ``runs/signoff.csv``.

====== ============ ============== ============
Mode   Corner       Setup (ns)     Hold (ns)
====== ============ ============== ============
func   slow         +0.872         +0.254
func   typical      +4.206         +0.151
func   fast         +5.897         +0.084
shift  slow         +21.198        +0.254
shift  fast         +26.060        +0.084
bist   slow         +0.872         +0.254
bist   fast         +5.897         +0.084
====== ============ ============== ============

Against run 011 (``runs/011_latch_enable_and_reroute.rst``):

================================ ================ ================
Figure                           run 011          run 016
================================ ================ ================
setup, slow                      +0.849 ns        +0.872 ns
hold, fast                       +0.061 ns        +0.084 ns
``clk`` spread, slow (tapeout)   0.209 ns         0.153 ns
``clk`` arrival, slow            2.204-2.413 ns   2.199-2.352 ns
IR drop, VDD / VSS               0.22% / 0.25%    0.185% / 0.294%
workload power                   44.16 mW         47.35 mW
of it in the tree (clock)        10.46 mW         8.57 mW
of it in the pad cells           3.70 mW          8.83 mW
DRC                              clean            5 M1.e markers
================================ ================ ================

The drop on VSS rose by 0.04 points, to 3.52 mV at a hold buffer in the
upper lane channel beside the spine (2031.1, 1890.2), where the lane and
spine cells now sit closest. The core's own power fell by 2 mW, because the
designed tree draws 1.9 mW less, so the rise comes from where the current
flows and not from more current. The power in the pad cells more than
doubled. The scan outputs follow the last flop of each chain in operation,
and the chains run in a new order in this layout, so more of the pads may
toggle with the workload. That cause was not looked into.

The five Metal1 spacings
------------------------

All five markers lie 0.2 um below the bottom edge of the row-1 banks, at
y 2058.5 against the macro at 2058.7. Each is a 0.16 um Metal1 wire of the
top level, 1.8 to 37 um long, on the track at 2058.42 um. The pin edges now
stand 0.5 um outside a gcell line, and for these banks a Metal1 track falls
0.28 um outside the edge. The router keeps its own spacing of 0.18 um from
the macro's obstruction, but M1.e asks 0.22 um where one of the two is wider
than 0.15 um. In run 011 every pin edge lay on the row grid, and so on a
Metal1 track, and the nearest free track was a whole pitch away.

Two cures were tried on a copy (``runs/018_metal1_beside_macros.rst``):

* Pin edges on a Metal1 track, at the first track 0.3 um past the gcell
  line. The global route then kept one edge over capacity, in the top gcell
  row of bank 5, on two wires that pass over the bank, and with TopMetal1
  not cut, one in the spine. It was not kept.
* A strip of Metal1 obstruction 0.3 um wide outside both long edges of every
  macro (commit c4a4eb5). The global route is the same as run 016's, and
  detailed routing keeps the wires a track away. This is the fix.

Not run
-------

The full ``make signoff`` of the fixed layout was not run in this session.
Run 018 gives its sign-off for DRC and timing alone. The release bars
(``--release``) were not run, because ``signoff/pending`` is not empty.
