Run 052: release 3.0, first sign-off
====================================

A clean checkout of commit 89db78a ran ``make -j 2 signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` in a new folder (74 min). It built release 3.0 in the
compact outline with the final DEF of run 051 (SHA-256 ``602038ed...``, equal
to the working build's) and wrote release 3.0's rows into
``runs/signoff.csv``, which were committed as they came (commit 41b1c25).
Sign-off failed one item of one check, and the project's scan output run
failed on one chain. Everything else passed.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 260 s
   PASS  power        4 of 4 items passed, 604 s
   PASS  ir           2 of 2 items passed, 838 s
   PASS  lvs          26 of 26 items passed, 1649 s
   FAIL  drc          3 of 4 items passed, 3241 s
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1496.88, 1496.88) in hoylake_chip
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 54 s
   SIGNOFF FAIL hoylake-3-0 (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, record
   SCAN PASS
   XCHECK PASS
   gate-bist: 23 runs passed on build/r3/layout/final.v
   scanout: capture, 42 samples, 0 wrong, chain ends at 1 in 16 10 24 20 30 5
   ERROR: tb/gate/scan_out_hold_tb.sv:185: capture: end of chain 4 at 1 in 30 samples and at 0 in 0
   SCANOUT FAIL
   gate-duty: PASS

The gate-bist line gives the netlist's path relative to the clone.

GatPoly density
---------------

GatPoly covered 13.2% of the die (1,183,891 um2 of 8,962,599 um2) against
the kit's 15%. The cells bring all of it. The fill of ``flow/gds.py`` lays
Activ and the metals but no GatPoly, and in the outline fixed at RTL freeze
the decap cells, with about twice the filler room, had carried the layer
over the bar. With ``GATPOLY_FILL`` the Activ worker now lays a strip of
GatPoly:filler 2.4 um wide across each of its Activ:filler squares, ending
0.2 um past two edges (GFil.j asks 0.18 um), and leaves out any strip nearer
than 1.1 um to the design's Activ, GatPoly, Cont, pSD, nSD:block, SalBlock,
TRANS, NWell or nBuLay (GFil.d, GFil.e, GFil.f). On run 051's GDS that gave
16.9%, and the kit's deck found no fault in its ``gatpolyfiller`` and
``activfiller`` tables on the filled copy (``run_drc.py --table=gatpolyfiller
--table=activfiller``, 2 min).

Scan output run
---------------

The scan output run needs every chain end at 0 and at 1 in its capture
phase. Chain 4 ended on a transmitter register (``u_tx3.sender[135]``)
behind its gate, and a probe copy of the bench that watched every flop of
the six chains (not kept) found the last 89 flops of that chain, all
transmitter registers, at 1 through every capture. In the other chains 1,197
to 1,713 of 1,725 flops changed there. Two stitching rules were tried on run
051's placement, each with the bench on the stitched netlist (31 s):

===============================================  =====================================
last flop of each chain                          scan output run
===============================================  =====================================
the last with a reset (release 2.0's rule)       chain 4 at 1 in every capture
the last with a reset and no clock gate          chain 4 (``u_notch.notch_moved``) at
                                                 1 in every capture
the last with a reset that is a multiplier       SCANOUT PASS, every end at both values
pipeline or SRAM address register
===============================================  =====================================

The probe found every such register changing in capture, since they load
in every cycle from the scanned state. The third rule was then taken through
the whole layout (run 053), which did not close, so release 3.0 keeps
release 2.0's rule and this layout, and the scan output run's blind chain 4
stays open.
