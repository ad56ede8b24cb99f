=====================================
Release 3.0 plan: the compact outline
=====================================

Releases 1.0 to 2.0 use the outline fixed at RTL freeze, a core of
2,540.16 um square in a die of 10.67 mm2. The eleven SRAMs take 2.29 mm2 of
the 6.45 mm2 core and the standard cells about 1.16 mm2 at the scan netlist,
so the cells fill 29% of the room that the macros and their halos leave.
Release 3.0 puts release 2.0's netlist, unchanged, in a die of at most
9.0 mm2 for die cost. Its function, ports, pad sides and pad order are
release 2.0's, and it gets a new floorplan, pad ring, power grid, clock
tree and routing. This plan was written before any layout and reviewed as
recorded in the design review (R6).

The figures for release 2.0 come from the final layout of run 049
(``flow/unit_regions.py`` on its ``final.v`` and ``final.def``) and from its
run records. The planned positions come from the floorplan and macro
scripts run to the power grid on the planned settings (``make
r3-floorplan``), which also gave the starting utilization. Nothing was
placed or routed for this plan. The review's findings (design review, R6)
are folded in below, and the tall outline is the review's (R6-1).

Outline
=======

The die adds 362.88 um to each side of the core for the seal ring, the bond
pads, the I/O cells and the core ring, as before (DR-9). A square core that
rows and sites fill exactly grows in steps of 30.24 um. The largest step that
keeps the die within 9.0 mm2 is 75 steps:

=======  ==========================  ============  =========================
item     size                        area (um2)    release 2.0
=======  ==========================  ============  =========================
core     2,268.00 x 2,268.00 um      5,143,824     2,540.16 um square
die      2,993.76 x 2,993.76 um      8,962,599     10,666,233 um2 (-16.0%)
=======  ==========================  ============  =========================

The next step (76) gives a die of 3,024.00 um, 9.14 mm2. The square keeps
the strips beside the field as wide as the height allows, but it leaves the
north channel 111 um, where release 2.0 had 263 um and its densest cells.
The tall outline gives the north channel one more gcell row of height and
pays for it with 17.76 um of strip width, at almost the whole 9.0 mm2:

=======  ==========================  ============  =====================
item     size                        area (um2)    start utilization
=======  ==========================  ============  =====================
core     2,250.24 x 2,298.24 um      5,171,592     66.8%
die      2,976.00 x 3,024.00 um      8,999,424
=======  ==========================  ============  =====================

Both go to the trial, and the one with the lower north density and no
gcell over capacity at global route becomes release 3.0's. A rectangle is
taller than wide here because the field's stack, not its width, is short of
room. The core is a whole number of rows (608) and sites (4,688).

Macro stack
-----------

From south to north the stack is the south strip, four bank rows of
385.37 um with the two lane channels and the bank gap between them, the
north channel and the weights SRAM at the head of the spine. With release
2.0's settings and the north channel at its floor of 120 um it is
160 + 4 x 385.37 + 2 x 180 + 20 + 120 + 191.34 = 2,392.82 um, so 125 um must
go to fit 2,268 um. Release 2.0's core had 147 um more than that in its north
channel. Against release 2.0's layout the stack gives up 272.16 um: 122.40
from the south strip and 151.20 from the north channel.

==================  ===========  ===========  ================================
band                release 2.0  release 3.0  cells there in release 2.0
==================  ===========  ===========  ================================
south strip         159.45       37.05        26,414 um2 (2% of all)
rows 1 to 4         4 x 385.37   4 x 385.37
lower lane channel  179.00       179.00       155,262 um2
bank gap            22.26        22.26        2,508 um2
upper lane channel  179.00       179.00       259,461 um2
north channel       262.63       111.43       322,286 um2 (tall: 147.43)
weights SRAM        191.34       191.34
above it            5.00         6.44
total               2,540.16     2,268.00
==================  ===========  ===========  ================================

The south strip shrinks. It holds only the spine's foot (lane 3's spill and
some scan buffers) and the wires to the south pads, which enter the core
below the field and need a band of routing, not of cells. At 40 um (37.05 um
after the rows snap to the router's grid) it keeps two halos' worth of rows
and about 80 horizontal tracks on each of Metal1, Metal3 and Metal5. The
south pads' 17 signals reach the spine and the strips there.

The north channel shrinks to the rest, 111.43 um (147.43 um in the tall
outline), with a floor of 110 um in the macro script. Its rows fall from
about 64 to 24 (33 tall), and most of its cells must move down the strips
(below).

The lane channels stay at 179 um. They hold each lane's read-multiply-write
loop and were already at 57% in release 2.0, the densest band of the
layout, and run 007's overflow sat at their mouths. The bank gap stays at
two halos (22.26 um, no rows). It holds no cells and gives wires between the
strips and the spine a path on the lower metals between rows 2 and 3. The
spine stays 166.03 um. Run 013 tried 180 um, which routed but lost setup,
and a narrower one has less of the capacity that the broadcast and the
trunk use.

Small SRAMs
-----------

The three small SRAMs stay in the north strip, at the same places: the delay
line flush with the north-west corner, the weights at the head of the spine
and the sine and notch states flush with the north-east corner, all pins
facing south. The strips beside the field are 362 um and 369 um wide, under
the SRAMs' 416.64 um, so none of them fits beside the field in R0 or MX.
Turned by 90 degrees they would fit, with their pins on a long edge facing
the strip's cells. The delay line so turned beside blanking would free about
58,000 um2 of the north (R6-12). We keep the three where release 2.0 proved
their read paths and hold, because the macro script places read data flops
only under a horizontal pin edge and the turned SRAM would take 129 um of the
west strip's width over 427 um of its height. The turned delay line is the
fallback if the trial's north is too dense in both outlines. The corner
SRAMs overhang the bank columns by 54.24 um (west) and 48.05 um (east) but
sit 183 um above row 1.

Width
-----

==================  ===========  ===========  ===========
column              release 2.0  square       tall
==================  ===========  ===========  ===========
west strip          499.20       362.40       355.20
west bank column    685.49       685.49       685.49
spine               166.03       166.03       166.03
east bank column    685.49       685.49       685.49
east strip          503.95       368.59       358.03
total               2,540.16     2,268.00     2,250.24
==================  ===========  ===========  ===========

The field keeps its width, so the 272 um come out of the strips, about
equally. The macro script puts the spine's west edge on the gcell line
nearest to ``field_west`` plus a bank, so ``field_west`` of 365 um (356 um
tall) gives a west strip of 362.40 um (355.20 um).

Positions
---------

The macro script places the SRAMs at (lower left, die coordinates, um):

======================  ======  ======================  ======================
SRAM                    orient  lower left              upper right
======================  ======  ======================  ======================
bank 0 / bank 1         R0      725.28 / 1576.80,       1410.77 / 2262.29,
                                1936.30                 2321.67
bank 4 / bank 5         MX      ..., 1371.93            ..., 1757.30
bank 2 / bank 3         R0      ..., 964.30             ..., 1349.67
bank 6 / bank 7         MX      ..., 399.93             ..., 785.30
delay line              R0      362.88, 2505.10         779.52, 2623.88
weights                 R0      1285.44, 2433.10        1702.08, 2624.44
sine and notch states   R0      2214.24, 2505.10        2630.88, 2623.88
======================  ======  ======================  ======================

Units and density
=================

The room left for cells, the core less the SRAMs with their 10 um halos,
falls from 3.96 mm2 to 2.66 mm2. Release 2.0's final layout has 1.31 mm2 of
standard cells (fill and decap left out), so the mean density rises from 33%
to 49%, under the placer's target density of 0.60.

By region the room and the cells that release 2.0 had there compare as
follows (um2, thousands). The strips and the spine are counted beside the
bank rows, channels and gap, and the north region above row 1:

=========================  =============  =============  ========
region                     room, 2.0/3.0  cells in 2.0   density
=========================  =============  =============  ========
north channel and strip    945 / 482      395            82%
west strip                 945 / 679      233            34%
east strip                 953 / 690      236            34%
lane channels, field part  497 / 498      296            59%
spine beside the rows      231 / 233      122            52%
south strip                392 / 72       26             37%
=========================  =============  =============  ========

The density is release 2.0's cells over release 3.0's room. The north cannot
keep all its cells, and the strips below it, at 34%, have the room. We plan
about 160,000 um2 of blanking, refgen and ``rls_ctrl`` to move down the
strips, which brings the north to 49% and each strip to about 46%. The lane
channels and the spine keep their room, and no unit is planned into them.
The lanes, which spilled into the strips beside the channel mouths, keep
that room only where the moved cells leave it.

=============================  =========  ====================================  ====================================
unit                           area       release 2.0                           release 3.0, planned
                               (um2)
=============================  =========  ====================================  ====================================
receivers (4 + reference)      54,829     west strip, rows 1 and 2              west strip, rows 2 to 4
blanking                       152,352    west strip at row 1, north channel    west strip, rows 1 to 3, with its
                                                                                SRAM side under the delay line
refgen                         130,051    north channel east                    north-east and the east strip,
                                                                                rows 1 and 2
notch                          28,127     north channel east                    east strip at row 1
transmitters (4)               120,365    east strip at row 2                   east strip, rows 3 and 4
rls_ctrl and reciprocal        121,685    north channel at the spine            north channel and strip at the
                                                                                spine
lanes 0 to 3                   354,925    lane channels and the strips beside   lane channels
cov_store and SRAM wrappers    57,010     bank pin edges                        bank pin edges
SPI, BIST, frame timer, reset  35,919     east strip at row 1                   north strip east of the weights
the rest (buffers, trees,      253,602    everywhere                            everywhere
spares, scan)
=============================  =========  ====================================  ====================================

The placer decides the cells' places. The plan is what its density target
must reach with no region above 55%, and the trial measures each unit's
place and each region's density.

Pads
====

The pad order and sides stay. Each side is spread evenly between the corner
cells, 2,353.76 um apart in the square outline, with half a gap at the
corners, and every pad is put on a whole micron, which the kit's 1 um
filler completes:

=======  ====  =========  ==========  ===================
side     pads  pitch      gap         release 2.0 pitch
=======  ====  =========  ==========  ===================
north    11    214.0 um   134.0 um    238.7 um
east     11    214.0 um   134.0 um    238.7 um
west     12    196.1 um   116.1 um    218.8 um
south    22    107.0 um   27.0 um     119.4 um
=======  ====  =========  ==========  ===================

The kit's pads are 80 um wide with 70 um bond pads, so the south side's gap
of 27 um still takes an I/O filler between every pair of pads, supply pads
included. The bond pads on TopMetal2 stand 37 um apart there, far over
TM2.bR's 5 um. The core supply pads lie as follows (the position along the
side is the pad's lower or left edge, in die coordinates):

=======  ==========================  ==========================
side     VDD                         VSS
=======  ==========================  ==========================
north    x = 387, 2,527              x = 1,457
east     y = 1,457                   y = 2,527, 387
south    x = 333, 2,580              x = 1,403
west     y = 1,359                   y = 2,536, 378
=======  ==========================  ==========================

Power grid
==========

The grid keeps its layers and pitches: the core ring on TopMetal1 and
TopMetal2 (10 um wires, 5 um apart), straps of 4 um every 60 um on TopMetal1
and TopMetal2, and Metal5 stripes of 2 um every 40 um over the SRAMs. The
TopMetal2 straps and ring keep 5 um apart as before, and the grid stage's
own TM2.bR count and the tapeout check measure it on the new grid.

Release 2.0 dropped 0.290% on VDD and 0.279% on VSS at 28.99 mW, and its
worst points lay on rails beside macros where the grid had no via up over
two strap pitches (PDN-0257, run 046), not in the middle of the core. Such a
point's drop goes with the current density around it, which rises by a
quarter on average and by about half in the north and the strips. We
therefore expect 0.35% to 0.45% per rail, against 1.6%. The core draws about
23 mA, and a corner fed along 500 um of the core ring from its nearest pad
adds about 2 mV (0.17%).

Clock tree
==========

The tree keeps its structure: a root buffer at the core edge below the
``clk`` pad, a trunk on the top metals to the head of the spine and down it
to the centre between rows 2 and 3, and a branch buffer to each tap. The taps
lie on the spine in the north channel (y = 2,377 um), the upper lane channel
(1,847 um) and the lower one (875 um). As before, the north tap takes every
clock pin above row 1, the upper tap those from the middle of the bank gap
to row 1, strips included, and the lower tap the rest. The trunk is about
2,120 um long, against about 2,370 um, so the arrival at the flops may fall
by up to 0.1 ns from release 2.0's 2.377 to 2.572 ns, still inside 2.2 to
2.7 ns. If it leaves that range, the port budgets are derived again for the
new arrival. ``CLOCK_TAP_DELAY`` stays on, so the balance stage tries its
delay cells before the earliest tap of the new tree and keeps the best, as
in release 2.0.

Utilization
===========

The scan netlist on the planned outline measures 67.1% (1,161,151 um2 of
cells and 2,292,035 um2 of SRAM over 5,143,824 um2), which is the starting
utilization. Release 2.0 added 147,800 um2 from the scan netlist to the
final database, 2.87 points of the new core, so we expect about 70.0% at
final against a limit of 71.1% (four points above the start, as the
specification's 53% and 57% are). With ``COMPACT_OUTLINE`` the floorplan
check reports the start and the tapeout check holds the final figure to it
plus four points. Release 3.0's configuration is ``signoff/hoylake_3_0.toml``,
which takes the locked limits of the compact outline.

Timing
======

The field keeps its width, so the west-to-east crossing from strip to strip
is at most about 136 um shorter. The SRAM read paths keep their capture flops
under the pins. Paths in ``rls_ctrl``, refgen and blanking may lengthen where
their cells leave the north channel for the strips. Release 2.0's placed
setup was +0.704 ns (blanking's ``s0_diff``), its global route read
+0.497 ns at the slow corner, and its sign-off +0.857 ns.

Hold at the fast corner was +0.032 ns in release 2.0, on blanking's
``ram_wdata[9]`` to the blanking SRAM's ``A_DIN[9]``. The register sits
behind the blanking command gate, and the SRAM's clock arrived 0.095 ns after
the register's, because the balance stage put a delay cell before the north
tap after the hold repair (runs 043 and 047). ``flow/report_sram_hold.tcl``
reports hold on every input pin of the three north SRAMs at global route and
on the final database, with the worst path's launch and capture clocks. A
path thinner than release 2.0's is traced to its cause on the final
database before any margin changes.

Test
====

The scan chains are stitched again by location after global placement, six
chains as before. ``SCAN_RESET_FIRST`` keeps the reset flops at the head of
their chains and ``SCAN_OUT_GATE`` ends each chain on its AND gate with
``test_mode``, as in release 2.0, and no chain may end on a synchronizer's
first stage. The count of excepted endpoints follows the chains, so the
record rows are taken from release 3.0's own layout before the release run.

Spares, decap and power
=======================

The spares stage keeps its group pitch of 180 um and its reach of 200 um. At
the higher density the groups that land on a macro's halo are pushed aside
further, which the tapeout check's spares line measures. Decap fills the
sites that cells leave. Release 2.0 had 96.2%, and at half the filler room
we expect about 92%, against 60%.

The netlist is release 2.0's, and the trunk and the nets across the strips
are shorter, so the workload power should stay near release 2.0's 28.99 mW
and the pads' 1.33 mW, against 32.0 and 1.4 mW.

Trial
=====

The trial runs both outlines to placement and global route, with timing at
the slow corner, overflow, the congestion map, the picture, each region's
density and the hold on the north SRAMs' inputs. The outline taken goes on
to detailed routing only with no gcell edge over capacity and setup at global
route of at least +0.2 ns. An outline change needs a cause found in the
trial and is a row in the runs table.

After the layout
================

The layout kept the plan's outline and changed four things, each for a
cause found in a run. The spine and the upper lane channel are one gcell
wider, taken from the south strip and the east strip, because one gcell edge
overflowed where they meet (run 051). The clock arrives at 2.608 to
2.786 ns, not earlier as planned, so the arrival range became 2.4 to 2.9 ns
and the port budgets were derived again. Hold is repaired again on the
balanced tree. And the GDS lays GatPoly fill, because the smaller filler
room left GatPoly under the kit's 15% (run 052). The north came out at 47%
and the strips at 45% to 46% (``flow/unit_regions.py`` on the final layout),
the drop at 0.21% and 0.23%, and the power at 29.35 mW.
