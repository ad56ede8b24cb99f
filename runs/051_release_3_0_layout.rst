Run 051: release 3.0, layout and closure
========================================

The square outline of run 050 was taken through the whole flow in
``build/r3``. Five faults came up on the way, each traced to its cause and
mended in the flow before the layout of commit 89db78a, which every later
figure of release 3.0 comes from. The runs before it ran on working trees
between commits 5399d45 and 89db78a, and the runs table gives them under
5399d45.

Delay cell before the lower tap
-------------------------------

The first routed tree (the trial's placement) came out with the lower tap
earliest (median 2.488 ns, derated, against 2.597 and 2.604 ns). The
balance stage tried a ``sg13g2_buf_1`` before it, and the router left five
shorts on Metal1 between the new cell's pins, the rails and the trunk's via
stack. Extraction then refused the layout and stopped the stage:

.. code-block:: text

   Violations left: 4 Short on Metal1, 1 Metal Spacing on Metal1.
     5 at ( 1498.85 869.95 ) - ( 1500.16 872.58 ): pins or wires hemmed in by obstructions or supply wires
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

A trial whose route leaves violations is now dropped (commit 5399d45). The
rounds alone gave the smallest spread there.

Spare groups
------------

That layout missed one tapeout target. A repair buffer stood in the south
strip under bank 6, 250.3 um from the nearest spare group, because the
spares stage covers only the cells that exist when it runs, and the south
strip had almost none. With ``SPARE_ROW_COVER`` the stage also covers a
point every 20 um along every row: 120 groups where there were 117, and the
farthest cell of the final layout is 190.0 um from a group.

One gcell edge over capacity
----------------------------

With the three new groups the global route ended one track over on one gcell
edge, on the spine's east edge at the top corner of bank 5, where the spine
meets the upper lane channel. That is the hottest spot of run 050's
congestion map, and it had routed there with no track to spare. Each idea
was run to global route (four threads, side by side):

==================================================  =============================  ===========
change                                              global route                   setup, slow
==================================================  =============================  ===========
none                                                1 edge over, spine at bank 5   not repaired
routability-driven global placement                 the same placement, 1 edge     not repaired
spine a gcell wider (173.23 um)                     1 edge over, in the upper      not repaired
                                                    channel at x = 1,339 um
upper lane channel a gcell higher (186.2 um)        1 edge over, spine at bank 4   not repaired
both                                                0                              +0.445 ns
==================================================  =============================  ===========

The placer gave the same placement with its routability option, so that
idea bought nothing. Each of the two room changes moved the overflow to the
other place, so both were taken. The 7.2 um of height come from the south
strip (29.85 um) and the 7.2 um of width from the east strip (361.39 um).

Hold into the blanking SRAM
---------------------------

That layout met every timing target in the flow's routed timing but one by a
hair: hold at the fast corner was +0.001 ns into the blanking SRAM's
``A_DIN[22]``, with five more of its data inputs under +0.025 ns.
``flow/report_sram_hold.tcl`` had read +0.115 ns or more on every one of
them at global route. The registers hang from the upper tap behind the
blanking command gate, the SRAM from the north tap, and the balance rounds
after routing moved the two leaves apart. With ``ROUTED_HOLD_MARGIN`` the
balance stage now extracts the balanced tree, puts a ``sg13g2_buf_1`` in
front of every flop or SRAM input under 0.08 ns, in the nearest run of decap
and fill, routes the changed nets and looks again:

.. code-block:: text

   hold: round 1, 47 inputs under 0.08 ns, worst 0.001 ns at u_core.u_front.u_blank.u_ram.u_macro/A_DIN[22]
   hold: round 1, 47 buffers placed, 0 router violations
   hold: round 2, 7 inputs under 0.08 ns, worst 0.038 ns at u_core.u_front.u_blank.u_ram.u_macro/A_DIN[22]
   hold: round 3, 2 inputs under 0.08 ns, worst 0.077 ns at u_core.u_front.u_blank.u_ram.u_macro/A_DIN[22]
   hold: 56 buffers added, 0 inputs still under 0.08 ns

The first version of this step looked for room in the SRAM's own rows,
which the halo keeps empty, and let two buffers overlap decap that its run
list missed. It now searches the rows within 30 um of an SRAM pin and
removes any fill or decap under each new buffer.

Clock arrival
-------------

The tree of this layout reaches the flops at 2.608 to 2.786 ns at the slow
corner, spread 0.178 ns, against release 2.0's 2.377 to 2.572 ns. The latest
path passes eleven cells below the trunk centre: a buffer of the tree
builder's between the centre and the lower branch, the branch and tap
buffers, and eight of the builder's buffers below the tap. The builder also
put a chain of three between the centre and the north branch, the first
shared with the lower branch. The tree stage takes out only builder buffers
that drive nothing but trunk cells, so these stay. No change to the tree was
tried in this run. The arrival range of release 3.0 is therefore 2.4 to
2.9 ns, and the port budgets were derived again for it and stand
(constraints document, Port budgets).

Figures
-------

From the flow's routed timing and the tapeout check of commit 89db78a's
layout:

=================================  ==========================  ==========================
figure                             release 2.0 (run 048)       release 3.0
=================================  ==========================  ==========================
setup, slow (flow)                 +0.684 ns (run 043)         +0.626 ns
hold, fast (flow)                  +0.046 ns (run 043)         +0.081 ns
north SRAM inputs, worst hold      not run                     +0.081 ns
``clk`` slow                       2.377 to 2.572, 0.195 ns    2.608 to 2.786, 0.178 ns
``clk`` fast                       1.007 to 1.112, 0.105 ns    1.104 to 1.200, 0.095 ns
utilization, start and final       53.52%, 55.81%              67.13%, 70.00% (71.13%)
decap                              96.2%                       92.4%
spares                             186.4 um                    190.0 um, 123 groups
TM2.bR                             0 faults                    0 faults of 349 shapes
router violations                  0                           0
=================================  ==========================  ==========================

Sign-off figures are in the records of the sign-off runs.
