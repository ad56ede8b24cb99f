Run 055: release 2.1, record run
================================

Release 2.1 mends the start of a BIST run from ``bist_start``. In release
2.0 the start synchronizer and ``mbist``'s ``pin_seen`` reset to 0, so a
pin that was high when ``rst_n`` ended, left high after a run or raised
while ``rst_n`` was low, read as a rise two cycles after the release: a full
March C- run started about three cycles after the release, ``STATUS`` read
``INIT_DONE`` 0 and ``BIST_BUSY`` 1 at 1,300 cycles, and the datapath took
its first frame about two frames late. Both now reset to 1
(``eco/bist_pin_rtl.patch``). The bench's ``bist`` run got both cases and a
later rise of the pin (``eco/bist_pin_bench.patch``); on release 2.0's RTL
it fails in both cases (``STATUS is 0x00000004 1300 cycles after the
release``, 8 errors, 2 output frames wrong), and with the mend it passes.

The layout change is an ECO on release 2.0's final database
(``flow/eco_bist_pin.tcl``), because the release keeps the outline fixed at
RTL freeze, which release 3.0's compact outline had left. A clean checkout
of commit 91d8d43 ran ``make -j 2 signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` (108 min, 83 of them in DRC with the kit's extra
rules). It rebuilt release 2.0 with run 049's final DEF and applied the ECO.

.. code-block:: text

   release 2.0 DEF: 298c322f5672e67bbeb96d7ce81f9765521c25ed67213d1082b9d410e7aec680, equal to run 049's
   eco: spare_55_1 (sg13g2_inv_4, spare_55) inverts _000732_ for u_core.u_start_sync.stage1$_DFF_PN0_, 68.0 um away
   eco: 3 flops hold their complement, 4 loads moved
   eco: 7 nets routed again
   eco: 0 router violations
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  frozen       7 of 7 items passed, 338 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  rtl          7 of 7 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 4979 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 94 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoylake-2-1: 31 passed; not applicable: rebuilt, levels, record
   pass  utilization    53.52% of a 2540.16 x 2540.16 um core; one step larger 52.27%, smaller 54.82%; target 53% on the nearest square, at scan_swap
   pass  utilization    55.81% of the core at final, fill and decap left out (at most 57%)
   SCAN PASS
   XCHECK PASS
   SCANOUT PASS
   gate-duty: PASS
   make signoff: release 2.1 sign-off and own checks passed

``frozen`` counts three cells added and three removed: the three flops under
their new names, in the same places. No cell moved or was resized, and the
base layers are release 2.0's. The first stage's data input and the loads of
the second stage and of ``pin_seen`` changed nets (``Q`` to ``Q_N`` for
``_052697_/A``, ``_052697_/B`` and ``_070370_/A2``, ``Q_N`` to ``Q`` for
``_070370_/A1``). ``signoff/pending`` held release 3.0's three rows during
the run, and the verdict is PASS.

A first try of this run stopped in release 2.0's balance stage with a
broken SPEF (``STA-1670``), because ``make -j 2`` ran release 2.0's make
twice side by side in one build folder, for the DEF comparison and for the
ECO. Commit 91d8d43 makes both wait for one file target.

Figures beside release 2.0
--------------------------

=============================  ==========================  ==========================
figure                         release 2.1, run 055        release 2.0, runs 048, 049
=============================  ==========================  ==========================
setup, slow                    +0.857 ns                   +0.857 ns
hold, fast, typical, slow      +0.032, +0.061, +0.101 ns   +0.032, +0.061, +0.101 ns
power, pads                    28.99 mW, 1.33 mW           28.99 mW, 1.33 mW
IR drop, worse rail            0.29%                       0.290%
synthesized cells              58,155                      58,090
utilization, start and final   53.52%, 55.81%              53.52%, 55.81%
clk slow, spread               2.377 to 2.572, 0.195 ns    2.377 to 2.572, 0.195 ns
coverage, lines and branches   99.26%, 96.34%              99.26%, 96.34%
mutants                        27 of 30, 19 of 20          27 of 30, 19 of 20
faults                         4 of 4                      2 of 2
=============================  ==========================  ==========================

Not run here: the hand-off views of release 2.1 (``make r21-handoff``) and
the tapeout checks' bad inputs on release 2.0's layout, which ran in the
working build (``make r2-tapeout-badinput``: all seven cases failed with
their own lines, the scan-stage case at 54.50% at detailed placement against
53.23% one step larger).
