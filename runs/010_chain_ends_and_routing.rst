Run 010: chain ends, scan_en names and a global route within capacity
=====================================================================

This run rebuilt the back end from the scan stitching on, at commit f879579,
with the placement checkpoints of run 009 carried over. It took the fixes
that run 009 had asked for, and was the first layout to go through every own
check and most of a full sign-off.

Changes
-------

Chains 1 and 3 of run 009 ended on SRAM read-data flops, which have no
reset, so ``scan_out`` was unknown after reset on the netlist. The stitching
now ends each chain on a flop whose ``RESET_B`` is not tied, and the new
four-state run on the final netlist saw the old netlist fail
(``scan_out unknown in 87235 samples``) and the new one pass. The scan_en
buffers are named apart from their nets (``scan_en_buffer_*``), and the final
stage now stops if any net has the name of an instance, where it renamed
1,364 nets in run 009.

The global route of run 009 left 6 gcell edges over the cut capacity after
the incremental route that follows the repair. Every one lay in a gcell that
an SRAM's edge covers in part, where a Metal2 cut of 0.5 leaves one track.
With the same post-CTS database, the over edges went as below:

============= ================ ================ ==============
Metal2 cut    first route      after repair     setup (ns)
============= ================ ================ ==============
0.55          14               14               +0.769
0.5           1                4                +0.793
0.45          2                5                +0.682
0.4           0                0                +0.768
0.3           0                0                +0.647
============= ================ ================ ==============

The flow took 0.4 and now stops before detailed routing when the router's
congestion report lists any edge, which was seen to fail at 0.55:

.. code-block:: text

   routing: 14 gcell edges over capacity after the global route
   Error: gr.tcl, 49 14 gcell edges over capacity

Results
-------

=============== ============ ============ ============ ============
Stage           Setup slow   Hold slow    Hold fast    Over edges
=============== ============ ============ ============ ============
post_cts        +0.575       +0.227       +0.100
global_route    +0.768       +0.218       +0.100       0
final (func)    +0.503       +0.191       +0.054       0 DRC
=============== ============ ============ ============ ============

The scan, unknown-output and memory BIST runs on the final netlist passed,
and so did the tapeout check, with a ``clk`` spread of 0.197 ns at the slow
corner against its bound of 0.2 ns.

Sign-off
--------

``signoff run`` on this layout ran for 2 hours and was stopped during the
mutant runs, once a fault had shown that the layout would be built again.
Up to then every check passed but one: lock, design, size, structure,
placement, crossings, coverage, antenna, grid, bench, equiv, parasitics,
electrical, slack, corners, lvs, constrained, exceptions, sdc, drc, routing,
ir, macros and gatesim. DRC found nothing in the main, extra and density
decks beyond the 749 bond-pad markers that sign-off notes and does not count,
and the drop on VDD was 0.22% at 40.3 mW. The failure was in ``clocks``:

.. code-block:: text

   FAIL  clocks       19 of 21 items passed, 4905 s
         fail slew/func/typ_1p20V_25C: 205.43 ps (at most 150),
         u_core.u_spi.u_slave.u_arm.u_cell/GATE; 1 of 10331 pins over

The SPI armed latch's enable is a clock of its own, ``spi_select``. A
placement repair had put a ``sg13g2_buf_2`` for it next to the ``spi_cs_n``
pad, 960 um from the latch, and its edge at the latch was 347 ps at the slow
corner and 205 ps at the typical one. Run 011 moves that buffer to the latch.

Unchecked
---------

Mutants, rtl, power, goals and record had not reported when the run was
stopped. A first start of the same sign-off ran out of memory after 22
minutes, when a second sign-off had been started beside it by a ``make -n``
of the ``signoff`` target, whose recipe calls make and so runs.
