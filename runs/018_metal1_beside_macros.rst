Run 018: Metal1 kept a track away from the macros
==================================================

The sign-off of run 016 failed DRC on five Metal1 wires 0.2 um below the
row-1 banks, against the 0.22 um of M1.e (``runs/016_release_build.rst``).
The router keeps 0.18 um from a macro's obstruction, and with the pin edges
0.5 um outside a gcell line, a Metal1 track ran 0.28 um outside the edge of
those banks.

Tried first: pin edges on a Metal1 track
----------------------------------------

Each pin edge went to the first Metal1 track at least 0.3 um outside its
gcell line (run 017). The banks moved by 0.14 to 0.2 um, and the global
route then ended with one edge over capacity in the top gcell row of bank 5
(capacity 1, two wires that pass over the bank). With TopMetal1 not cut, it
ended with one edge over in the spine instead (capacity 9). The guard
stopped both before detailed routing, and the change was undone.

Fix: a strip of Metal1 obstruction
----------------------------------

``flow/macros.tcl`` now puts a Metal1 obstruction 0.3 um wide outside both
long edges of every macro (commit c4a4eb5). The macros stay where run 016
had them. The tree and the global route came out as in run 016, and only
detailed routing changed:

============== ============ ============ ============ ==========================
Run            Setup slow   Hold fast    Over edges   ``clk`` slow (tapeout)
============== ============ ============ ============ ==========================
016            +0.792       +0.078       0            2.199-2.352, 0.153 ns
018            +0.807       +0.080       0            2.212-2.345, 0.134 ns
============== ============ ============ ============ ==========================

These are the flow's own routed timing (``make final``) and tapeout check. A
probe of the final DEFs counted the top level's Metal1 wires that run more
than 1 um beside a macro's long edge closer than 0.22 um: five in run 016,
at the places that DRC marked, and none in run 018. The tapeout check passed
every item, and ``make gate-scan gate-xcheck gate-bist`` passed on run 018's
netlist (scan 6 chains, no unknown control output, 23 BIST runs).

Sign-off of the fix
-------------------

``signoff run signoff/hoylake.toml -D build=build/r018 --only
drc,slack,electrical,clocks,parasitics,corners,antenna,routing --out
build/r018/so -j 4``, on the working tree of commit c4a4eb5:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 223 s
   PASS  corners      15 of 15 items passed, 226 s
   PASS  slack        60 of 60 items passed, 226 s
   PASS  electrical   28 of 28 items passed, 226 s
   PASS  clocks       21 of 21 items passed, 588 s
   PASS  drc          3 of 3 items passed, 3878 s

DRC is clean again, beyond the 749 bond-pad markers inside the kit's pad
cells that sign-off notes and does not count. Setup and hold:

====== ============ ============== ============
Mode   Corner       Setup (ns)     Hold (ns)
====== ============ ============== ============
func   slow         +0.870         +0.258
func   typical      +4.212         +0.127
func   fast         +5.898         +0.050
shift  slow         +21.209        +0.258
shift  fast         +26.063        +0.050
====== ============ ============== ============

Hold at the fast corner fell from run 016's +0.084 ns to +0.050 ns, 11 ps
under run 011's +0.061 ns. The worst path runs inside ``u_tx2``, from
``bank[23]`` to ``sender[191]``, whose clocks come through two clock gates of
the transmitter, 0.18 ns apart at the fast corner. The flow's own routed
timing read +0.080 ns for run 018, so its extraction and sign-off's disagree
by 0.03 ns on this path. It was not repaired in this session. The ``routing``
check of the same run had not ended when this was written.

Not run
-------

The full clean-checkout ``make signoff`` of commit c4a4eb5 or later was not
run in this session, so LVS, IR drop, power, the gate-level bench, mutants
and the rest of the sign-off were not repeated on run 018.
