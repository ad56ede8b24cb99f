==================
Integration views
==================

The chip is handed on as one flat cell, ``hoylake_chip``, 3,265.92 um square,
whose only pins are its 56 bond pads on TopMetal2. ``make handoff`` writes
the views that a package, a board or a larger design needs into
``build/handoff``, from the final database and the merged GDS of the same
build. Timing views come in the three corners of the kit below, and the
constraints in the three modes of ``doc/constraints.rst``.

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
figure (ns), run 016 (commit 3977e15)                slow             fast
===================================================  ===============  ===============
``spi_mosi``, ``spi_cs_n`` setup before the rise     6.967            3.345
``spi_mosi``, ``spi_cs_n`` hold after the rise       -0.686           -0.274
``spi_miso`` changes after the rise                  6.113 to 6.578   2.318 to 2.731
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
figure (ns), run 016 (commit 3977e15)                slow              fast
===================================================  ================  ===============
load on each output (pF)                             11.81             11.43
bit clock edge at its pin, rise and fall             3.463, 3.277      1.544, 1.450
slowest edge of any output                           3.464             1.544
``adc_bclk`` rises after ``clk`` at its pin          8.359 to 8.416    3.444 to 3.481
``host_bclk`` rises after ``clk`` at its pin         7.574 to 7.668    3.187 to 3.239
bit clock high time (122.64 ns nominal)              122.101           122.201
``adc_fs`` changes after ``adc_bclk`` rises          -0.546 to -0.019  -0.444 to 0.026
``host_fs``, ``host_sd`` change after                -0.576 to 0.414   -0.490 to 0.130
``host_bclk`` rises
``adc_sd``, ``ref_sd`` valid by, after the rise      114.016           118.517
``adc_sd``, ``ref_sd`` may change, after the rise    -5.892            -2.373
===================================================  ================  ===============

The edges and the high time are those of ``adc_bclk``, and ``host_bclk``'s
edges differ from them by 1 ps at most. A negative change time means that
the output changes before the bit clock's rise at the pins. The receive
window counts from the bit clock's rising edge at the chip's pin, with the
constraints' derates and uncertainty. The budget of the constraints is
106.13 ns (45% of the bit period), so the routed layout leaves 7.9 ns beyond
it at the slow corner.

Each output thus has a 3.5 ns edge at the slow corner and 1.5 ns at the fast
one, the same on every pin within 3 ps. For ADCs clocked by ``adc_bclk``
this matters in two ways. Frame sync and data change within 0.6 ns of the
bit clock's rise at the pins and are sampled on the fall, 122 ns later, so
the edge costs at most its own length against a margin of more than 100 ns.
The ADC's bit clock input, however, must take a 3.5 ns edge at 3.0 V
cleanly. An ADC whose data sheet asks for a faster clock edge, or whose
clock input has no hysteresis, needs a buffer on the board, or a shorter
trace and a lighter load. The edges were measured with the 10 pF as one
lumped load, so ringing on a long trace is not in them.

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
``clk`` runs at 106 MHz. The model's minimum period of ``spi_sclk``, 5.714 ns
at the slow corner in run 016 (commit 3977e15), covers only the slave's own
registers and is no limit for the bus. ``rst_n`` and ``bist_start`` are
asynchronous and synchronized inside, and ``bist_done`` and ``bist_fail`` are
static levels, so none of the four needs a timed path on the board.

The figures of the sections SPI at the pins and Serial ports at the pins
come from ``make handoff-figures``, which reads the final database and the
extracted wires of the routed ``func`` timing (``flow/handoff_figures.tcl``)
and prints one figure a line. For run 016, the release build (commit
3977e15), it ran as plain ``make handoff-figures`` in a clean checkout of
that commit, on the final database and ``func`` SPEF that the build's
``make signoff`` had made, and printed 146 figures. Its run time was not
recorded. On a copy of run 011's database without the SPEF it stopped with
``figures: .../spef/final_func_slow.spef is missing``.

Power and IR drop
=================

Sign-off's power check of run 016, the release build (commit 3977e15), gave
47.35 mW on the workload run, in mode ``func`` at the typical corner.

===================  =========
part                 mW
===================  =========
internal             29.27
switching            17.90
leakage              0.18
total                47.35
clock network        8.57
flops                18.85
logic                6.32
SRAMs                4.78
pad cells            8.83
===================  =========

The static drop, with ideal supplies at the six pads of each rail, was
2.22 mV (0.185%) on ``VDD`` and 3.52 mV (0.294%) on ``VSS``, against the
specification's 1.6%. The analysis leaves out the pad cells' own current and
``IOVDD`` and ``IOVSS``, which feed no logic cell. The pad cells took 3.70 mW
in run 011 and 8.83 mW here. The scan outputs follow the last flop of each
chain in operation, and the chains run in another order in this layout, which
may explain the rise; it was not looked into. We have not checked whether
the pad figure includes the charge of the 10 pF board loads from ``IOVDD``.
As an estimate, each bit clock takes about 0.46 mW from a 3.3 V ``IOVDD``
for its load (``C V^2 f`` at 4.24 MHz), and a data pin no more than half
that. The figures are in ``runs/signoff.csv`` and
``runs/016_release_build.rst``.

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
``scan_out[5:0]``  open, or lightly loaded   each follows the last flop of its chain, so
                                             it toggles in operation
``bist_done``,     read, or open             levels that hold from the end of a run to the
``bist_fail``                                next start
=================  ========================  ==============================================

The timing of mode ``func`` takes ``test_mode`` and ``scan_en`` as 0, so the
chip is only signed off with both tied low.

Memory BIST
===========

A BIST run tests all eleven SRAMs with March C- and takes 10,240 to 10,300
``clk`` cycles (about 97 us). It holds the datapath in soft reset, so the host
ports carry zeros from the next frame on, and the registers and the SPI slave
go on working. From the pin:

1. Hold ``bist_start`` low for at least three ``clk`` cycles, then high for
   at least three.
2. Wait for ``bist_done`` to rise. ``bist_fail`` is high with it if any SRAM
   failed.
3. Bring ``bist_start`` low again before the next run.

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
datapath initializes again and takes frames as after a reset. The
gate-level run ``make gate-bist`` on the final netlist of run 016, the
release build, started BIST from the pin and from ``CTRL.BIST_START`` and
passed, and flagged a stuck bit in each SRAM alone (23 runs, in that build's
``make signoff``).

How they are made
=================

One layout session reads the final database and writes the netlist with
supplies, the abstract and the parasitics. The wires are extracted once with
the kit's nominal rules (``IHP_rcx_patterns.rules``), and the slow and fast
files differ from the typical one only in their capacitance unit, the same
scaling that ``flow/report_routed.tcl`` applies for the routed timing.

Each timing model is written in a session of its own that loads only its
corner's libraries and SPEF, with the ``func`` constraints and propagated
clocks. This matters because a session with both corners loaded gives the
fast model some of the slow corner's delays. We tried it on run 009's
layout, and the fast model then had a minimum period of 8.855 ns on ``clk``
(the slow corner's) where its own session gives 3.745 ns. The clock-to-output
arcs came out right in both cases, so a check of those alone would not have
caught it. The trial was not repeated on the release build.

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
error. The views of the release build were not spoiled in this way, and its
check passed. The checks read the files as text. They do not prove that the
abstract matches the GDS, or that the models and SPEF agree with sign-off's
timing.

Run
===

The views below are those of run 016, the release build (commit 3977e15).
``make handoff`` wrote every view in a clean checkout of that commit, after
its ``make signoff`` had built the layout, and the check passed
(``handoff: 19 views checked``). The run's wall time was not recorded.

=============================== ============
view                            bytes
=============================== ============
``hoylake_chip.gds``            160,170,114
``hoylake_chip.v``              18,786,392
``hoylake_chip.pg.v``           26,830,509
``hoylake_chip.lef``            952,936
``hoylake_chip_slow.lib``       67,418
``hoylake_chip_typical.lib``    68,007
``hoylake_chip_fast.lib``       67,536
``hoylake_chip_slow.spef``      109,644,869
``hoylake_chip_typical.spef``   109,644,866
``hoylake_chip_fast.spef``      109,644,869
``hoylake_chip_func.sdc``       9,950
``hoylake_chip_shift.sdc``      6,998
``hoylake_chip_bist.sdc``       9,950
``constraints/*.sdc``           9,102 (six files)
=============================== ============

The check prints the delays below from the first entry of each table of the
models.

=====================================  ========  ========  ========
figure (ns), run 016 (commit 3977e15)  slow      typical   fast
=====================================  ========  ========  ========
slowest clock to output                6.615     3.969     2.649
minimum period of ``clk``              8.642     5.481     3.723
clock tree delay of ``clk``            2.331     1.502     1.026
minimum period of ``spi_sclk``         5.714     3.637     2.429
clock tree delay of ``spi_sclk``       1.235     0.764     0.493
=====================================  ========  ========  ========

The slow minimum period of ``clk`` leaves 0.792 ns of the 9.434 ns period,
which is the setup slack of the same build's routed ``func`` timing
(+0.792 ns). The clock tree is the designed one of the specification
(section Clock tree and final utilization). A trunk runs from a root buffer
below the ``clk`` pad down the spine, one branch buffer feeds each tap, the
tree builder works below the taps, and the routed tree is balanced again on
its extracted wires. The tapeout check of run 016 at commit 91a8eaf, whose
final DEF and netlist the release build made again byte for byte, measured
the routed arrivals of ``clk`` at the slow corner as 2.199 to 2.352 ns
(spread 0.153 ns). The model's slow tree delay of 2.331 ns lies inside that
range, and both lie inside the 2.0 to 2.5 ns that the port budgets of
``doc/constraints.rst`` assume.

As a read-back, the layout tool read run 016's abstract (one cell of
3,265.92 um square with 40 pins) and its three models without an error. It
warned only that the three models hold the same cell. No other tool has read
the views. Of the views, only ``hoylake_chip.gds`` and ``constraints/*.sdc``
are copies of files that sign-off reads.
