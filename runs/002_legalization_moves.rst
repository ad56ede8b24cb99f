Runs 002 to 004: scan_en buffers and the cells that legalization moves far
==========================================================================

Run 001 left a largest legalization move of 345.7 um. We suspected the
scan_en buffers, which the stitching put at the middle of their group of pins,
where an SRAM can stand. Run 002 moves each buffer to the pin of its group
nearest that middle (commit fce6a93). All three runs use the netlist of
run 001.

The largest move did not change, so the scan_en buffers were not its cause:

.. code-block:: text

   max displacement          345.7 u

The cells that move farthest are buffers and inverters that the repairs of
global placement put in the 20 um gap between bank rows 2 and 3, which is
blocked. For example ``rebuffer2544`` goes from (2058.4, 1478.2) to
(2403.8, 1478.0), beside bank 3 and bank 5. Their nets cross the bank field
from one lane channel to the other.

Runs 003 and 004 tried to keep those cells out of the field and were dropped:

* Run 003 ran an incremental, timing-driven global placement in the detailed
  placement stage, before the repair. The worst ``func`` slack fell to
  -0.790 ns.
* Run 004 ran global placement without its own buffering and sizing, and left
  all of that to the repair of detailed placement. The worst ``func`` slack
  fell to -2.121 ns.

======== ====================== ============== ============== ==============
Run      Change                 WNS func (ns)  TNS func (ns)  Largest move
======== ====================== ============== ============== ==============
001      (as committed)         +0.405         0.000          345.7 um
002      scan_en buffers moved  +0.462         0.000          345.7 um
003      incremental placement  -0.790         -9.146         348.8 um
004      no placement repairs   -2.121         -138.342       304.1 um
======== ====================== ============== ============== ==============

Figures are after detailed placement, at the slow corner with ideal clocks.
``bist`` gives the same as ``func`` in every run. In run 002 the
register-to-register paths are unchanged (lane 3's multiplier, 0.549 ns), and
the gain is on the recovery checks of ``u_refgen.look_phase``. The flow keeps
run 002, and ``doc/layout_placed.png`` now shows it.

The moves stay open. A blockage that is soft, or no blockage in the gap,
would let the repairs use it without cells standing in a 20 um sliver under
two SRAM edges. Neither was tried.
