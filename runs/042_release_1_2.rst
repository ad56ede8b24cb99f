Run 042: release 1.2
====================

Release 1.2 is release 1.1 with every ``scan_out`` held at 0 while
``test_mode`` is low (specification, Test and Release 1.2 ECO). It was built
from a clean checkout of commit 3353d2b by ``make -j 2 signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``, which rebuilt release 1.0 and
release 1.1 from their scripts, checked both final DEFs against runs 039 and
040, applied the ECO and signed the result with
``signoff/hoylake_scan_hold.toml``. The sign-off ran with the release bars,
so its record check compared the run with run 041's rows in
``runs/signoff.csv`` and ``signoff/pending`` had to be empty. The sign-off
command gave ``SIGNOFF PASS`` and the project's own checks passed, after
98 minutes.

Cause and fix
-------------

In run 040 the six ``scan_out`` pads took 3.53 mW of the workload's
43.09 mW. Each followed its chain's last flop in operation and drove the
board's 10 pF. The ECO puts a spare MUX2 on each chain's branch to its pad,
with its select on ``test_mode`` and its other input on the group's tie-low.
``test_mode`` was chosen over ``scan_en`` because it is static for a whole
test, so the gate adds no timed path and the first bit after capture is on
the pad at once. Each gate taps the nearest net of ``test_mode``'s buffer
tree. Run 041, the first clean run, failed only its faults check, because a
fault's run without the fault had no final netlist in its copy of the build
(``runs/041_release_1_2_first_signoff.rst``).

Commands and times
------------------

===========================================================  ==================  ==========
command                                                      where               time
===========================================================  ==================  ==========
``git clone`` of commit 3353d2b, ``build`` empty             a new folder
``make -j 2 signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``  clean checkout      98 min
``make hold-handoff``                                        the same build      25 s
``bash .ci/run`` on a fresh clone of d27f0f4                 empty ``HOME``      7 min 43 s
===========================================================  ==================  ==========

``make signoff`` ran synthesis and the release 1.0 layout, release 1.1's
patched copy, synthesis and ECO, release 1.2's patched copy and ECO (about
25 s with its routed timing), the merged GDS, sign-off with eight jobs, the
tapeout check and four gate-level runs. CI passed all eight steps beside it.

Verdict
-------

.. code-block:: text

   release 1.0 DEF: e226539f900adcdd492cb63c3ec76ce76ec663648e0549a6ed968597f9449262, equal to run 039's
   release 1.1 DEF: 12c8b7d5b6a53e419421bd73a773e5016d85b0eaddfbb9be2122468365d3cd6a, equal to run 040's
   eco: 6 spare cells from 6 groups, longest new input connection 1186.1 um
   eco: 22 nets routed again
   eco: 0 router violations
   PASS  bench        16 of 16 items passed, 54 s
   PASS  frozen       6 of 6 items passed, 365 s
   PASS  power        4 of 4 items passed, 999 s
   PASS  gatesim      24 of 24 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 3620 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 1238 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoylake-scan-hold: 32 passed; not applicable: rebuilt, levels
   make signoff: release 1.2 sign-off and own checks passed
   real  97m40s

``report.json`` of the run gives ``"release": true``. The goals read
``power_mw 39.553 (at most 39.8)`` and ``pad_power_mw 1.3269 (at most
1.4)``. The final DEF of release 1.2 equals run 041's byte for byte
(``8e8b9cb5...``), and so do the hand-off figures and the power tables.

Margins
-------

Release 1.1's margins are all kept. In mode ``shift`` the slow corner's
setup slack fell by 0.325 ns, the new gate on each chain's path to its pad.

===================================  ===========================  ===========================
figure                               release 1.1 (run 040)        release 1.2 (run 042)
===================================  ===========================  ===========================
setup, slow corner                   +0.884 ns                    +0.884 ns
setup, shift, slow corner            +21.587 ns                   +21.262 ns
hold, fast, typical, slow            +0.088, +0.166, +0.275 ns    +0.088, +0.166, +0.275 ns
``clk`` slow                         2.387 to 2.542 ns (0.155)    2.387 to 2.542 ns (0.155)
``clk`` fast                         1.006 to 1.095 ns (0.089)    1.006 to 1.095 ns (0.089)
static drop, VSS (worst rail)        0.336%                       0.336%
spares, farthest cell                189.3 um                     189.3 um
power on the workload                43.09 mW                     39.55 mW (goal 39.8)
pad cells                            4.86 mW                      1.33 mW (goal 1.4)
coverage, lines and branches         99.2%, 98.6%                 99.2%, 98.6%
mutants                              27 of 30, 20 of 20           27 of 30, 20 of 20
faults                               12 of 12                     2 of 2
===================================  ===========================  ===========================

The frozen check counted 0 cells added, removed, resized or moved, and 23
nets whose wires changed: the 22 that the script routed again and one
neighbour that the router moved (``_039681_``). No clock net's wires
changed. The six gates came from six groups, each of which keeps 10 of its
11 cells free.

.. code-block:: text

   eco: scan_out[0] gated by spare_65_9 (sg13g2_mux2_2) 151.1 um from the branch's driver, test_mode from net12476 1186.1 um away, 140.6 um on to rebuffer13232
   eco: scan_out[1] gated by spare_30_9 (sg13g2_mux2_2) 101.8 um from the branch's driver, test_mode from net12584 81.2 um away, 675.5 um on to load_slew11802
   eco: scan_out[2] gated by spare_6_9 (sg13g2_mux2_2) 145.3 um from the branch's driver, test_mode from net12517 492.5 um away, 588.1 um on to u_pad_scan_out2
   eco: scan_out[3] gated by spare_35_9 (sg13g2_mux2_2) 121.6 um from the branch's driver, test_mode from net14300 286.6 um away, 558.0 um on to load_slew11808
   eco: scan_out[4] gated by spare_38_9 (sg13g2_mux2_2) 136.5 um from the branch's driver, test_mode from net14300 543.3 um away, 1121.6 um on to u_pad_scan_out4
   eco: scan_out[5] gated by spare_51_9 (sg13g2_mux2_2) 43.6 um from the branch's driver, test_mode from net14300 542.9 um away, 48.8 um on to rebuffer13240
   eco: 6 spare cells from 6 groups, longest new input connection 1186.1 um

Power
-----

The saving is 3.535 mW against run 040, of which 3.530 mW is the six
``scan_out`` pads (``scan_out[4]`` 1.70, ``scan_out[1]`` 1.17,
``scan_out[3]`` 0.58 and ``scan_out[0]`` 0.08 mW in run 040's
``power/instances.tsv``, 0.85 nW each in this run's) and 5 uW the buffers
behind the gates. It meets the estimate of the goals (4.86 - 3.53 mW for the
pads) to the digits given. The power by unit and by kind, the clock gates'
duty and the estimate of finer gating are in the integration notes, Power
and IR drop, from ``flow/power_tables.py`` on this run's power folder.

Own checks on the ECO's layout
------------------------------

.. code-block:: text

   pass  utilization    55.58% of the core at final, fill and decap left out (at most 57%)
   pass  clk slow       10205 flops and 38 SRAM clock pins, 2.387 to 2.542 ns, spread 0.155 ns
   pass  clk fast       10205 flops and 38 SRAM clock pins, 1.006 to 1.095 ns, spread 0.089 ns
   pass  spi_sclk slow  125 flops, 1.118 to 1.135 ns, spread 0.017 ns
   pass  decap          1396886 of 1455732 filler sites hold decap, 96.0% (at least 60%)
   pass  spares         143 groups, farthest of 69616 cells 189.3 um from one (at most 200 um)
   pass  TM2.bR         318 TopMetal2 shapes, 158 of them 5 um or wider, 0 faults
   SCAN PASS, XCHECK PASS (scan_out known in every sample, 000000 at the end)
   gate-bist: 23 runs passed on build/scan_hold/layout/final.v
   scanout: test_mode low, 3633 samples, 0 wrong, chain ends at 1 in 1793 1847 1840 248 1256 1820
   SCANOUT PASS

The spares check still counts all 143 groups. TopMetal2 holds two shapes
more than in run 040, from the ECO's new wires, and none breaks the rule.

What was not run
----------------

* The layout tool's read-back of the hand-off abstract and models was not
  repeated on release 1.2's views.
* The bad-input targets of ``gate-scan``, ``gate-xcheck`` and ``gate-bist``
  were not run on release 1.2's netlist. ``make hold-gate-badinput`` and
  ``make hold-badinput`` were run in scratch builds (verification document,
  Release 1.2).
* The kit's extra DRC rules are left out by the sign-off command for a
  design of over 10,000 cells.
