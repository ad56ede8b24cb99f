Run 047: release 2.0's release layout
=====================================

With the reset flops at the head of their scan chains (commit 538a933, run
044's record), the layout flow made a new layout from the same netlist, the
one that release 2.0 hands off (final DEF ``298c322f...``). The stitching
moves three flops and their scan wires, and the repairs and the tree that
follow came out differently, so every layout figure moved a little.

Sign-off's recording checks ran on it in the build of the project's work
tree, with ``--record``, to renew ``runs/signoff.csv`` for the release run
(run 049, a clean checkout of the commit that added these rows; run 048, a
clean checkout of commit 538a933, still held run 045's rows):

.. code-block:: text

   signoff run signoff/hoylake_2_0.toml -D build=build -D constraints=build/r2/tree/constraints \
     --record --only bench,size,placement,routing,exceptions,slack,power,goals,constrained -j 6

The tapeout check, the enables' timing, the scan output run and the hand-off
views with their read-back were made in the same build by the copy's own
make (``tapeout``, ``enables``, ``gate-scan-out``, ``handoff``,
``handoff-figures``, ``handoff-readback``, ``handoff-readback-badinput``).

==================================  ================  ================
figure                              run 044's layout  release layout
==================================  ================  ================
setup, slow corner (sign-off)       +0.874 ns         +0.857 ns
hold, fast corner (sign-off)        +0.053 ns         +0.032 ns
hold, typical and slow (sign-off)   +0.099, +0.153    +0.061, +0.101
power on the workload               29.05 mW          28.99 mW
``clk`` at the slow corner          2.393 to 2.566,   2.377 to 2.572,
                                    spread 0.173 ns   spread 0.195 ns
``clk`` at the fast corner          0.996 to 1.140,   1.007 to 1.112,
                                    spread 0.144 ns   spread 0.105 ns
utilization at final                55.83%            55.81%
decap, spares                       96.0%, 186.4 um   96.2%, 186.4 um
enables, worst setup and hold       +0.842, +0.311    +0.698, +0.296
scan output run                     failed            passed
==================================  ================  ================

The hold margin at the fast corner is the thinnest of the release, +0.032 ns
against release 1.2's +0.088 ns. Its path runs from the blanking unit's
``ram_wdata[9]``, now behind the blanking command gate, to the blanking
SRAM's ``A_DIN[9]``, whose clock arrives 0.095 ns after the register's. No
hold repair beyond the flow's own was made on the routed layout. The slow
spread of 0.195 ns is within 5 ps of its limit.

The scan output run passed, with every chain end at 1 in 236 to 3,094 of
3,594 samples with ``test_mode`` low and ``scan_out`` at 0 in all of them.
