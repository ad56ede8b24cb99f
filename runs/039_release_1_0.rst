Run 039: release 1.0
====================

Release 1.0 is the layout of commit 82abe14, built from a clean checkout by
``make signoff SIGNOFF_ARGS=--record``. The sign-off command gave
``SIGNOFF PASS`` and the project's own checks passed. The layout is the one of
run 038 (``runs/038_via_resistance_and_trunk.rst``): the final DEF and netlist
of both builds have the same checksums.

Commands and times
------------------

=================================================  ==================  ==========
command                                            where               time
=================================================  ==================  ==========
``git clone`` of commit 82abe14, ``build`` empty   ``/work/clean``
``make signoff SIGNOFF_ARGS=--record``             clean checkout      113 min
``make handoff``, ``handoff-figures``,             copy of its build   under 1 min
``pinout``, ``pinout-badinput``, ``tapeout``
``bash .ci/run`` on a fresh clone of 5f28c23       empty ``HOME``      about 6.5 min
=================================================  ==================  ==========

``make signoff`` ran synthesis, the layout, the merged GDS (about 14 min),
sign-off with four jobs, the tapeout check and the three gate-level runs, on
the machine's 15 cores. The hand-off targets ran on a copy of the build's
``synth`` and ``layout`` folders, where make rebuilt nothing. CI, on a later
commit with the same flow (5f28c23), passed all six steps (function 269 s,
early 89 s).

Verdict
-------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 605 s
   PASS  lvs          26 of 26 items passed, 1963 s
   PASS  bench        13 of 13 items passed, 2334 s
   PASS  ir           2 of 2 items passed, 4158 s
   PASS  slack        60 of 60 items passed, 4188 s
   PASS  routing      6 of 6 items passed, 4764 s
   PASS  clocks       21 of 21 items passed, 4883 s
   PASS  gatesim      18 of 18 items passed, 5565 s
   PASS  drc          3 of 3 items passed, 5797 s
   PASS  mutants      2 of 2 items passed, 5944 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoylake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: sign-off and own checks passed

The main figures, from ``report.json`` of the run and ``runs/signoff.csv``:

======================================  =========================================
figure                                  release build
======================================  =========================================
setup, slow corner                      +0.884 ns func and bist, +21.59 ns shift
hold, every mode                        +0.088 ns fast, +0.166 ns typical, +0.275 ns slow
power on the workload                   43.09 mW (pad cells 4.86 mW)
static drop                             0.214% on VDD, 0.336% on VSS (limit 1.6%)
cells                                   57,833 synthesized, 71,332 placed, 10,331 registers
DRC, router                             0 violations (749 bond-pad markers inside the kit's pad cells not counted)
LVS                                     26 of 26 items
mutants                                 27 of 30 and 20 of 20 caught (survivors 5, 10, 16)
coverage                                99.2% of lines, 98.6% of branches
======================================  =========================================

Own checks
----------

.. code-block:: text

   pass  utilization    53.45% of the core at scan_swap, target 53 +- 0.5
   pass  utilization    55.58% of the core at final, fill and decap left out (at most 57%)
   pass  clk slow       10205 flops and 38 SRAM clock pins, 2.387 to 2.542 ns, spread 0.155 ns
   pass  clk fast       10205 flops and 38 SRAM clock pins, 1.002 to 1.095 ns, spread 0.093 ns
   pass  spi_sclk slow  125 flops, 1.118 to 1.135 ns, spread 0.017 ns
   pass  decap          1396886 of 1455732 filler sites hold decap, 96.0% (at least 60%)
   pass  spares         143 groups, farthest of 69616 cells 189.3 um from one (at most 200 um)
   pass  TM2.bR         316 TopMetal2 shapes, 158 of them 5 um or wider, 0 faults
   scan: chain 0 length 1722, 384 bits compared, 0 wrong    (and chains 1 to 5 alike)
   capture: chain 0, 1696 of 1722 flops compared, 0 wrong   (and chains 1 to 5 alike)
   xcheck: rst_n low for 100.0 ns, released at 125.9 ns
   xcheck: scan_out known in every sample                   (and every other output alike)
   gate-bist: 23 runs passed on build/layout/final.v

The hand-off views (``make handoff``: 19 views checked), the integration
figures (146 figures) and the pin order (56 pads on the board's sides) were
made from this build and are in ``doc/integration.rst`` and
``doc/pinout.rst``. ``make pinout-badinput`` failed on the moved pad, as it
must. ``make frame-timer-badinput`` showed each frame timer check firing on
its fault.

Compared with run 016, setup rose from +0.872 to +0.884 ns and hold from
+0.084 to +0.088 ns, both above run 011's +0.849 and +0.061 ns. The static
drop rose from 0.185% and 0.294% to 0.214% and 0.336%. The likely cause is
the power grid's via stacks, now three cuts wide to give the global route its
vertical tracks back (run 038), though the drop was not run with the old
stacks on this layout to separate it from the other changes. It stays under
run 011's 0.25% on ``VDD``. On ``VSS`` it is above that, and a fifth of the
1.6% limit. The worst points are the north tap of the clock tree on ``VDD``
and a clock gate in the upper lane channel on ``VSS``. The power fell from
47.35 to 43.09 mW.

Not run, and open
-----------------

* The release bars (``signoff run signoff/hoylake.toml --release``) were not
  run, because ``signoff/pending`` still holds ``model-long-checks``: at 1 Hz
  with a noisy current the reset ``LOCK_MIN`` keeps lock too long after a
  stop, and the specification has the host write ``LOCK_MIN`` below 3.95 Hz.
  The row gives the three attempts and their figures.
* The ``record`` check compared nothing, since this run wrote the figures.
* The scan outputs toggle in operation and take 3.53 mW of the pad cells'
  4.86 mW (``doc/integration.rst``).
* The routed picture ``doc/layout_routed.png`` was drawn from run 038's DEF,
  which equals this build's.
