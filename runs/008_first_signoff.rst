Run 008: first full sign-off
============================

This was the first ``signoff run signoff/hoylake.toml`` on a routed, filled
GDS with pads and seal ring. The layout is that of run 007 (placement of
commit d941bfd, back end of commit 12eebcc), and the run took 112 minutes
with four cores. Its verdict:

.. code-block:: text

   SIGNOFF FAIL hoylake (not signed off): 20 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, drc, parasitics, record

Timing, clocks, electrical limits, placement, macros, grid, routing,
antennas, LVS and density passed. Setup and hold at the three corners:

====== ================= ============== ============= ================
Mode   Corner            Setup (ns)     Hold (ns)     Flow's figure
====== ================= ============== ============= ================
func   slow, 1.08 V      +0.724         +0.192        +0.366 setup
func   typical           +4.037         +0.113
func   fast, 1.32 V      +5.783         +0.061        +0.050 hold
shift  slow              +25.352        +0.192
shift  fast              +27.547        +0.061
bist   slow              +0.724         +0.192
bist   fast              +5.783         +0.061
====== ================= ============== ============= ================

The worst setup path is lane 1's operand register into the multiplier
(``u_lane1.in_op[1]`` to ``u_mul.high[32]``), and the worst hold end is the
delay-line SRAM's ``A_DIN[13]``. The flow's extraction, with the same rules
and the same spread of capacitance, reads setup 0.36 ns worse than sign-off
and hold within 11 ps. The clock tree check found 10,118 clock pins on a
built tree, with the port registers of ``clk`` within 95 ps of their mean.

Failures
--------

Seven of the failed checks stopped at one fault of the netlist. The scan
stitching names each buffer of the scan_en tree and its output net alike,
and Yosys refuses a cell and a wire of one name:

.. code-block:: text

   ERROR rtl  0 of 1 items passed
     error run: yosys exited with 1: final.v:256691: ERROR: Cannot add cell
     `\scan_en_tree_0_0' because a signal with the same name was already
     created at final.v:61724.7-61724.23!

The same names cost the extraction 1,430 nets (``parasitics``), and gatesim
on the final netlist, equiv, rtl, structure, crossings, power and ir could
not run. The final stage now renames every net that has the name of an
instance before it writes the views (commit 9eb3a1b).

``drc`` failed on the fill alone, 1,306,756 markers of the seven
``*_filler_Offgrid`` rules. The fill script truncated its sizes to whole
database units, so 2.0 um became 1,999 nm. Sizes and steps are now rounded
(commit 0baf51a). No other rule of the main and extra decks and no density
rule fired. The 749 Pad.fR markers where a bond pad meets its I/O cell are
noted by sign-off and not counted.

``record`` needs a first run with ``--record``, which only a passing layout
should write.

Unchecked
---------

The RTL moved on during the run (the lane operand stage of commit 4bc7be3),
so the layout is of the older RTL, and the bench and coverage results belong
to the newer one. Setup and hold above rest on the SRAMs' Liberty, which the
kit ships for the slow and fast corners.
