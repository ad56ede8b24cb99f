Run 001: first full synthesis and placement
===========================================

This run took the complete RTL at commit 9b14b1b through synthesis, the
floorplan, the power grid, scan and detailed placement (``make place`` at
commit 0e58e95, which only adds the core size below). It sized the core and
die, and it is the run behind ``doc/layout_placed.png``. A rerun from a clean
export of commit 6bd4912 gave the same figures, and the checks below that are
not part of the flow were made on that rerun.

Synthesis
---------

The counts come from ``build/synth/summary.rpt``. The logic count leaves out
buffers and tie cells.

=================================== ======== =============
Item                                Count    Area (um2)
=================================== ======== =============
standard cells                        57,122      964,389
logic cells (no buffers, no ties)     55,260      947,650
buffers                                1,860
tie cells                                  2
flip-flops                             9,978      525,018
SRAM macros                               11    2,292,035
pads                                      56      806,400
=================================== ======== =============

Synthesis estimated the 9.434 ns clock as met with 0.18 ns to spare, and
named ``u_core.u_rls.u_lane2.in_shift[2]`` to
``u_core.u_rls.u_lane2.t_first[30]`` as its latest path.

Core and die
------------

The scan swap turns each ``sg13g2_dfrbp_1`` (52.62 um2) into an
``sg13g2_sdfrbp_1`` (68.95 um2), so the cells of the scan netlist take
964,389 + 9,978 x 16.33 = 1,127,326 um2. With the SRAMs that is
3,419,361 um2, which fills 53% of 6,451,625 um2, a square of 2,540.0 um.

We round the side up to a whole multiple of 30.24 um, the least common
multiple of the 0.48 um site and the 3.78 um row, so that rows and sites fill
the core exactly. That gives a core of 84 x 30.24 = 2,540.16 um at 52.99%.
The scan swap stage measured it on the database:

.. code-block:: text

   utilization: cells 1127637 um2, SRAMs 2292035 um2, core 6452413 um2, 53.0%

Each side of the die adds 362.88 um: 70 um of seal ring and spacing, the
70 um bond pad, the 180 um I/O cell and 42.88 um for the core ring. The ring
takes 29 um of that (4 um offset, two 10 um wires and 5 um between them), so
13.88 um stay free between ring and pads. The die is
2,540.16 + 2 x 362.88 = 3,265.92 um square.

Each side of the pad ring has 2,625.92 um between its corner cells. Spread
evenly, the pads stand 158.7 um apart on the north and east sides, 138.8 um on
the west side and 39.4 um on the south side, so no two pads abut.

Floorplan
---------

The bank field was placed from the settings in ``flow/settings.tcl``. The
lane channels came out 177.9 um high after snapping to rows, and the north
channel under the weights SRAM 268.6 um.

=============================== ====== ==================== ====================
SRAM                            Orient Lower left (um)      Upper right (um)
=============================== ====== ==================== ====================
bank 0                          R0     862.56, 2056.32      1548.05, 2441.69
bank 1                          R0     1708.32, 2056.32     2393.81, 2441.69
bank 4                          MX     862.56, 1493.10      1548.05, 1878.47
bank 5                          MX     1708.32, 1493.10     2393.81, 1878.47
bank 2                          R0     862.56, 1084.86      1548.05, 1470.23
bank 3                          R0     1708.32, 1084.86     2393.81, 1470.23
bank 6                          MX     862.56, 521.64       1548.05, 907.01
bank 7                          MX     1708.32, 521.64      2393.81, 907.01
delay line                      R0     362.88, 2782.08      779.52, 2900.86
weights                         R0     1419.84, 2710.26     1836.48, 2901.60
sine and notch states           R0     2486.40, 2782.08     2903.04, 2900.86
=============================== ====== ==================== ====================

The three small SRAMs are in R0, not in MX as the floorplan section of the
architecture has them. Their LEFs put every signal pin on the bottom edge, so
only R0 turns the pins south towards the core. The script reads the pin edge
from the LEF and picks the orientation from it.

The 352 read data flops (32 under each SRAM) were fixed in the two rows
outside each halo, under their DOUT pins. The worst SRAM read after detailed
placement, bank 4 into ``dout_q[21]``, has 1.02 ns of slack.

The power grid stage found no TM2.bR fault among the 266 TopMetal2 shapes of
the grid. On the same database, ``check_power_grid`` found every shape of VDD
and VSS connected, and a count of the Metal4 to Metal5 vias over each SRAM's
supply pins found vias on VDD!, VDDARRAY! and VSS! of all eleven, in R0 and
in MX.

Scan
----

All 9,978 flops were swapped and stitched into six chains of 1,663 flops. No
chain ends on a synchronizer's first stage. The four first stages
(``u_rsync``, ``u_start_sync``, ``u_spi.u_rd_sync``, ``u_spi.u_wr_sync``)
stand inside chains. All 52 clock gates already had their SCE on scan_en.

The repairs of global placement had buffered scan_en like any other net. The
stitching stage rebuilt the tree from clusters of eight pins:

=========================== ======== ======== ========= ==============
scan_en tree                Buffers  Levels   Pins      Latest (ns)
=========================== ======== ======== ========= ==============
after global placement        1,743       18     10,030      6.19
rebuilt by the stitching      1,434        4     10,030
after detailed placement      1,656       16     10,030      5.01
=========================== ======== ======== ========= ==============

The latest arrival is at an SCE pin, from the ``scan_en`` port under the
``flow`` constraints. The repair of detailed placement adds buffers on the
long wires from the pad to the top of the tree, which is where most of the 16
levels come from. The rebuilt tree saves 87 buffers and 1.2 ns against the
one that global placement left.

Placed timing
-------------

Slow corner, with scan flops, the RTL's clock gates, 5% derates and 280 ps of
setup uncertainty, ideal clocks and wires estimated from placement, as
reported by the layout tool's timer (``build/layout/*.timing.rpt``). The
``bist`` constraints source the ``func`` ones, so both modes give the same
figures.

============== =========== ========== ========== ===========
Stage          Mode        WNS (ns)   TNS (ns)   Hold (ns)
============== =========== ========== ========== ===========
global_place   func, bist  -0.484     -5.173     -0.662
global_place   flow        -0.484     -5.173     -0.662
detail_place   func, bist  +0.405      0.000     -0.644
detail_place   flow        -0.147     -0.147     -0.644
============== =========== ========== ========== ===========

After detailed placement the target (no worse than -0.47 ns) holds in both
modes. The worst ``func`` ends are the recovery checks of
``u_refgen.look_phase`` (0.405 ns), and the worst register-to-register path
is in lane 3's multiplier:

.. code-block:: text

   Startpoint: u_core.u_rls.u_cov.g_bank[7].u_bank.dout_q[2]$_DFF_P_
   Endpoint: u_core.u_rls.u_lane3.u_mul.low[21]$_DFF_PN0_
   ...
        0.549   slack (MET)

After global placement the same kind of path missed by 0.484 ns, because the
read data flop of bank 7 drove its five loads through 0.33 pF with a 2.06 ns
slew. The repair of detailed placement buffered that net.

Long paths
----------

========================================== ===================================== ======= ===========
Start                                      End                                   Depth   Slack (ns)
========================================== ===================================== ======= ===========
``u_cov.g_bank[7].u_bank.dout_q[2]``       ``u_lane3.u_mul.low[21]``             36      +0.549
``u_cov.g_bank[7].u_bank.dout_q[19]``      ``u_lane3.u_mul.high[32]``            33      -0.484 (1)
========================================== ===================================== ======= ===========

(1) after global placement. The depth counts the cells between the two flops,
with the three inverters that repair added to the first path. Both paths are
the operand choice between a lane's two banks and the first of the
multiplier's two stages. They meet after detailed placement, but with 0.55 ns
they are the first that a clock tree with skew will press on.

The ``flow`` constraints leave ``test_mode`` free, and their worst end is
``u_core.u_mbist.mismatch[2]`` (recovery, -0.147 ns) on the reset bypass of
test mode. The sign-off modes hold ``test_mode`` at 0 or time that path at
the 20 MHz shift clock.

Unchecked
---------

* Hold is shown with ideal clocks and no repair. The clock tree, hold repair
  and routing are later stages.
* No DRC was run. The overflow column is the density overflow at the end of
  global placement. A global route of this placement, run once by hand with
  the adjustments 0.65 (Metal2), 0.5 (Metal3) and 0.15 above, left 211 gcell
  edges over the adjusted capacity, all with free tracks.
* IR drop was not computed.
