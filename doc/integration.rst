==================
Integration views
==================

The chip is handed on as one flat cell, ``hoylake_chip``, 3,265.92 um square,
whose only pins are its 56 bond pads on TopMetal2. Release 1.2 is release
1.1 with the scan outputs held at 0 outside test. Both releases change
release 1.0 by metal changes to spare cells on its routed layout
(specification, sections Release 1.1 ECO and Release 1.2 ECO), and the views
are those of the last ECO's layout.

``make hold-handoff`` writes release 1.2's views, which a package, a board or
a larger design needs, into ``build/scan_hold/handoff`` from the ECO's final
database and merged GDS, with release 1.2's constraints. ``make eco-handoff``
and ``make handoff`` still write release 1.1's and release 1.0's views by the
same rules into ``build/eco/handoff`` and ``build/handoff``. Timing views come
in the three corners of the kit below, and the constraints in the three modes
of ``doc/constraints.rst``.

The figures of these notes come from run 041, the clean-checkout
``make signoff`` of commit 431bb6f that built release 1.2, and from
``make hold-handoff`` in the same build, unless another run is named. That
build's sign-off failed only its faults check, through a fault of the
configuration, and the tapeout check and the gate-level runs that follow it
passed. Run 042, the clean-checkout ``make signoff`` of commit 3353d2b that
signed release 1.2 with the release bars, rebuilt the same final DEF byte for
byte and gave the same power, hand-off figures and power tables. Its timing figures at the pins differ from those
of release 1.1 (run 040, commit 91b1742) by 1 ps at most, except that the
scan outputs now show no edge in mode ``func``, where they are constant. In
shift their pads drive the same load as every other output.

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
figure (ns), run 041 (commit 431bb6f)                slow             fast
===================================================  ===============  ===============
``spi_mosi``, ``spi_cs_n`` setup before the rise     3.780            2.156
``spi_mosi``, ``spi_cs_n`` hold after the rise       -0.619           -0.233
``spi_miso`` changes after the rise                  6.011 to 6.495   2.303 to 2.723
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
figure (ns), run 041 (commit 431bb6f)                slow              fast
===================================================  ================  ===============
load on each output (pF)                             11.81             11.43
bit clock edge at its pin, rise and fall             3.463, 3.278      1.544, 1.450
slowest edge of any output                           3.464             1.544
``adc_bclk`` rises after ``clk`` at its pin          8.328 to 8.389    3.461 to 3.501
``host_bclk`` rises after ``clk`` at its pin         7.801 to 7.895    3.268 to 3.318
bit clock high time (122.64 ns nominal)              122.220           122.236
``adc_fs`` changes after ``adc_bclk`` rises          -0.096 to 0.652   -0.307 to 0.228
``host_fs``, ``host_sd`` change after                -0.614 to 0.366   -0.476 to 0.136
``host_bclk`` rises
``adc_sd``, ``ref_sd`` valid by, after the rise      114.035           118.421
``adc_sd``, ``ref_sd`` may change, after the rise    -5.684            -2.336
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
this matters in two ways. Frame sync and data change within 0.7 ns of the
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
``clk`` runs at 106 MHz. The model's minimum period of ``spi_sclk``, 4.925 ns
at the slow corner, covers only the slave's own registers and is no limit
for the bus. ``rst_n`` and ``bist_start`` are asynchronous and synchronized
inside, and ``bist_done`` and ``bist_fail`` are static levels, so none of the
four needs a timed path on the board.

The figures of the sections SPI at the pins and Serial ports at the pins
come from ``make handoff-figures``, which reads the final database and the
extracted wires of the routed ``func`` timing (``flow/handoff_figures.tcl``)
and prints one figure a line. For release 1.2, ``make hold-handoff`` ran it in
the patched copy of the tree with ``BUILD`` set to ``build/scan_hold`` in run
041's checkout. Make rebuilt nothing there, so the script read the ECO's
final database and the ``func`` SPEF that run 041's ``make signoff`` had
made, and it printed 146 figures
(``build/scan_hold/layout/handoff_figures.txt``). On a copy of run 011's database
without the SPEF it stopped with
``figures: .../spef/final_func_slow.spef is missing``.

Power and IR drop
=================

Sign-off's power check of run 041 (release 1.2) gave 39.55 mW on the
workload run, in mode ``func`` at the typical corner. Release 1.1 took
43.09 mW on the same run (run 040).

===================  =========  =========
part                 run 040    run 041
===================  =========  =========
internal             28.61      28.19
switching            14.29      11.18
leakage              0.18       0.18
total                43.09      39.55
clock network        8.28       8.28
flops                18.88      18.88
logic                6.29       6.28
SRAMs                4.78       4.78
pad cells            4.86       1.33
===================  =========  =========

The saving of 3.535 mW is the six ``scan_out`` pads, which now stand still
at 0 in operation: 3.530 mW by instance in run 040's table (``scan_out[4]``
1.70, ``scan_out[1]`` 1.17, ``scan_out[3]`` 0.58 and ``scan_out[0]``
0.08 mW), against 0.85 nW each in run 041's. The buffers behind the gates
gave 5 uW more, and every other instance moved by less than 0.3 uW. The
estimate from run 040 (4.86 - 3.53 = 1.33 mW for the pads) was met exactly.
Each pad's power was almost all switching, which is the pad driving the
board's 10 pF at the pin, so it follows the toggle rate of each chain's last
flop. The two bit clocks now take most of the pad power (0.52 mW each). We
have not checked whether the pad figure includes the charge of the board load
from ``IOVDD``. As an estimate, each bit clock takes about 0.46 mW from a
3.3 V ``IOVDD`` for its load (``C V^2 f`` at 4.24 MHz).

The static drop of run 041, with ideal supplies at the six pads of each rail,
was 2.56 mV (0.214%) on ``VDD`` and 4.03 mV (0.336%) on ``VSS``, against the
specification's 1.6%, as in run 040. The worst point on ``VDD`` is the north
tap of the clock tree (1634.2, 2574.7) and on ``VSS`` a read-data flop of
covariance bank 5 (1980.8, 1890.3), both as in run 040. The analysis leaves
out the pad cells' own current and ``IOVDD`` and ``IOVSS``, which feed no
logic cell, so the saving at the pads does not show in it.

Where the power goes
--------------------

The tables split run 041's instance table by unit and by kind of cell. They
come from ``flow/power_tables.py``, which reads the power folder of the
sign-off run, the final netlist and the activity. Registers, clock gates and
SRAMs carry their unit's name, and every other cell goes with the unit of the
registers it reaches, as in the specification's Cells by unit. The clock tree,
the pads and the SRAM macros have rows of their own.

====================================  =====  =====
unit                                  mW     share
====================================  =====  =====
lanes 0 to 3 (3.57 to 3.68 each)      14.58  36.9%
``rls_ctrl``                          3.97   10.0%
``reciprocal``                        0.74   1.9%
``cov_store``                         1.54   3.9%
SRAM wrappers (eleven)                1.66   4.2%
front end (six units)                 1.19   3.0%
SPI registers                         0.86   2.2%
BIST                                  0.34   0.9%
reset and clock wrappers, the rest    0.22   0.6%
SRAMs (eleven)                        4.78   12.1%
pads (56)                             1.33   3.4%
clock tree                            8.18   20.7%
fill, decap and antenna               0.16   0.4%
total                                 39.55  100%
====================================  =====  =====

The front end is the receivers, blanking, ``refgen``, ``notch``, the
transmitters and the frame timer, which take 0.08 to 0.28 mW each.

================================  =======  =====  =====
kind                              cells    mW     share
================================  =======  =====  =====
flip-flops                        10,330   18.88  47.7%
clock tree buffers and inverters  1,835    8.18   20.7%
clock gates                       52       0.10   0.2%
other logic                       59,113   6.13   15.5%
SRAMs                             11       4.78   12.1%
pad cells, ``scan_out``           6        0.00   0.0%
pad cells, the others             50       1.33   3.4%
fill, decap and antenna           244,800  0.16   0.4%
total                             316,573  39.55  100%
================================  =======  =====  =====

The flops and the tree that clocks them take two thirds of the chip.
Sign-off's own groups (clock network 8.28, flops 18.88, logic 6.28, SRAMs
4.78 and pad cells 1.33 mW) are the same figures cut another way: its clock
network also holds the clock gates and the SPI clock mux, and its logic the
decap cells' leakage.

Clock gating
------------

Of the 10,330 flops, 8,368 (81%) sit behind one of the 52 clock gates, but
they take only 57.5% of the flops' power (10.87 of 18.88 mW). The 1,837
flops on ``clk`` without a gate take 8.02 mW, and the 125 of the SPI slave on
``spi_sclk`` almost nothing. A gate's enable duty below is the share of
``clk`` cycles in which it passed a pulse over the workload run, read from
the power run's own activity. It equals the share of time its enable pin was
high for every gate, no gate sits behind another, and the test enable was
low throughout.

=========================================  =====  =====  ===========  ========
clock gates                                gates  flops  enabled      flops mW
=========================================  =====  =====  ===========  ========
lanes 0 to 3                               4      2,780  68.42%       10.27
``notch``                                  1      218    7.57%        0.06
``refgen`` multiplier                      1      132    7.00%        0.05
transmitters 0 to 3, ports                 4      768    2.91%        0.13
receivers 0 to 3                           4      768    2.88%        0.21
blanking, channel state                    1      279    1.06%        0.02
blanking, rotate and staging               2      1,696  0.48%        0.08
``refgen``                                 1      646    0.41%        0.02
receiver of ``ref``                        1      25     0.38%        0.00
``refgen`` references                      1      288    0.24%        0.01
transmit words (eight a port)              32     768    0.02%        0.03
=========================================  =====  =====  ===========  ========

The lanes' gates open in 68% of cycles, the update's share of the frame, and
their flops take more than half of all flop power. Every other gate is open
in under 8% of cycles.

Finer clock gating, an estimate
-------------------------------

A derivative could save about 8.6 to 14.9 mW (22 to 38% of run 041's
39.55 mW) with a clock gate for each register whose data seldom changes.
This is an estimate from run 041's activity and instance table, not a
sign-off figure. Each flop's internal power was split into a part for each
clock pulse (3.44 uW at the full ``clk`` rate for ``sg13g2_sdfrbp_1``) and a
part for each change of Q (12.7 uW per change a cycle), by a fit over all
flops. A new gate on a register saves the clock part and the register's share
of the leaf buffers in the cycles that it is off, less 1.58 uW for the gate.
Its enable is taken as high at least in the cycles of the register's busiest
bit and at most in the sum of its bits' cycles, which gives the range.

==========================================  =====  =========  =============
flops                                       count  new gates  saving mW
==========================================  =====  =========  =============
on ``clk`` without a gate                   1,837  198        4.20 to 7.36
behind a gate, with a finer gate below it   8,368  331        4.35 to 7.50
both                                                529        8.55 to 14.86
==========================================  =====  =========  =============

Half of it is in flops on ``clk`` without a gate, of which the pair sums of
``rls_ctrl`` (108 flops, 0.48 mW), the SPI configuration copies (0.14 to
0.18 mW a register) and the frame counter (0.17 mW) change in under 3% of
cycles. The other half is the row registers inside the lanes (``u``, ``x``,
``v`` and ``k``), which change in under 1% of cycles but are clocked in 68%,
about 0.1 mW each. The estimate leaves out the enable logic and the tree
above the leaves, and assumes that the RTL can give an enable as tight as the
data.

The cost would be a new RTL freeze and a new layout, not an ECO. In the RTL
each register needs an enable, most of which the code already computes as
the register's load condition, so synthesis can map it to a gate, while the
pair sums and row registers need new ones. That touches ``rls_ctrl``, the
lanes and the SPI registers, with their benches, coverage and mutants. In the
layout 529 ``sg13g2_slgcp_1`` cells add about 16,300 um2, 1.4% of the standard
cells, which would take the final utilization from 55.8% to about 57%, the
bound that the specification sets before routing must be looked at again.
The tree would have 581 gated branches instead of 52 to balance, against
the spread limit of 0.2 ns, and the lanes' enables would be new setup paths
at 106 MHz. Release 1.2 makes no RTL change for this.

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
datapath initializes again and takes frames as after a reset. In run 041's
``make signoff``, the gate-level run ``make gate-bist`` on release 1.2's final
netlist started BIST from the pin and from ``CTRL.BIST_START`` and
passed in 10,255 and 10,256 cycles, and flagged a stuck bit in each SRAM
alone (23 runs).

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
caught it. The trial was not repeated on either release.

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
error. Release 1.1's views were not spoiled in this way, and their check
passed. The checks read the files as text. They do not prove that the
abstract matches the GDS, or that the models and SPEF agree with sign-off's
timing.

Run
===

The views below are release 1.2's. In run 041's build, ``make hold-handoff``
wrote them and printed the figures above in 18 s, and the check passed
(``handoff: 19 views checked``).

=============================== ============
view                            bytes
=============================== ============
``hoylake_chip.gds``            157,393,662
``hoylake_chip.v``              18,743,022
``hoylake_chip.pg.v``           26,762,563
``hoylake_chip.lef``            1,048,728
``hoylake_chip_slow.lib``       66,518
``hoylake_chip_typical.lib``    66,483
``hoylake_chip_fast.lib``       66,721
``hoylake_chip_slow.spef``      115,344,656
``hoylake_chip_typical.spef``   115,344,653
``hoylake_chip_fast.spef``      115,344,656
``hoylake_chip_func.sdc``       9,447
``hoylake_chip_shift.sdc``      6,998
``hoylake_chip_bist.sdc``       9,447
``constraints/*.sdc``           9,051 (six files)
=============================== ============

The models are written from the ``func`` constraints, where the scan outputs
are now constant, so they carry no arcs to ``scan_out`` and are 8 KB smaller
than release 1.1's. A scan test does not time the chip from these models.

The check prints the delays below from the first entry of each table of the
models.

===========================================  ========  ========  ========
figure (ns), run 041 (commit 431bb6f)        slow      typical   fast
===========================================  ========  ========  ========
slowest clock to output                      7.184     4.306     2.841
minimum period of ``clk``                    8.651     5.491     3.648
clock tree delay of ``clk``                  2.530     1.613     1.087
minimum period of ``spi_sclk``               4.925     3.147     2.127
clock tree delay of ``spi_sclk``             1.120     0.712     0.476
===========================================  ========  ========  ========

The slow minimum period of ``clk`` leaves 0.783 ns of the 9.434 ns period,
which is the setup slack of the same build's routed ``func`` timing
(+0.783 ns), where sign-off's slack check read +0.884 ns. The clock tree is
the designed one of the specification (section Clock tree and final
utilization). A root buffer below the ``clk`` pad drives a trunk down the
spine to its centre, and from there one branch buffer feeds each tap. The
trunk's nets, from the root to the taps, are routed on TopMetal1 and
TopMetal2, and the buffers that the tree builder puts behind the pad and
between the trunk centre and the branches are taken out again. The tree
builder works below the taps, and the routed tree is balanced again on its
extracted wires.

The tapeout check in run 041's ``make signoff``, which extracts with the via
resistance of the kit's technology LEF as sign-off does, measured the routed
arrivals of ``clk`` at 2.387 to 2.542 ns (spread 0.155 ns) at the slow corner
and 1.006 to 1.095 ns (spread 0.089 ns) at the fast one. The model's slow tree
delay of 2.530 ns lies inside that range, and both lie inside the 2.2 to 2.7 ns
of the specification, which the port budgets of ``doc/constraints.rst`` assume.
The model's fast tree delay of 1.087 ns lies inside the fast range too. For
``spi_sclk`` the check gave 1.118 to 1.135 ns at the slow corner, against the
model's 1.120 ns.

As a read-back, the layout tool read the kit's technology LEF, release 1.1's
abstract and then its slow, typical and fast models (``build/eco/handoff`` of
run 040) in one session, which was not repeated on release 1.2's views. The
abstract gave one cell, ``hoylake_chip``, of
3,265.92 um square with 40 pins (36 signal pins and the four supply nets),
and the models gave the libraries ``hoylake_chip_slow``,
``hoylake_chip_typical`` and ``hoylake_chip_fast``. Nothing stopped with an error, and the only warnings
were that the typical and fast models hold the same cell as the slow one.
The same session stopped with an error on a copy of the abstract cut off
after 500,000 bytes (``the file ends too early``) and on a copy of the fast
model cut off after 30,000 bytes (``a string has no end``). The read-back
checks that the views parse, not what they hold. No other tool has read the
views. Of the views, only ``hoylake_chip.gds`` and ``constraints/*.sdc`` are
copies of files that sign-off reads.
