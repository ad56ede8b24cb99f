=====================================
Hoylake-ARF timing constraints
=====================================

The chip has one core clock, ``clk`` at 9.434 ns from its pad, and every
register of the datapath, the serial ports and the BIST runs on it. The SPI
slave runs on ``spi_sclk`` (100 ns), which has no fixed phase to ``clk``. The
two bit clocks leave the chip as ``clk`` divided by 25, so the serial ports
are timed against generated clocks on their own output pins. Every pin sits
behind a kit pad, and every output drives a 10 pF board load.

The constraints are split by mode:

==============================  =================================================
file                            use
==============================  =================================================
``hoylake_common.sdc``          core clock, derates, pads, reset and BIST pins
``hoylake_interfaces.sdc``      SPI, bit clocks, serial ports, crossings
``hoylake_func.sdc``            sign-off mode ``func``
``hoylake_bist.sdc``            sign-off mode ``bist``
``hoylake_shift.sdc``           sign-off mode ``shift``
``hoylake_flow.sdc``            placement, clock tree and repair
==============================  =================================================

A mode file sets ``core_period`` and its case analysis, then sources the
shared files. All of them are in ``constraints/``.

Figures below come from the kit's Liberty at the slow corner (1.08 V,
125 C) with the 5% late derate, unless they say otherwise. They were read with
OpenSTA on single cells at the real loads, before layout, so they leave out
wires and clock-tree skew.

Pads
====

================================  ==============  ==============
figure                            slow            fast
================================  ==============  ==============
output pad into 10 pF, rise/fall  4.77 / 4.29 ns  2.03 / 1.59 ns
input pad, rise/fall              0.11 / 1.27 ns  0.04 / 0.96 ns
================================  ==============  ==============

The output pad's own Liberty limit is 2.1 pF, although its delay tables reach
15 pF. The board load lies inside the tables, so the output pads' outside
pins are listed under ``[[timing.macro_pin]]`` in ``signoff/hoylake.toml`` and
are held to the tables' range.

Inputs are given a 1 ns edge from the board. The specification gives no figure
for it, and each further nanosecond of edge adds about 0.5 ns to the input
pad's falling delay.

Port budgets
============

All budgets count from the clock's edge at its own pin, since every port has a
pad.

=================  ==================  =======================  ==========
port               clock               input or output delay    modes
=================  ==================  =======================  ==========
``spi_mosi``,      ``spi_sclk`` rise   in 0 to 45 ns            func, bist
``spi_cs_n``
``spi_miso``       ``spi_sclk`` rise   out 0 to 40 ns           func, bist
``adc_sd[3:0]``,   ``adc_bclk`` rise   in 0 to 106.13 ns (45%)  func, bist
``ref_sd``
``adc_fs``         ``adc_bclk`` fall   out 0 to 94.34 ns (40%)  func, bist
``host_fs``,       ``host_bclk`` fall  out 0 to 94.34 ns (40%)  func, bist
``host_sd[3:0]``
``scan_in[5:0]``   ``clk`` rise        in 0 to 20 ns            shift
``scan_out[5:0]``  ``clk`` rise        out 0 to 20 ns           shift
=================  ==================  =======================  ==========

The specification gives no tester budget for the scan pins. We give each side
40% of the 50 ns shift period, as for the serial ports' outputs.

The budgets were set for a ``clk`` tree that reaches the flops 2.0 to 2.5 ns
after its pad at the slow corner, and looked at again when the range moved
to 2.2 to 2.7 ns (specification, clock tree and final utilization). The
serial ports' bit clocks, frame syncs and data leave registers of the same
tree and are sampled by registers of it, so only the tree's spread of 0.2 ns
enters their budgets, whatever the arrival. A scan output leaves 2.7 ns
(tree) + 0.5 ns (register) + 4.8 ns (pad) after the edge at the ``clk`` pin
and must be valid 20 ns before the next one, 50 ns on, which leaves about
22 ns. A scan input may change at the edge and reaches its flop through one
pad while the clock takes 2.7 ns, so hold repair delays it by about that
much, as for the SPI inputs below. The SPI ports have a tree of their own,
and the pins without a clock are bounded from the pad. Sign-off times all of
them on the routed tree.

Release 3.0's tree in the compact outline reaches the flops 2.605 to
2.786 ns after the pad at the slow corner (run 051), about 0.2 ns later than
release 2.0's, so its range is 2.4 to 2.9 ns and the budgets were looked at
again for it. The serial ports see only the spread, which stays at most
0.2 ns. A scan output leaves 2.9 + 0.5 + 4.8 = 8.2 ns after the edge and
still has about 21.8 ns before the 20 ns that the tester takes, and a scan
input is delayed by about 2.9 ns in hold repair, well inside its 30 ns. The
SPI ports and the pins without a clock do not depend on ``clk``'s tree. No
budget changes.

``rst_n``, ``bist_start``, ``bist_done`` and ``bist_fail`` have no clock at
the pin. Each is bounded to one core period of its mode instead, with no hold
check. The same bound covers the pins that a mode does not use: the scan pins
in ``func`` and ``bist``, and the functional pins in ``shift``.

Release 1.2 gates each scan output with ``test_mode`` at its chain's end, so
in ``func`` and ``bist``, where case analysis holds ``test_mode`` at 0, the
six outputs are constant 0 and carry no path. Its functional constraints
(``eco/scan_out_hold_sdc.patch``, applied to the patched copy of the tree)
therefore bound only the scan inputs, and an output bound would match
nothing. In ``shift`` the gate adds one cell to each chain's path to its pad,
0.34 ns in the flow's routed timing of the slow corner.

Serial ports
============

The frame timer's phase counter runs from 0 to 24. The bit clock registers go
high on the core edge that sets phase 0 and low on the edge that sets phase 13,
so the bit clock is high for 13 core periods and low for 12. The generated
clocks use ``-edges {1 27 51}``, which is that waveform.

Receive
-------

An ADC changes its data on the bit clock's rising edge at its pin, and the data
is valid from 45% of the bit period after that edge. The chip samples on the
13th core edge after the edge that raised the bit clock, which is the one that
lowers it. Counted from that core edge:

=============================================  ============
step                                           time
=============================================  ============
bit clock register, clock to output            0.5 ns
output pad into 10 pF                          4.8 ns
ADC data valid (45% of 235.85 ns)              106.1 ns
input pad                                      1.3 ns
capture setup and clock uncertainty            0.6 ns
total                                          113.3 ns
13 core periods                                122.6 ns
=============================================  ============

That leaves about 9.3 ns. OpenSTA on a small test netlist with the real pads
gave 9.26 ns, so on the 12th edge (113.2 ns) the path would miss by 0.18 ns
before wires, which is why the chip samples on the 13th. The constraint is a multicycle of 13 from
``adc_sd[*]`` and ``ref_sd`` to ``clk``. Its hold stays at 12, so hold is
checked at the rising edge itself, as if the receive register could load
there. The data then arrives through both pads long after the core edge, with
5.0 ns to spare at the slow corner and 2.1 ns at the fast one.

Transmit
--------

Frame sync and transmit data change on the core edge that raises the bit
clock. We take the far end to sample on the falling edge, as the chip does, so
the data must reach its pin 122.64 - 94.34 = 28.30 ns after the bit clock
rises there. Data and bit clock leave the same core edge through the same kind
of pad, so they are apart only by the difference of two registers and two pad
edges, about 1 ns. OpenSTA on the test netlist gave 26.8 ns of slack at the
slow corner and 27.3 ns at the fast one.

A plain analysis would take the core edge just before the falling edge as the
launch, so the constraint is a multicycle of 13 from ``clk`` to these ports,
counted in core periods (``-start``). The data changes next on the following
rising edge, 12 core periods after the falling edge, so the hold multiplier is
24 (``-start``), which places the hold check on that next rising edge. With
the usual hold of 12 the check would sit on the falling edge and miss by
0.4 ns on the race of two identical pads, although the data never changes
there.

Proof of the multicycles
------------------------

Both multicycles rest on the fixed phase of the one divider. In
``rtl/frame_timer.v`` the ``capture`` strobe is high only in phase 12, so the
receivers load on the edge that sets phase 13, and the ``launch`` strobe is
high only in phase 24, so the transmitters and frame syncs change on the edge
that sets phase 0. The frame timer asserts, in every simulation after reset,
that the bit clocks follow the phase, that ``capture`` is high only in phase
12 and that ``launch`` is high only in phase 24 (``make
frame-timer-badinput`` shows each of these firing on a fault).

SPI
===

The slave uses SPI mode 0 with every register on the rising edge of
``spi_sclk``. The master changes ``spi_mosi`` just after a rising edge and
samples ``spi_miso`` on the next one.

``spi_mosi`` and ``spi_cs_n`` are valid from 45 ns after a rising edge, which
leaves 55 ns to the next one. The input pad, the setup and the uncertainty take
about 1.9 ns of that. Both may change right at the rising edge, and they reach
the flops through one pad while ``spi_sclk`` passes its pad, the clock mux and
the tree. Hold repair must therefore delay these two inputs by about the tree's
insertion delay.

``spi_miso`` leaves about 7.3 ns after the rising edge (insertion about 2 ns,
register 0.5 ns, pad 4.8 ns) and must be valid 40 ns before the next edge,
which leaves about 52 ns.

The armed flag is a latch that is open while ``spi_cs_n`` is high. It gets a
clock of its own, ``spi_select``, on its enable pin, with a period of 200 ns
and a high time of 100 ns, which is the least high time of ``spi_cs_n``
between transfers. The flag only changes while the shift logic is held in
reset, so its paths into the ``spi_sclk`` domain are bounded like the other
crossings.

Crossings between ``spi_sclk`` and ``clk`` are bounded to one core period
(``set_max_delay -ignore_clock_latency``) with no hold check. The write and
read requests each cross as a toggle through a two-flop synchronizer, and the
address and data that they qualify stay still until the next transfer. The
core answers a read within four core cycles of its toggle at SPI edge 8, and
the slave loads the word at edge 16, 800 ns later.

SRAM read path
==============

The 1024x32 two-port bank takes 7.41 to 7.71 ns from clock to ``*_DOUT`` over
its Liberty table, and about 7.45 ns at the light load of one flop:

==============================  ============
step                            time
==============================  ============
clock to ``A_DOUT``, derated    7.82 ns
capture flop setup              0.30 ns
clock uncertainty               0.28 ns
total                           8.40 ns
core period                     9.43 ns
==============================  ============

That leaves about 1.0 ns for the wire from the pin to the capture flop and the
skew between the macro's clock pin and the flop's. So the capture flop sits
right under the pin with no logic before it. The 512x32 and 256x32 macros take
6.38 ns and 5.13 ns and leave more room.

Modes
=====

``func``
  ``test_mode`` and ``scan_en`` are 0 by case analysis, as the board ties
  them. Everything described above is timed.

``bist``
  The BIST paths to the SRAMs' ``*_BIST_*`` pins are already timed in
  ``func``. ``BIST_EN`` has no timing arc in the SRAM models, so case analysis
  on it would change nothing, and the mode sources ``hoylake_func.sdc``
  unchanged. It stands as a mode of its own because the specification's limits
  name it.

``shift``
  ``clk`` runs at 50 ns. ``test_mode`` and ``scan_en`` are 1, so the SPI domain
  runs on ``clk`` through the clock mux and every flop takes its scan input.
  ``spi_cs_n`` is 0, as the tester holds it, so that the armed latch stays
  closed. The bit clocks are not declared, since no port uses them here.

Flow
----

``hoylake_flow.sdc`` leaves ``test_mode`` and ``scan_en`` free, so placement
and repair see the functional and the shift paths together and the chains get
hold repair. With ``test_mode`` free the SPI flops see both clocks through the
clock mux, so the flow cuts the paths between ``spi_sclk`` and ``clk``. Clock
groups would not do, because the crossing bounds override them in the timer.
The handshakes are still timed there in one core period through the SPI flops
on ``clk``, and the sign-off modes check the crossing bounds. The scan pins get
no outside budget in the flow, which runs at the functional period.

Exceptions
==========

Every exception in the SDC has its reason written above it. In short:

===========================================  ===============  =========================================
exception                                    modes            reason
===========================================  ===============  =========================================
``rst_n``, ``bist_start``: bound, no hold    all              asynchronous, synchronized inside
``bist_done``, ``bist_fail``: bound,         all              static levels between runs
no hold
``spi_select`` clock on the latch enable     func, bist       the armed latch's own domain
paths from ``spi_select``: bound, no hold    func, bist       flag still while ``spi_sclk`` runs
``spi_sclk`` and ``clk``: bound, no hold     func, bist       handshakes by toggle and synchronizer
receive multicycle 13, hold 12               func, bist       sampling on the 13th core edge
transmit multicycle 13, hold 24 (start)      func, bist       launch on the rise, far end on the fall
scan pins: bound, no hold                    func, bist       chains idle; outputs constant from 1.2
functional pins: bound, no hold              shift            masked by the tester
case analysis on ``test_mode``,              all              board ties, tester holds
``scan_en``, ``spi_cs_n``
``spi_sclk`` and ``clk``: false path         flow only        one of them passes the clock mux
===========================================  ===============  =========================================
