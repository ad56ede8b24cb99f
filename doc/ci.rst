======================
Continuous integration
======================

Every landing runs ``bash .ci/run`` in a fresh clone. The script installs the
Debian packages that the checks use where they are missing, checks that the
sign-off command and the PDK are on the machine, and then runs ``make ci``.
The ten steps below run in order and the first failure stops the run. The
last line of the log counts the steps (``10 passed, 0 failed, 0 skipped``).
Each step can also be run alone as ``make ci-STEP``. The patched copies of
release 1.1 and 1.2 build in ``build/eco/tree`` and ``build/scan_hold/tree``,
release 2.0's copy in ``build/r2/tree``, release 2.1's in ``build/r21/tree``,
release 2.0's flow in ``build/r2/ci``, and the sign-off runs write to
``build/signoff/ci-function``, ``ci-eco``, ``ci-hold``, ``ci-r2``,
``ci-r21-function`` and ``ci-r2-early``.

The older releases keep their function steps. Release 2.1, the signed-off
release, runs its function checks with coverage and mutants, and the flow
steps run on release 2.0's layout, which release 2.1's ECO starts from.
Release 3.0's flow no longer runs in CI, and the comparison of every older
release's final DEF with its run's (``make releases``) runs outside CI,
since it builds four layouts.

Steps
=====

================== ==================================================== =====================================================
step               what it runs                                         fails on
================== ==================================================== =====================================================
``function``       sign-off ``--only $(CI_FUNCTION_CHECKS)``, which is   SIGNOFF FAIL or ERROR (OPEN and PARTIAL pass)
                   ``lock,design,bench,coverage,mutants`` since RTL
                   freeze, on release 1.0
``eco``            ``make eco-tree``, which applies                      a patch that does not apply, SIGNOFF FAIL or ERROR
                   ``eco/lock_floor.patch`` to a copy of the tree, then
                   sign-off ``--only lock,design,bench`` of
                   ``signoff/hoylake_eco.toml`` on that copy
``hold``           ``make hold-tree``, which applies release 1.2's       a patch that does not apply, SIGNOFF FAIL or ERROR
                   bench and constraint patches to a copy of release
                   1.1's, then sign-off ``--only lock,design,bench`` of
                   ``signoff/hoylake_scan_hold.toml`` on that copy
``r2``             ``make r2-tree``, which copies release 1.2's tree    SIGNOFF FAIL or ERROR
                   with ``release2/rtl`` as its RTL, then sign-off
                   ``--only lock,design,bench`` of
                   ``signoff/hoylake_2_0.toml``. Release 3.0 has the
                   same RTL and bench, so this step checks its function
``r21-function``   ``make r21-tree``, which applies release 2.1's RTL    a patch that does not apply, SIGNOFF FAIL or ERROR
                   and bench patches to a copy of release 2.0's tree,
                   then sign-off ``--only $(CI_FUNCTION_CHECKS)`` of
                   ``signoff/hoylake_2_1.toml``
``r2-flow``        synthesis, floorplan, macros, scan swap, power grid, a failing stage, or a failing line of the flow
                   global placement, scan stitching and detailed         group of ``flow/check_floorplan.tcl``
                   placement of release 2.0 in its copy, then the flow
                   group of the check script
``r2-timing``      placed timing of func and bist at the slow corner    a setup WNS below -0.47 ns (5% of the period) in
                                                                        either mode, or a summary missing
``r2-equivalence`` the placed, stitched netlist proved equal to the      any result but a proof
                   RTL
``r2-early``       sign-off ``--early`` of ``signoff/hoylake_2_0.toml``  SIGNOFF FAIL or ERROR
                   on release 2.0's placed DEF
``r2-floorplan``   the targets group of ``flow/check_floorplan.tcl``    any failing line
================== ==================================================== =====================================================

The flow goes on past global placement because the proof and the early
sign-off need stitched scan chains, and the two extra stages take a few
seconds. Mutants joined the function step once the testbench passed, and
coverage at RTL freeze. The ``eco`` and ``hold`` steps build no layout and
need nothing that the steps before them build, except that ``hold`` starts
from ``eco``'s copy, and release 2.0's copy starts from ``hold``'s.

Times
=====

These are the times of ``bash .ci/run`` in a fresh clone of commit 91d8d43
on the 15-core machine, with every tool limited to four threads and release
2.1's record run (run 055) going on beside it. All ten steps passed in 14
minutes 49 seconds.

==================== ========== ==================================================
step                 time (s)   note
==================== ========== ==================================================
``function``         267        release 1.0's nine bench runs with coverage and
                                mutants
``eco``              27         the patched copy, then lock, design and the
                                twelve bench runs of release 1.1
``hold``             28         release 1.2's copy, then lock, design and the
                                twelve bench runs with its scan output check
``r2``               31         release 2.0's copy, then lock, design and its
                                twelve bench runs
``r21-function``     351        release 2.1's copy, its twelve bench runs with
                                coverage and mutants
``r2-flow``          21
``r2-timing``        1
``r2-equivalence``   59         a second synthesis for the proof's stages and
                                the reference, then the proof
``r2-early``         104        all three modes at three corners
``r2-floorplan``     1
total                889        the whole script, with the steps above
==================== ========== ==================================================

Flow group
==========

The flow group opens the detailed placement database, which holds the same
macros, grid and constraints as global placement, and prints one line per
check.

===================== =========================================================
check                 fails when
===================== =========================================================
sdc objects           reading the flow constraints gives any warning or error,
                      such as an object that matches nothing
unconstrained ends    ``check_setup -unconstrained_endpoints`` lists an
                      endpoint that has no finite setup slack and is no clock
                      source
macros in core        a macro reaches outside the core
macros on grid        a macro is off the site and row grid or the
                      manufacturing grid
macro overlap         two macros overlap
macros off rows       a row runs under a macro
supply pins           a power or ground pin of any instance is not on a net of
                      that kind
grid VDD, grid VSS    ``check_power_grid`` finds a shape or pin of the net that
                      does not reach the grid, which covers every cell and
                      every SRAM supply pin
===================== =========================================================

The timer lists three endpoints that we accept. ``adc_bclk`` and
``host_bclk`` are output ports that carry generated clocks, and the D pin of
the first ``bist_start`` synchronizer stage is bound only by the
``set_max_delay`` from that unclocked input. That path has a finite setup
slack (7.65 ns at global placement).

Targets group
=============

The targets group holds the placed design and the flow settings to the
floorplan and test targets of the specification (sections Floorplan and Test)
and to the pins of the interface document (section Pins).

===================== =========================================================
check                 target
===================== =========================================================
utilization           standard cells and SRAMs of the scan netlist over the core
                      area, nearer to 53% than with a core one row-grid step
                      (30.24 um) larger or smaller (specification, Floorplan)
core square           core width equal to core height
die margin            core to die on each side 360 um within 15 um
routing layers        Metal1 to TopMetal2, in the settings and in the placed
                      database
pads SIDE             the signal pads of each side in the order below, each bus
                      together in either bit order
supply pads SIDE      the supply pads of each side as below, and no other pads
bank positions        the eight banks in the rows and columns of the
                      floorplan table
bank orientation      signal pins of rows 1 and 3 on the bottom edge, of rows 2
                      and 4 on the top edge, read from the placed pin shapes
north strip           the delay line, weights and sine SRAMs above the bank
                      field from west to east, pins on the bottom edge
keep-outs             no row and no standard cell within the macro halo of the
                      settings (10 um), which must be above zero
scan chains           six chains from ``scan_in[i]`` to ``scan_out[i]``,
                      traced through buffers, lengths within one flop
flops on chains       every flip-flop on a chain
chain ends            no chain ends on a synchronizer first stage
===================== =========================================================

The north and south sides are read from west to east, the east and west
sides from north to south.

For release 2.0, which keeps release 1.0's outline, the chains are traced
through the AND gate at each chain's end.

======= =================================================== ====================
side    signal pads in order                                supply pads
======= =================================================== ====================
north   clk, rst_n, spi_sclk, spi_cs_n, spi_mosi, spi_miso  2 VDD, 1 VSS
west    adc_bclk, adc_fs, adc_sd[3:0], ref_sd               1 VDD, 2 VSS
east    host_bclk, host_fs, host_sd[3:0]                    1 VDD, 2 VSS
south   test_mode, scan_en, scan_in[5:0], scan_out[5:0],    2 VDD, 1 VSS
        bist_start, bist_done, bist_fail
======= =================================================== ====================

Every side also has one IOVdd and one IOVss pad.

Equivalence
===========

The job in ``tools/`` proves the netlist of detailed placement equal to the
RTL, with ``scan_en`` held low. ``scan_out`` is taken off both sides, because
the RTL ties it low and the netlist drives it from the chains. The pads are
read as plain buffers, since a pad kept as a box would stop the ``scan_en``
constant at the pad. With two clocks the proof runs with its glitch and
crossing rule off, so clock and reset glitches and the crossings are not
checked here. Registers are free, not paired by name, and every start state
of the netlist must act as one of the RTL.

Checks of the checks
====================

Each check was made to fail once by hand on a damaged copy, and none of
these copies is kept in the repository.

* With ``core_side`` set to 2600.64 um in the settings, the flow ran through
  and the targets group failed one check (``FAIL utilization 50.76% of the
  core at the scan netlist, target 53 +- 0.5``).
* In a copy of the detailed placement database we turned bank 4 from MX to
  R0, moved the delay-line SRAM by 0.1 um, took one cell's VDD pin off its net
  and one flop's scan input off its chain. We also read a copy of the flow
  constraints with a false path from a pin that does not exist and without the
  ``scan_out`` output delays. The flow group failed six checks (sdc objects,
  unconstrained ends with the six ``scan_out`` ports among seven, macros on
  grid, macro overlap, macros off rows and supply pins). The targets group
  failed bank orientation, keep-outs, scan chains (chain 4 stopped after 1,133
  flops) and flops on chains.
* With the Metal5 straps and vias of VDD removed over bank 0, grid VDD failed.
* With one NAND2 of the placed netlist turned into a NOR2, the proof ended
  without an answer (exit 2) when its 600 s budget ran out, after 8.5 minutes
  in all. Only a proof passes, so the step failed.

Not checked in CI
=================

CI does not time the layout, route it or extract it. Slack, hold, slew,
routing, IR drop, DRC and LVS are left to ``make signoff``. The early
sign-off judges the constraints of every mode but no slack.

For release 2.0, CI runs the same steps as for release 1.0, and neither the
gate-duty check, the gate-level runs nor the layout beyond detailed
placement. For release 1.1, CI runs the bench alone. Coverage, the mutant draw and the
twelve mutants of the lock floor (the ``[[fault]]`` entries of the ECO
configuration), the gate-level runs, and the ECO's layout change with its
equivalence and ``frozen`` checks all run only in ``make signoff``.
