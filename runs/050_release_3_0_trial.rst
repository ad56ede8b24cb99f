Run 050: release 3.0, trial of the compact outlines
===================================================

Release 2.0's netlist was taken to global route in both outlines of the
plan (``doc/release_3_0_plan.rst``): the square core of 2,268.00 um and the
review's tall core of 2,250.24 x 2,298.24 um (design review, R6-1). Both ran
side by side, four threads each, from the working tree that was then
committed as e612bcc with its stage scripts and settings unchanged, by
``make r3-route R3_OUTLINE=square`` and ``R3_OUTLINE=tall`` in their own
build folders. Synthesis gave release 2.0's netlist byte for byte
(``sha256 20383c91...``, equal to run 049's). No detailed routing was run
for the trial.

Figures
-------

==========================================  ===========  ===========  ===========
figure                                      release 2.0  square       tall
==========================================  ===========  ===========  ===========
die (um2)                                   10,666,233   8,962,599    8,999,424
scan netlist utilization                    53.52%       67.14%       66.81%
north channel (um)                          262.63       111.43       147.43
placer's final overflow                     0.1000       0.0992       0.0999
placed setup, func and bist, slow           +0.704 ns    +0.866 ns    +0.708 ns
setup at global route, slow (flow)          +0.497 ns    +0.876 ns    +0.712 ns
hold at global route, fast (flow)           +0.078 ns    +0.069 ns    +0.034 ns
gcell edges over capacity                   0            0            0
north SRAM inputs, worst hold               not run      +0.066 ns    +0.114 ns
PDN-0257 warnings at the grid               2            3            0
tree buffers                                2,080        2,281        2,026
==========================================  ===========  ===========  ===========

The placed setup is the ``timing`` step's (each mode's constraints, slow
corner, estimated wires, scan flops and gates in, OCV and uncertainty as the
modes set them). The global route figures are the flow's, after repair on
the global routes, at both corners. The north SRAM line is
``flow/report_sram_hold.tcl`` on the global route (the worse corner of the
two on each of the 260 input pins of the three north SRAMs). Release 2.0's
column is runs 043 and 049.

Regions
-------

``flow/unit_regions.py`` on each global route (um2 of cells over the room
that the SRAMs and their halos leave):

=========================  ==================  ==================  =================
region                     square              tall                plan (square)
=========================  ==================  ==================  =================
north channel and strip    233,294 (48.4%)     265,498 (48.1%)     49%
west strip                 316,221 (46.6%)     298,034 (44.6%)     about 46%
east strip                 317,975 (46.0%)     306,838 (45.7%)     about 46%
lane channels, field part  309,270 (62.1%)     306,268 (61.6%)     59%
spine beside the rows      134,148 (57.5%)     129,569 (55.5%)     52%
south strip                12,360 (17.2%)      11,933 (16.7%)      37%
=========================  ==================  ==================  =================

The placer moved the north's cells down the strips as planned. In the square,
blanking spreads over the west strip from row 1 to row 3, refgen over the
east strip at rows 1 and 2, the transmitters to rows 3 and 4 and the
receivers to rows 3 and 4 beside the ADC pads. ``rls_ctrl`` and the
reciprocal stay at the spine's head, the SPI registers and BIST in the north
strip east of the weights SRAM. The lane channels carry 62% where the plan
had 59%, because the lanes no longer spill into the strips, and they routed
with no gcell over capacity at release 2.0's layer adjustments.

Congestion
----------

``flow/congestion_map.tcl`` routes each trial's global route DEF again in
the open router with the flow's layer adjustments and draws each gcell's use
of the tracks that the macros and the grid leave free (``make
DIR/global_route.congestion.png``, 2.4 MB, not committed). Both outlines
read no gcell over its free tracks. The hottest gcells of the square lie
where the spine meets the two lane channels and along the upper lane
channel, as in release 2.0's map of run 049's global route, and the strips,
now full from top to bottom, read 40% to 70% with a few spots near 100% in
the east strip beside row 2. More TopMetal1 columns cross the banks than in
release 2.0.

Clock
-----

The taps stand on the spine as planned. In the square the north tap drives
217 clock pins directly, the upper 180 and the lower 173, and no clock pin
lies in the south band. The worst north SRAM input after the tree's hold
repair is the weights SRAM's ``A_ADDR[6]`` (+0.066 ns). Release 2.0's
thinnest path, blanking's ``ram_wdata[9]`` to ``A_DIN[9]``, reads +0.225 ns
here. Its register now lies on the upper tap and the SRAM on the north tap,
as the review expected (R6-5).

Choice
------

Both outlines met the trial's gate (no gcell over capacity, setup at global
route over +0.2 ns), and the north came out at 48% in both, so the tall
outline's extra north channel bought nothing. The square has 0.16 ns more
setup at placement and at global route, twice the tall one's hold at the
fast corner, and 37,401 um2 of die under the limit where the tall one has
576 um2. The tall one's north SRAM inputs have more hold (+0.114 against
+0.066 ns), and its grid has no PDN-0257 warning where the square's has
three, all at rails beside the small SRAMs. Neither outweighs the
square's timing, so release 3.0 takes the square outline (``R3_OUTLINE``
defaults to ``square``).

Not checked at the trial
------------------------

Routed timing, the tree's spread, the drop, power and the scan runs come
from the layout (run 051) and its sign-off.
