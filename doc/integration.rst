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
fast model some of the slow corner's delays. We tried it on this layout, and
the fast model then had a minimum period of 8.855 ns on ``clk`` (the slow
corner's) where its own session gives 3.745 ns. The clock-to-output arcs came
out right in both cases, so a check of those alone would not have caught it.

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
give the port exceptions again, as ``constraints/hoylake_interfaces.sdc``
does. We have not compared the models with flat timing of the chip.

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

Each check was seen to fail once, on the run below, by spoiling one view and
running ``make handoff`` again:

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
error. The checks read the files as text. They do not prove that the abstract
matches the GDS, or that the models and SPEF agree with sign-off's timing.

Run
===

These figures come from the run-009 layout (``build/back/layout``), copied to
``build/handoff/layout``, with every view written anew by the command above at
commit 3502768. ``make handoff`` took 15.9 s of wall time (47 s of CPU), and
the views came out as follows.

=============================== ============
view                            bytes
=============================== ============
``hoylake_chip.gds``            161,851,130
``hoylake_chip.v``              18,630,177
``hoylake_chip.pg.v``           26,542,474
``hoylake_chip.lef``            962,407
``hoylake_chip_slow.lib``       70,707
``hoylake_chip_typical.lib``    68,017
``hoylake_chip_fast.lib``       67,582
``hoylake_chip_slow.spef``      111,060,324
``hoylake_chip_typical.spef``   111,060,321
``hoylake_chip_fast.spef``      111,060,324
``hoylake_chip_func.sdc``       9,950
``hoylake_chip_shift.sdc``      6,998
``hoylake_chip_bist.sdc``       9,950
``constraints/*.sdc``           9,102 (six files)
=============================== ============

The models give these delays, from the first entry of each table.

=================================== ======== ======== ========
figure (ns)                         slow     typical  fast
=================================== ======== ======== ========
slowest clock to output             7.034    4.183    2.738
minimum period of ``clk``           8.855    5.529    3.745
clock tree delay of ``clk``         2.256    1.428    0.944
minimum period of ``spi_sclk``      5.417    3.447    2.314
clock tree delay of ``spi_sclk``    1.074    0.674    0.442
=================================== ======== ======== ========

The slow minimum period of ``clk`` leaves 0.579 ns of the 9.434 ns period,
the setup slack of the routed ``func`` timing on the same layout. As a
read-back, the layout tool read the abstract (one library cell) and the three
models without an error. No other tool has read the views, and none of them
has been through sign-off.

On the run-011 layout (commit 6a61304, ``build/r011``) ``make handoff`` wrote
every view again in 23 s and its check passed (``handoff: 19 views
checked``). The GDS was then 161,940,744 bytes, the abstract 983,365 and each
SPEF about 111.1 MB. The delays above were not read again on it.
