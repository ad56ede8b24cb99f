==================
Integration views
==================

The chip is handed on as one flat cell, ``hoylake_chip``, 3,265.92 um square,
whose only pins are its 56 bond pads on TopMetal2. The release handed on is
release 2.1: release 2.0's layout with a metal change that makes
``bist_start`` ignore a level held across ``rst_n`` (specification, Release
2.1 ECO). Release 2.0 is a new RTL freeze and layout with 57 more clock gates
than release 1.2 (specification, sections RTL freeze and Release 2.0 clock
gating). It keeps release 1.2's pins, pad ring and outline, and its pins
behave as release 1.2's do. Releases 1.1 and 1.2 were metal changes to
release 1.0's routed layout.

``make r21-handoff`` writes release 2.1's views, which a package, a board or
a larger design needs, into ``build/r21/handoff`` from its final database
and merged GDS, with release 1.2's constraints, which releases 2.0 and 2.1
keep. ``make r2-handoff``, ``make hold-handoff``, ``make eco-handoff`` and
``make handoff`` still write the views of releases 2.0, 1.2, 1.1 and 1.0 by
the same rules into ``build/r2/handoff``, ``build/scan_hold/handoff``,
``build/eco/handoff`` and ``build/handoff``.
Timing views come in the three corners of the kit below, and the constraints
in the three modes of *Hoylake-ARF timing constraints*.

The figures of these notes belong to one layout, the release layout, unless
they are named as release 1.2's. It was built from commit 538a933, whose scan
stitching puts the reset flops at the head of their chains (specification,
section Test), and its final DEF has a SHA-256 that begins with 298c322f.
It replaced the layout of run 044 (commit bb2ce44, final DEF 6c780076), and
the few results below that were taken on that layout say so.
Run 047 ran sign-off's bench, size, placement, routing, exceptions, slack,
power, goals and constrained checks on this layout at that commit and gave
the slack and power figures. In run 047's build, the targets of
``make r2-handoff`` wrote the views and printed the figures at the pins and
those of the models. Run 048, the clean-checkout ``make signoff`` of the same
commit, measures the IR drop. Against release 1.2 (run 041), every edge and
load at the pins is the same within 2 ps, and the timing windows moved by
1.7 ns at most. Release 2.1 keeps this layout but for the ECO's seven nets
inside the core. ``make r21-handoff`` wrote its views in the working build of
commit c26a326 (21 minutes), with the read-back passing, and printed the
same figures at the pins as the tables below give (for example 5.456 and
2.856 ns of SPI setup, and serial data valid by 113.054 and 118.153 ns).

Views
=====

=============================== ============================================================ ==================
file                            what it is                                                   corner or mode
=============================== ============================================================ ==================
``hoylake_chip.gds``            merged GDS with pads, seal ring and fill (``final.gds``)      all
``hoylake_chip.v``              final netlist without bond pads, corner cells and I/O         all
                                fillers (``final.v``)
``hoylake_chip.pg.v``           the same netlist with the supply connections                  all
``hoylake_chip.lef``            abstract: outline, 36 signal and 20 supply pins on the bond   all
                                pads, and obstructions on Metal1 to TopMetal2
``hoylake_chip_slow.lib``       Liberty timing model of the whole chip                        slow, ``func``
``hoylake_chip_typical.lib``    Liberty timing model of the whole chip                        typical, ``func``
``hoylake_chip_fast.lib``       Liberty timing model of the whole chip                        fast, ``func``
``hoylake_chip_slow.spef``      parasitics of every routed net                                slow
``hoylake_chip_typical.spef``   parasitics of every routed net                                typical
``hoylake_chip_fast.spef``      parasitics of every routed net                                fast
``hoylake_chip_func.sdc``       constraints as the layout tool writes them, with propagated   ``func``
                                clocks
``hoylake_chip_shift.sdc``      the same                                                      ``shift``
``hoylake_chip_bist.sdc``       the same                                                      ``bist``
``constraints/*.sdc``           the source constraints, which load each other by path         all modes
=============================== ============================================================ ==================

The supply pins of the abstract are ``VDD`` and ``VSS`` (six pads each) and
``IOVDD`` and ``IOVSS`` (four each). The ``bist`` constraints are the ``func``
ones, so their two written files are the same.

Corners
=======

======== ====== ====== =========== ======================= ===========
corner   core   I/O    temperature SRAM view               capacitance
======== ====== ====== =========== ======================= ===========
slow     1.08 V 3.0 V  125 C       ``slow_1p08V_125C``     x 1.12
typical  1.2 V  3.3 V  25 C        ``typ_1p20V_25C``       x 1.00
fast     1.32 V 3.6 V  -40 C       ``fast_1p32V_m55C``     x 0.88
======== ====== ====== =========== ======================= ===========

The kit has no fast SRAM view at -40 C, so the fast corner takes the one at
-55 C, as the routed timing does.

Pads and supplies
=================

The order of the 56 pads round the die, the centre of every bond pad, the
die and the seal ring are given in *Hoylake-ARF pin order and pad placement*.
Every pad's board side works at the I/O supply. The I/O library relates the
``pad`` pin of each input and output cell to ``iovdd`` and ``iovss``, so the
pins swing between ``IOVSS`` and ``IOVDD`` (3.3 V typical, 3.0 to 3.6 V over
the corners), while the core runs at 1.2 V.

Release 3.0 for the package and the board
=========================================

Release 3.0 is release 2.0 in a smaller die: 2,993.76 um square, 8.96 mm2,
against 3,265.92 um and 10.67 mm2. It is not signed off: it misses the
specification's floorplan target (a square core at 53% starting utilization
in the die fixed at RTL freeze) and its scan output run (README, Open), and it
lacks release 2.1's ``bist_start`` mend. Its netlist, pins, function and timing at
the pins are release 2.0's, and its 56 pads keep their sides and their
order round the die. What changes for the package and the board is the die
size and the position of every bond pad. The pads of a side are spread over
a shorter row, at a pitch of 214 um on the north and east sides, 196 um on
the west side and 107 um on the south side, where release 2.0 had 239, 219
and 119 um. The 22 south pads are the closest, with 37 um between bond pads.
A package cavity, bond wires and a board footprint drawn for release 2.0
must therefore be drawn again from the bond pad centres in *Hoylake-ARF
release 3.0 pin order and pad placement*, in the same order, and the seal
ring keeps its insets from the die edge. ``make r3-handoff`` writes release
3.0's views into ``build/r3/handoff`` by the rules of the section Views. The views named in these notes were written in run 051's build, whose
GDS had no GatPoly fill yet (run 052). The other views do not depend on the
fill, and ``make r3-handoff`` now writes the GDS with it, as run 054 signed
it off.

The clock reaches the flops about 0.2 ns later than in release 2.0 (2.608 to
2.786 ns at the slow corner), which the port budgets take. ``make
r3-handoff`` on run 051's build gave these figures at the pins, on the same
terms as the tables of the sections SPI at the pins and Serial ports at the
pins, which are release 2.0's:

===================================================  ================  ===============
figure (ns), release 3.0                             slow              fast
===================================================  ================  ===============
``spi_mosi``, ``spi_cs_n`` setup before the rise     2.998             1.869
``spi_mosi``, ``spi_cs_n`` hold after the rise       -0.632            -0.247
``spi_miso`` changes after the rise                  6.266 to 6.913    2.384 to 2.857
``adc_bclk`` rises after ``clk`` at its pin          8.998 to 9.057    3.697 to 3.735
``host_bclk`` rises after ``clk`` at its pin         8.404 to 8.498    3.477 to 3.527
bit clock high time (122.64 ns nominal)              122.172           122.225
``adc_sd``, ``ref_sd`` valid by, after the rise      113.592           118.271
``adc_sd``, ``ref_sd`` may change, after the rise    -6.081            -2.472
===================================================  ================  ===============

Every figure stays far inside the constraints' budgets (45 ns for the SPI
inputs, 40% of the bit period for the serial ports), and the loads and
edges of the outputs are release 2.0's within 2 ps.

Release 3.0 takes 29.35 mW on the workload against release 2.0's 28.99 mW,
and its pads take the same 1.33 mW. By unit, from sign-off's power runs of
the two layouts (run 052 and release 2.0's run 049), split by
``flow/power_compare.py`` as in the section Where the power goes:

=========================  ======  ======  =========
unit                       2.0 mW  3.0 mW  change mW
=========================  ======  ======  =========
receivers (4 + reference)    0.22    0.22      +0.00
blanking                     0.13    0.14      +0.01
refgen                       0.17    0.18      +0.01
notch                        0.08    0.08      +0.00
transmitters (4)             0.24    0.23      -0.00
frame timer                  0.08    0.08      +0.00
rls_ctrl                     2.58    2.68      +0.10
reciprocal                   0.13    0.13      -0.00
lane 0                       2.78    2.76      -0.01
lane 1                       3.00    2.81      -0.19
lane 2                       2.79    2.90      +0.11
lane 3                       2.75    2.80      +0.05
cov_store                    1.43    1.48      +0.05
SPI registers                0.04    0.05      +0.00
BIST                         0.02    0.02      +0.00
reset and clock wrappers     0.01    0.01      -0.00
SRAM wrappers (11)           0.92    0.93      +0.01
SRAMs (11)                   4.78    4.78      +0.00
pads (56)                    1.33    1.33      +0.00
clock tree                   5.31    5.60      +0.29
fill, decap and antenna      0.16    0.08      -0.08
the rest                     0.04    0.04      +0.00
total                       28.99   29.35      +0.37
=========================  ======  ======  =========

The clock tree takes 0.29 mW more (2,283 buffers against 2,081), the
``rls_ctrl`` and lane logic move by a tenth of a milliwatt either way with
their wires, and fill and decap take less with half the filler room. The
gate groups' duties are release 2.0's, since the netlist and workload are.

Power-up and reset
==================

``rst_n`` must be held low for at least 100 ns (the specification, section
Resets). It clears every flop at once, and its release reaches the core clock
domain through a synchronizer. While it is low every output pin is low, so
the bit clocks stand still and the ADCs see no frame. We suggest this order
at power-up:

1. Bring up ``VDD`` and ``IOVDD`` with ``rst_n`` low, ``spi_cs_n`` high,
   ``spi_sclk`` low and the test pins tied as below.
2. Start ``clk`` at 106 MHz.
3. Release ``rst_n`` once the supplies and ``clk`` are stable, and at least
   100 ns after that.
4. Let ``spi_cs_n`` fall no earlier than 100 ns after ``rst_n`` rises.

The synchronizer releases on ``clk``'s rising edges, and flops that see runt
pulses from a starting oscillator can take any value, so ``rst_n`` should
rise only after ``clk`` runs cleanly. A transfer whose ``spi_cs_n`` fell
before ``rst_n`` rose is ignored whole, which is why ``spi_cs_n`` stays high
through the reset. The specification gives no order for ``VDD`` and
``IOVDD``, and we have not looked for one in the kit's documents.

The bit clocks first rise on the third rising ``clk`` edge after ``rst_n``
rises, with frame sync high. The datapath then initializes for 1,027 cycles
(9.7 us), and the first frame taken in is the second whole frame. Its
cleaned samples leave ten frames later, and the output frames before them
carry zeros or flagged zero samples (the interface document, section Sample
flow and latency).

SPI at the pins
===============

The slave uses SPI mode 0 with ``spi_sclk`` at 10 MHz or less. Transfers and
registers are described in the interface document, section SPI. At the pins:

* ``spi_cs_n`` stays high for at least 100 ns between transfers,
* ``spi_sclk`` is low whenever ``spi_cs_n`` changes,
* the master may change ``spi_mosi`` and ``spi_cs_n`` up to 45 ns after a
  rising edge of ``spi_sclk``,
* the master samples ``spi_miso`` on the next rising edge, and the
  constraints leave it 40 ns of that period for its own setup and the board.

The routed layout needs far less than these budgets. The windows below are
counted from ``spi_sclk``'s edge at the chip's pin, with the constraints'
derates and clock uncertainty, and leave out the board. A negative hold
means that the input may change that long before the edge.

===================================================  ===============  ===============
figure (ns), release 2.0                             slow             fast
===================================================  ===============  ===============
``spi_mosi``, ``spi_cs_n`` setup before the rise     5.456            2.856
``spi_mosi``, ``spi_cs_n`` hold after the rise       -0.799           -0.287
``spi_miso`` changes after the rise                  6.738 to 7.476   2.574 to 3.075
===================================================  ===============  ===============

Serial ports at the pins
========================

Every output pad is a 16 mA cell driving the board's 10 pF. The pad's Liberty
limit is 2.1 pF, but its delay tables reach 15 pF, so the load lies inside
them, and the sign-off configuration accepts these pins for that reason
(``signoff/hoylake.toml``). The extracted net from the pad cell to its bond
pad adds 1.81 pF at the slow corner and 1.43 pF at the fast one. These
figures come from the routed layout with extracted wires. Delays are at the
libraries' own values without derate, and edges are 10 to 90%.

===================================================  ================  ===============
figure (ns), release 2.0                             slow              fast
===================================================  ================  ===============
load on each output (pF)                             11.81             11.43
bit clock edge at its pin, rise and fall             3.464, 3.277      1.544, 1.452
slowest edge of any output                           3.464             1.544
``adc_bclk`` rises after ``clk`` at its pin          9.233 to 9.345    3.727 to 3.785
``host_bclk`` rises after ``clk`` at its pin         7.827 to 7.930    3.263 to 3.318
bit clock high time (122.64 ns nominal)              122.048           122.199
``adc_fs`` changes after ``adc_bclk`` rises          -1.472 to -0.925  -0.717 to -0.226
``host_fs``, ``host_sd`` change after                -0.646 to 0.299   -0.478 to 0.154
``host_bclk`` rises
``adc_sd``, ``ref_sd`` valid by, after the rise      113.054           118.153
``adc_sd``, ``ref_sd`` may change, after the rise    -6.547            -2.565
===================================================  ================  ===============

The edges and the high time are those of ``adc_bclk``, and ``host_bclk``'s
edges differ from them by 1 ps at most. A negative change time means that
the output changes before the bit clock's rise at the pins. The receive
window counts from the bit clock's rising edge at the chip's pin, with the
constraints' derates and uncertainty. The budget of the constraints is
106.13 ns (45% of the bit period), so the routed layout leaves 6.9 ns beyond
it at the slow corner.

Each output thus has a 3.5 ns edge at the slow corner and 1.5 ns at the fast
one, the same on every pin within 2 ps. For ADCs clocked by ``adc_bclk``
this matters in two ways. Frame sync and data change between 1.5 ns before
and 0.3 ns after the bit clock's rise at the pins and are sampled on the
fall, 122 ns later, so the edge costs at most its own length against a
margin of more than 100 ns. The ADC's bit clock input, however, must take a
3.5 ns edge at 3.0 V cleanly. An ADC whose data sheet asks for a faster
clock edge, or whose clock input has no hysteresis, needs a buffer on the
board, or a shorter trace and a lighter load. The edges were measured with
the 10 pF as one lumped load, so ringing on a long trace is not in them.

Timing the ports from the models
================================

The models carry the SPI ports' arcs against ``spi_sclk`` and the serial
ports' arcs against ``clk``, but none of the exceptions that the chip is
signed off with. An integrator must time these ports in one of two ways.

* From the windows above, counted from the bit clocks and ``spi_sclk`` at
  the chip's pins, with the model's arcs on the serial ports set aside. The
  serial ports' data is then timed against the board's own copy of the bit
  clock.
* In a timing run with the model, by giving the exceptions of
  ``constraints/hoylake_interfaces.sdc`` again. The bit clocks are generated
  clocks on the model's ``adc_bclk`` and ``host_bclk`` pins, from ``clk``
  with ``-edges {1 27 51}``. The receive ports take a multicycle of 13 for
  setup and 12 for hold (``-end``) to ``clk``. Frame sync and transmit data
  take 13 for setup and 24 for hold (``-start``) from ``clk``. Without them
  the model times ``adc_sd`` and ``ref_sd`` in a single core cycle, twelve
  fewer than the capture has.

The crossings between ``spi_sclk`` and ``clk`` lie inside the chip. They are
signed off with a bound of one core period and cannot be timed from outside.
A read relies on eight ``spi_sclk`` periods between edges 8 and 16 for the
core's answer, so the bus must keep ``spi_sclk`` at 10 MHz or less while
``clk`` runs at 106 MHz. The model's minimum period of ``spi_sclk``, 5.147 ns
at the slow corner, covers only the slave's own registers and is no limit
for the bus. ``rst_n`` and ``bist_start`` are asynchronous and synchronized
inside, and ``bist_done`` and ``bist_fail`` are static levels, so none of the
four needs a timed path on the board.

The figures of the sections SPI at the pins and Serial ports at the pins
come from ``make handoff-figures``, which reads the final database and the
extracted wires of the routed ``func`` timing (``flow/handoff_figures.tcl``)
and prints one figure a line. For release 2.0, ``make r2-handoff`` ran it in
release 2.0's copy of the tree with ``BUILD`` set to ``build/r2`` in run
047's build. It read the final database and the ``func`` SPEF of the layout
flow and printed 146 figures (``build/r2/layout/handoff_figures.txt``). On a
copy of run 011's database without the SPEF it stopped with
``figures: .../spef/final_func_slow.spef is missing``.

Power and IR drop
=================

Sign-off's power check of run 047 gave 28.99 mW on the workload run, in mode
``func`` at the typical corner. Release 1.2 took 39.55 mW on the same run
(run 042), so release 2.0 takes 10.57 mW (26.7%) less and meets the 32.0 mW
goal of *Release 2.0 plan: finer clock gating*. The parts below are sums over
each run's instance table.

===================  ===========  ===========
part (mW)            release 1.2  release 2.0
===================  ===========  ===========
internal             28.19        19.55
switching            11.18        9.26
leakage              0.18         0.18
total                39.55        28.99
===================  ===========  ===========

The pads take 1.33 mW in both releases, most of it in the two bit clocks
(0.52 mW each). The switching part of each bit clock's pad, 0.462 mW, equals
``C V^2 f`` for the board's 10 pF at 3.3 V and 4.24 MHz, which suggests that
the power run counts the charge of the board load at the I/O supply. We have
not confirmed this in the I/O library. The six ``scan_out`` pads stand still
at 0 in operation, as in release 1.2, and take about 1 nW each.

The static drop of the release layout, with ideal supplies at the six pads
of each rail, was 3.48 mV (0.290%) on ``VDD`` and 3.35 mV (0.279%) on
``VSS`` in run 048, against 2.56 mV (0.214%) and 4.03 mV (0.336%) for release
1.2 in run 041, and the specification allows 1.6%. The worst point on
``VDD`` is a cell at (826.56, 1772.33), beside bank 4, and on ``VSS`` a leaf
buffer of the tree at (2050.44, 1890.38), on the rail beside bank 5 that the
grid's log flags as having no via up over two strap pitches. The analysis leaves out the pad cells' own current and
``IOVDD`` and ``IOVSS``, which feed no logic cell.

Run 046 tried the grid with full-width via stacks from the Metal1 rails to
the TopMetal1 straps on run 044's layout, not on the release layout. The
drop fell from 0.189% to 0.171% on ``VDD`` and from 0.260% to 0.218% on
``VSS``, but the global route overflowed one gcell edge, so the grid keeps
its stacks of three cuts. Run 046's ``VDD`` figure on run 044's layout is
lower than run 048's on the release layout at the same worst point (0.189%
against 0.290%), which we have not traced. Run 046 ran the check from a copy
of the configuration, and the two layouts differ.

Where the power goes
--------------------

The tables split the instance tables of release 1.2's power run (run 042) and
release 2.0's (run 047) by unit and by kind of cell. They come from
``flow/power_compare.py``, which reads each run's power folder, final netlist
and activity, with the gate groups of the gate-duty check
(``release2/tb/gate_groups.txt``). Registers, clock gates and SRAMs carry
their unit's name, and every other cell goes with the unit of the registers
it reaches, as in the specification's Cells by unit. The clock tree, the pads
and the SRAM macros have rows of their own. Each share is of release 2.0's
total.

====================================  ===========  ===========  =====
unit                                  1.2, mW      2.0, mW      share
====================================  ===========  ===========  =====
lanes 0 to 3                          14.59        11.32        39.0%
``rls_ctrl``                          3.97         2.58         8.9%
``reciprocal``                        0.74         0.13         0.4%
``cov_store``                         1.54         1.43         4.9%
SRAM wrappers (eleven)                1.66         0.92         3.2%
front end (six units)                 1.18         0.91         3.2%
SPI registers                         0.86         0.04         0.2%
BIST                                  0.34         0.02         0.1%
reset and clock wrappers, the rest    0.22         0.06         0.2%
SRAMs (eleven)                        4.78         4.78         16.5%
pads (56)                             1.33         1.33         4.6%
clock tree                            8.18         5.31         18.3%
fill, decap and antenna               0.16         0.16         0.5%
total                                 39.55        28.99        100%
====================================  ===========  ===========  =====

Each lane takes 2.75 to 3.00 mW in release 2.0, against 3.57 to 3.68 mW in
release 1.2. The front end is the receivers, blanking, ``refgen``, ``notch``,
the transmitters and the frame timer, which take 0.08 to 0.24 mW each.

================================  =======  =======  =======  =======  =====
kind                              cells,   cells,   mW,      mW,      share
                                  1.2      2.0      1.2      2.0
================================  =======  =======  =======  =======  =====
flip-flops                        10,330   10,350   18.88    11.26    38.9%
clock tree buffers and inverters  1,835    2,081    8.18     5.31     18.3%
clock gates                       52       109      0.10     0.20     0.7%
other logic                       59,113   60,914   6.13     5.95     20.5%
SRAMs                             11       11       4.78     4.78     16.5%
pad cells, ``scan_out``           6        6        0.00     0.00     0.0%
pad cells, the others             50       50       1.33     1.33     4.6%
fill, decap and antenna           244,800  241,488  0.16     0.16     0.5%
total                             316,573  315,385  39.55    28.99    100%
================================  =======  =======  =======  =======  =====

The totals of cells include the 376 pad fillers, corners and bond pads, which
take no power. The flops and the tree that clocks them took 68% of release
1.2's power and take 57% of release 2.0's. The flops lost 7.62 mW and the
tree 2.87 mW, while the new gates added 0.11 mW and the other logic, the new
enable logic included, lost 0.18 mW. The SRAMs and pads are unchanged, so
their share has grown.

Clock gating
------------

A flop counts here once, with the innermost gate above it. Of release 2.0's
10,350 flops, 9,778 (94.5%) sit behind one of the 109 clock gates, and they
take 80.1% of the flops' power (9.02 of 11.26 mW). The 447 flops left on
``clk`` take 2.24 mW, and the 125 of the SPI slave on ``spi_sclk`` almost
nothing. Of the gates, 25 sit behind another gate, 24 under the lane gates
and one under the notch gate.

=================================  =============  =============
figure                             release 1.2    release 2.0
=================================  =============  =============
clock gates                        52             109
gates behind another gate          0              25
flops                              10,330         10,350
flops behind a gate                8,368 (81.0%)  9,778 (94.5%)
flops, mW                          18.88          11.26
flops behind a gate, mW            10.87 (57.5%)  9.02 (80.1%)
=================================  =============  =============

A gate's duty below is the share of ``clk`` cycles in which it passed a pulse
over the workload run, read from the power run's own activity, so a gate
under another counts only the pulses that pass both. Where a row holds
several groups of the gate-duty check, it gives the range of their duties.
The flops' power is their own, without their shares of the leaf buffers.

=====================================================  =====  =====  ===============  ========
clock gates, release 2.0                               gates  flops  enabled          flops mW
=====================================================  =====  =====  ===============  ========
lanes 0 to 3                                           4      908    68.42%           5.32
lane ``u``, ``x``, ``v`` and ``k`` rows, under the     16     1,392  1.58 to 2.77%    0.17
lane gates
lane accumulators, under the lane gates                4      216    26.90%           0.72
lane pass 2 registers, under the lane gates            4      264    25.71%           0.79
``rls_ctrl`` lane broadcast and reference delay        2      45     55.69 to 58.45%  0.34
``rls_ctrl`` weight SRAM command                       1      11     22.02%           0.02
``rls_ctrl``, eight other groups                       8      404    0.02 to 7.65%    0.10
``reciprocal``                                         1      185    6.73%            0.10
coefficient store initialization                       1      28     0.10%            0.01
covariance bank read registers                         8      256    25.31%           0.78
weight SRAM read register                              1      32     13.98%           0.05
blanking and reference SRAM read registers             2      64     0.48 to 1.26%    0.01
SPI port registers and copies, BIST, frame counter,    5      292    0.00 to 0.03%    0.00
front end initialization
frame timer slot counters                              1      9      4.00%            0.00
blanking and reference SRAM commands                   2      84     1.01 to 7.98%    0.02
notch requests, under the notch gate                   1      43     0.48%            0.00
release 1.2's gates in the front end (ten groups)      48     5,545  0.02 to 7.57%    0.59
total                                                  109    9,778                   9.02
=====================================================  =====  =====  ===============  ========

The lane gates still open in 68% of cycles, the update's share of the frame,
and the 908 flops left directly under them take almost half of all flop
power. The gates under them open in 2 to 27% of cycles. Of the new gates,
only those of the lane broadcast and the reference delay in ``rls_ctrl`` open
in more than half the cycles. The duties of release 1.2's front-end gates
are as they were.

Finer clock gating, measured
----------------------------

Release 2.0 saves 10.567 mW against release 1.2, inside the plan's estimate
of 8.95 to 11.15 mW (*Release 2.0 plan: finer clock gating*, section Power
estimate). The saving of a group is that of its flops, matched by name in
the two releases and each with its share of the leaf buffers, together with
its gates' own power (``flow/power_compare.py``, table Saving by gate group).

=====================================================  =====  =============  ========
part                                                   gates  estimate mW    saving mW
=====================================================  =====  =============  ========
lanes, L1 to L6                                        24     4.20 to 4.90   4.643
regression control, store and reciprocal, C1 to C11,   13     2.29 to 2.88   2.753
R1 and V1
SRAM wrappers, S1 to S11                               11     1.04 to 1.29   1.199
front end, SPI and BIST, F1 to F9                      9      1.42 to 2.08   2.082
the 908 flops left under the lane gates                       left out       -0.132
release 1.2's other gated flops                               left out       -0.004
the 427 flops still on ``clk``                                left out       -0.178
the 20 new one-flop enable registers                          left out       -0.142
the rest of the clock tree                                    left out       0.168
other logic, SRAMs, pads and fill                             left out       0.180
total                                                  57     8.95 to 11.15  10.567
=====================================================  =====  =============  ========

The lanes, the regression control and the SRAM wrappers land inside their
ranges. The front end lands 2 uW above the top of its own, because the SPI
port registers, their copies and the BIST unit saw almost no gate pulse in
the workload. Three groups differ from the plan. The
sequence registers of ``rls_ctrl`` (C3) are clocked in 1.54% of cycles, not
the 5.5% planned, and saved 0.191 mW against 0.15 to 0.18 mW. The lane
broadcast and the reference delay (C10 and C11) saved -0.032 and 0.014 mW,
against 0.04 to 0.05 and 0.03 mW. Their gates pass 58% and 56% of the
``clk`` pulses and take 3.5 and 4.4 uW, where the plan allowed 1.58 uW a
gate. The switching power of the broadcast's flops also rose, from 0.031 to
0.060 mW, which we have not traced.

The estimate left out the rows below the four parts. The 908 flops left
directly under the lane gates take 0.132 mW more than in release 1.2, and the
427 flops still on ``clk`` 0.178 mW more, each with their shares of the leaf
buffers. We have not traced either rise. The 20 new enable registers take
0.142 mW, where the plan expected 16 at about 0.07 mW. Against these, the
rest of the clock tree (the levels above the leaves and the leaf shares of
gates and SRAMs) takes 0.168 mW less, and the other logic 0.18 mW less, the
new enable logic included. The rows are rounded on their own, so they add
up to 10.569 mW.

Stimulation current and lock
============================

The reference generator locks to the recorded stimulation current on
``ref_sd`` slot 0. From release 1.1 its lock test holds ``V``, the part of
the current that a frame must clear, at 255 LSB or more, so the reset
registers serve from 1 to 100 Hz for a current that carries up to 72.9 LSB
rms of noise. The host writes ``STIM_FREQ`` for its frequency and leaves
``LOCK_MIN`` at its reset value. Only a board whose recorded current is
noisier must raise ``LOCK_MIN`` to at least
``(ceil(3.5 sigma) 2^16 - 2^15) / sh``, with ``sh = SIN(STIM_FREQ >> 1)``
from the sine table at the lowest frequency used (the interface document,
section Registers). Release 1.0's host had to write ``LOCK_MIN`` below about
4 Hz, and a host that still does so keeps working, since a larger
``LOCK_MIN`` only raises ``V``.

At low frequencies the floor sets the smallest current that the chip follows.
At 1 Hz a current needs about 650,000 LSB to gain lock and, with 58 LSB rms
of noise, about 755,000 LSB to keep it through every cycle. A smaller current
locks and drops lock within each cycle, and the channels then subtract
nothing. A ``LOCK_MIN`` of 0 no longer locks a zero current.

Test pins in operation
======================

=================  ========================  ==============================================
pin                on the board              reason
=================  ========================  ==============================================
``test_mode``      tied to ``IOVSS``         high bypasses the reset synchronizer and the
                                             soft reset, and clocks the SPI slave from
                                             ``clk``
``scan_en``        tied to ``IOVSS``         high makes every flop shift its scan input
``scan_in[5:0]``   tied to ``IOVSS``         ignored while ``scan_en`` is low, tied so that
                                             no input floats
``bist_start``     low, or a controller's    a rising edge starts a BIST run
                   output
``scan_out[5:0]``  open, or lightly loaded   held at 0 while ``test_mode`` is low, and the
                                             last flop of each chain in test
``bist_done``,     read, or open             levels that hold from the end of a run to the
``bist_fail``                                next start
=================  ========================  ==============================================

The timing of mode ``func`` takes ``test_mode`` and ``scan_en`` as 0, so the
chip is only signed off with both tied low.

Memory BIST
===========

A BIST run tests all eleven SRAMs with March C- and takes 10,240 to 10,300
``clk`` cycles (about 97 us). It holds the datapath in soft reset, so the host
ports carry zeros from the next bit period on, and the registers and the SPI
slave go on working. From the pin:

1. Hold ``bist_start`` low for at least three ``clk`` cycles, then high for
   at least three.
2. Wait for ``bist_done`` to rise. ``bist_fail`` is high with it if any SRAM
   failed.
3. Bring ``bist_start`` low again before the next run. A pin that is high
   when ``rst_n`` ends, whether left high after a run or raised during the
   reset, starts no run until it has been low for three cycles.

From SPI:

1. Write ``CTRL`` (address 0x02) with bit 1, ``BIST_START``, set and bit 0,
   ``SOFT_RESET``, clear: data 0x00000002.
2. Read ``STATUS`` (0x03) until bit 3, ``BIST_DONE``, is set. Bit 2,
   ``BIST_BUSY``, is set while the run lasts, and bit 4, ``BIST_FAIL``,
   gives the result.
3. Read ``BIST_RESULT`` (0x09), whose bits 0 to 7 flag the covariance banks
   and bits 8 to 10 the delay line, the weights and the sine and notch
   states.

Either way the result stays on the pins and in the registers until the next
start, and a second request during a run is ignored. After the run the
datapath initializes again and takes frames as after a reset. In run 044,
sign-off's gate-level check ran the bench's ``bist`` run on the final netlist
of run 044's layout four times, and each passed with two BIST runs of 10,255
cycles. On the release layout the same check passed in run 048, and ``make
gate-bist``, which also flags a stuck bit in each SRAM alone, passed its 23
runs on the release layout's final netlist in run 048.

How they are made
=================

One layout session reads the final database and writes the netlist with
supplies, the abstract and the parasitics. The wires are extracted once with
the kit's nominal rules (``IHP_rcx_patterns.rules``) and the vias' resistance
from the kit's technology LEF (20 ohms on Via1 to Via4), which the platform's
RC script would otherwise set to a tenth of that. The slow and fast files
differ from the typical one only in their capacitance unit, the same scaling
that ``flow/report_routed.tcl`` applies for the routed timing.

Each timing model is written in a session of its own that loads only its
corner's libraries and SPEF, with the ``func`` constraints and propagated
clocks. This matters because a session with both corners loaded gives the
fast model some of the slow corner's delays. We tried it on run 009's
layout, and the fast model then had a minimum period of 8.855 ns on ``clk``
(the slow corner's) where its own session gives 3.745 ns. The clock-to-output
arcs came out right in both cases, so a check of those alone would not have
caught it. The trial was not repeated on a later release.

The model reads the constraints from a copy in ``build/handoff`` with every
``set_driving_cell`` left out, because a driving cell that names the slow
library stops the typical and fast sessions. Our constraints set no driving
cell today, so the copy equals the source. To try the filter we added a
``set_driving_cell`` of ``sg13g2_buf_4`` from the slow library on the serial
and SPI inputs to a scratch copy of ``hoylake_common.sdc``. Read as it was,
the fast session stopped at that line with "no library is named
sg13g2_stdcell_slow_1p08V_125C". Through the filter, the log said
``model: 1 set_driving_cell commands left out`` and the fast model was the
same file as without the line.

The layout tool gives ``IOVDD`` the core voltage in the model's voltage map.
The script therefore sets it to the I/O library's value for the corner (3.0,
3.3 and 3.6 V).

The layout tool warns that a model leaves out path exceptions that have
``-through`` or ``-to``. In ``func`` these are the multicycle paths of the
serial ports, the bounds on ``bist_done``, ``bist_fail`` and ``scan_out``,
and the SPI crossings, so a design that times the chip from the model must
give the port exceptions again (see Timing the ports from the models). We
have not compared the models with flat timing of the chip.

The constraints of each mode are read on the final database in a session of
their own, clocks are set propagated, and the layout tool writes them out.

Building
========

``make handoff`` builds whatever the views need, up to the final database and
the merged GDS. The sessions run one after another at four threads each. To
write the views of a finished layout without building it again, copy
``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` into
``BUILD/layout`` and keep make off them with ``-o``::

   H=build/handoff
   make BUILD=$H -o $H/layout/final.odb -o $H/layout/final.def \
     -o $H/layout/final.v -o $H/layout/final.gds handoff

The views then land in ``$H/handoff``.

Release 1.1's views come from ``make eco-handoff``. It first brings the ECO's
final database and merged GDS up to date (``make eco`` and ``make eco-gds``),
and then runs ``make handoff handoff-figures`` with ``BUILD`` set to
``build/eco`` and ``-o`` on the ECO's ``final.odb``. The ``-o`` keeps the
ordinary layout rules from remaking that database, which only the ECO script
writes. The views land in ``build/eco/handoff``.

Release 2.0's views come from ``make r2-handoff``. It first builds release
2.0's final database and merged GDS in its copy of the tree (``make r2`` and
``make r2-gds``), and then runs
``make handoff handoff-figures handoff-readback`` in that copy with ``BUILD``
set to ``build/r2``. The views land in ``build/r2/handoff``.

Checks
======

After the views are written, ``flow/handoff_check.tcl`` lists each with its
size and fails the target when any of these does not hold:

* every view exists and is not empty,
* each SPEF carries its corner's capacitance unit (1.12, 1 or 0.88 pF),
* each model carries its corner's core voltage, temperature and ``IOVDD``,
* the slowest clock-to-output arc, the minimum period of each clock and the
  tree delay of each clock all fall from slow to typical to fast,
* each written SDC sets at least one propagated clock.

Each check was seen to fail once, on run 009's views (commit 3502768), by
spoiling one view and running ``make handoff`` again:

======================================================= ===========================================================================
bad input                                               message
======================================================= ===========================================================================
``hoylake_chip.lef`` emptied                            ``handoff: .../hoylake_chip.lef is empty``
``hoylake_chip_shift.sdc`` deleted, with ``-o`` on it   ``handoff: .../hoylake_chip_shift.sdc is missing``
``*C_UNIT 1 PF`` in the fast SPEF                       ``handoff: .../hoylake_chip_fast.spef: capacitance unit is not 0.88 PF``
``IOVDD`` at 1.08 V in the slow model                   ``handoff: .../hoylake_chip_slow.lib: IOVDD is 1.08, not 3.0``
fast model from a session with both corners loaded      ``handoff: minimum period of clk does not fall from slow to typical to fast``
``set_propagated_clock`` taken out of the func SDC      ``handoff: .../hoylake_chip_func.sdc sets no propagated clock``
======================================================= ===========================================================================

Each time the target ended with ``handoff: N failed`` and make stopped with an
error. The views of releases 1.1, 1.2 and 2.0 were not spoiled in this way,
and their checks passed. The checks read the files as text. They do not prove
that the abstract matches the GDS, or that the models and SPEF agree with
sign-off's timing.

Run
===

The views below are release 2.0's. In run 047's build, the targets of
``make r2-handoff`` wrote them and printed the figures above, and the check
passed (``handoff: 19 views checked``). The merged GDS was written before
the views, in 1,138 s.

=============================== ============
view                            bytes
=============================== ============
``hoylake_chip.gds``            158,426,548
``hoylake_chip.v``              18,766,310
``hoylake_chip.pg.v``           26,770,077
``hoylake_chip.lef``            1,023,369
``hoylake_chip_slow.lib``       66,606
``hoylake_chip_typical.lib``    66,630
``hoylake_chip_fast.lib``       67,178
``hoylake_chip_slow.spef``      117,679,978
``hoylake_chip_typical.spef``   117,679,975
``hoylake_chip_fast.spef``      117,679,978
``hoylake_chip_func.sdc``       9,447
``hoylake_chip_shift.sdc``      6,998
``hoylake_chip_bist.sdc``       9,447
``constraints/*.sdc``           9,051 (six files)
=============================== ============

The models are written from the ``func`` constraints, where the scan outputs
are constant, so they carry no arcs to ``scan_out``. A scan test does not
time the chip from these models.

The check prints the delays below from the first entry of each table of the
models.

===========================================  ========  ========  ========
figure (ns), release 2.0                     slow      typical   fast
===========================================  ========  ========  ========
slowest clock to output                      7.548     4.498     2.938
minimum period of ``clk``                    8.987     5.683     3.848
clock tree delay of ``clk``                  2.560     1.638     1.105
minimum period of ``spi_sclk``               5.147     3.299     2.229
clock tree delay of ``spi_sclk``             1.281     0.825     0.561
===========================================  ========  ========  ========

The slow minimum period of ``clk`` leaves 0.447 ns of the 9.434 ns period,
which is the setup slack of the layout flow's routed ``func`` timing of the
same layout (+0.447 ns), where sign-off's slack check of run 047 read
+0.857 ns, with a worst hold slack of +0.032 ns at the fast corner. The clock
tree is the designed one of the specification (section Clock tree and final
utilization). A root buffer below the ``clk`` pad drives a trunk down the
spine to its centre, and from there one branch buffer feeds each tap. The
trunk's nets, from the root to the taps, are routed on TopMetal1 and
TopMetal2, and the buffers that the tree builder puts behind the pad and
between the trunk centre and the branches are taken out again. The tree
builder works below the taps, and the routed tree is balanced again on its
extracted wires. For release 2.0 the balance also tries each delay cell
before the tap whose flops arrive earliest and keeps the one that gives the
smallest spread at the slow corner, here an ``sg13g2_buf_1`` before the
north tap.

The tapeout check on this layout in run 047's build, which extracts with the
via resistance of the kit's technology LEF as sign-off does, measured the
routed arrivals of ``clk`` at 2.377 to 2.572 ns (spread 0.195 ns) at the slow
corner and 1.007 to 1.112 ns (spread 0.105 ns) at the fast one. The model's
slow tree delay of 2.560 ns lies inside that range, and both lie inside the
2.2 to 2.7 ns of the specification, which the port budgets of *Hoylake-ARF
timing constraints* assume. The model's fast tree delay of 1.105 ns lies
inside the fast range too. For ``spi_sclk`` the check gave 1.286 to 1.296 ns
at the slow corner, and the model's 1.281 ns lies 5 ps under it. The clock
pins of the 109 gates are reached at 1.046 to 2.108 ns at the slow corner,
ahead of their flops. The same check found the final layout at 55.81% of the
core, with fill and decap left out, under the bound of 57%.

``make handoff-readback`` reads the views back in the layout tool
(``flow/handoff_readback.tcl``). One session reads the kit's technology LEF,
the abstract and then the slow, typical and fast models. It fails when a view
does not read, when the abstract holds anything but one cell named
``hoylake_chip`` with signal and supply pins, when a model gives anything but
one library of its corner's name holding that cell, or when a model's pins
differ from the abstract's signal pins by name or direction. In run 047's
build, it ran on release 2.0's views as a target of ``make r2-handoff``. The abstract
gave one cell, ``hoylake_chip``, of 3,265.920 um square with 40 pins (36
signal pins and the four supply nets). The models gave the libraries
``hoylake_chip_slow``, ``hoylake_chip_typical`` and ``hoylake_chip_fast``,
each with the abstract's 36 signal pins by name and direction, and the run
ended with ``readback: PASS``. The only warnings were that the typical and
fast models hold the same cell as the slow one, and that the six
``scan_out`` pins have no timing arc.

``make handoff-readback-badinput`` copies the abstract and the models twice,
cuts the abstract off after 500,000 bytes in one copy and the fast model
after 30,000 bytes in the other, and fails unless the read-back fails on each
with a ``readback: FAIL`` line for that file. Run in release 2.0's copy of
the tree after ``make r2-handoff``, it printed
``readback: FAIL hoylake_chip.lef did not read`` and
``readback: FAIL hoylake_chip_fast.lib did not read``, each followed by the
reader's error code. The read-back checks
that the views parse and agree on their pins, not what their timing holds. No
other tool has read the views. Of the views, only ``hoylake_chip.gds`` and
``constraints/*.sdc`` are copies of files that sign-off reads.
