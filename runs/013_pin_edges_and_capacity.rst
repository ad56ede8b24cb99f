Run 013: SRAM pin edges against the router's grid
==================================================

Runs 009 to 011 kept every gcell edge of the global route within capacity
only with Metal2 cut to 0.3, a value chosen among a few. The edges over
capacity always lay in gcells that an SRAM edge covers in part. This run
finds what the SRAMs really block and places them so that no such gcell
holds pins.

What the SRAMs block
--------------------

The global router's gcells are 7.2 um squares from the die origin
(``getGCellGrid`` on run 011's database), 15 tracks of Metal2. From the
macros' LEF views:

* Metal1 to Metal3 are blocked over the whole macro.
* On Metal4 the obstructions and the supply pins cover 97% (the 256x32 and
  512x32 macros) to 99% (the banks) of the area. A bank leaves 16 of its
  1,428 Metal4 tracks free from edge to edge.
* The signal pins are 0.26 um deep on Metal2, along one edge.

So a gcell inside a macro keeps one or two vertical tracks below TopMetal1,
and a gcell that a macro edge covers in part keeps only the Metal2 tracks
beside it. The layer cut then takes away part of what is left.

Steps
-----

First the banks' pin edges went onto gcell lines, and each bank's width of
95 gcells and 1.49 um was split between its sides (run 012, ``g1``). With the
old tree, the route was clean at a Metal2 cut of 0.3 and 0.45. At 0.55 it
overflowed on 15 edges, now all at the mouth of the upper lane channel in
the spine, which is real demand. In run 010 it had overflowed on 14 edges,
all in gcells that an SRAM edge covers in part.

With the new clock tree on Metal4 and Metal5, the same placement overflowed
on one edge in the top gcell row of bank 5, capacity 1 or 2 with 2 or 3
nets. With the pin edge on the line, the pins lie inside the macro's own
gcells, and their nets must cross the edge below them, which has almost no
vertical track. So each pin edge now stands 0.5 um outside a gcell line,
toward its channel (``pin_edge_offset``). The pins then lie in a gcell that
the macro covers by 0.5 um only. The floorplan check in CI holds every macro
to this. It failed on run 011's placement, which was the bad input:

.. code-block:: text

   FAIL  macros on grid         11 of 11 off the site grid or with the pin edge
         not 0.5 um from a gcell line: u_core.u_front.u_blank.u_ram.u_macro, ...

Settings tried on that placement
--------------------------------

================================================ ============ ============ ==================
Global route capacity                            Over edges   GR setup     Final setup, hold
================================================ ============ ============ ==================
Metal4 not cut                                   0            +0.737       +0.495, +0.089
Metal2 0.3, Metal3 0.4, above 0.15 (run 016)     0            +0.827       +0.792, +0.078
Metal4 cut only outside the macros (region cuts) 146 and 247
TopMetal1 not cut                                0 and 2
Metal2 0.55                                      51
================================================ ============ ============ ==================

* With Metal4 not cut, the global route promised Metal4 tracks in the rows
  that detailed routing could not give, and setup lost 0.24 ns from the
  global route to the extracted routes.
* Region cuts on Metal4 outside the macros, in gcell-aligned boxes, made the
  route far worse, even with the boxes kept one database unit short of their
  far lines. They were dropped.
* At 0.55 on Metal2, all 51 edges lie in the spine between rows 1 and 2.

So the cuts stay at Metal2 0.3, Metal3 0.4 and 0.15 above, and now stand for
the rows' pin access and vias alone.

Congestion, first route and final
---------------------------------

==================== ===================================== ==========
Layout               First route (tracks on gcell edges)   Final
==================== ===================================== ==========
run 011              11,812 on 8,839                       0
run 012, on lines    11,328 on 8,382                       0
run 016              11,775 on 8,564                       0
==================== ===================================== ==========

What failed or is left
----------------------

The global route is still close to its capacity in a few places. Run 013d
repaired setup to zero after the tree, as before, and its routes ended with
one edge over. That edge was in the top gcell row of bank 4, on two wires
that pass over the bank, where the row keeps one track. The guard stopped
that run before detailed routing. The flow as committed reproduces run 016
exactly from a clean build, with no edge over.

A spine 180 um wide with no cut on TopMetal1 routed clean in four of four
runs (014, 015 and two variants). It moved the clock arrivals up to
2.48 ns, though, and setup fell to +0.641 ns, so the spine stays 160 um wide
(``runs/012_designed_clock_tree.rst``).
