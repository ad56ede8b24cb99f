Run 009: netlist names, fill grid and the lane operand stage
===========================================================

This run built the chip again from a clean start at commit 0baf51a, with
the RTL of the lane operand stage (commit 4bc7be3) and the two fixes that
run 008 asked for: nets named like an instance are renamed in the final
stage, and the fill is rounded onto the drawing grid. Sign-off then ran
twice on it with ``--only``, so neither run gives a verdict for the chip.

Flow
----

The netlist has 10,330 flops, 232 more than in run 007. The settings of
run 007 gave:

=============== ============ ============ ============ ============
Stage           Setup slow   Hold slow    Hold fast    Overflow
=============== ============ ============ ============ ============
post_cts        +0.558       +0.205       +0.100
global_route    +0.822       +0.206       +0.099       6 edges
final (func)    +0.579       +0.212       +0.049       0 DRC
=============== ============ ============ ============ ============

The tree had 1,878 buffers and a latency of 2.40 to 2.46 ns, and hold repair
on it added 1,493 buffers. The final stage renamed 1,364 nets of the scan_en
tree. Decap holds 96.7% of the filler sites, the farthest of 70,654 cells is
188.0 um from a spare group, and no TopMetal2 pair breaks TM2.bR.

The global route now leaves 6 gcell edges over the cut capacity, where run
007 left none with the same settings. They lie on the bottom and top edges
of banks 1 and 3, in gcells that the macro covers in part and that keep one
track:

.. code-block:: text

   comment: capacity:1 usage:2 congestion:1
   bbox = (1836.0000, 2052.0000) - (1843.2000, 2059.2000) on Layer -

Every edge has real tracks free, and the detailed router finished with no
violation and no antenna left. The miss stands in ``signoff/pending``.

Sign-off
--------

The first run took ``equiv``, ``rtl``, ``structure``, ``crossings``,
``parasitics`` and ``slack`` (6 minutes). All six passed on the new netlist
names. Each reported only the pending rows of run 008 that no longer cover
a failure, which are now removed, and one row of the reset crossing that an
earlier RTL fix had already cured:

.. code-block:: text

   FAIL  crossings    11 of 13 items passed, 34 s
         fail pending/reset/rst_n: nothing fails under the pending row
         hoylake:crossings:reset/rst_n: remove the row
   PASS  slack        60 of 60 items passed, 201 s

The equivalence of the final netlist with the synthesized one is a full
proof, and its match with the RTL leaves 456 of 34,021 compare points (in
the blanking unit's step registers) to 20,000 random cycles.

====== ================= ============== =============
Mode   Corner            Setup (ns)     Hold (ns)
====== ================= ============== =============
func   slow, 1.08 V      +0.843         +0.218
func   fast, 1.32 V      +5.852         +0.059
shift  slow              +25.202        +0.218
shift  fast              +27.465        +0.059
bist   slow              +0.843         +0.218
bist   fast              +5.852         +0.059
====== ================= ============== =============

The worst setup path is now the SRAM read into its capture flop (bank 5,
``A_DOUT[5]`` to ``dout_q[5]``), and the worst hold end is a BIST address pin
of bank 1. The flow's own extraction read setup 0.26 ns worse and hold
9 ps worse than sign-off.

The second run took ``drc``, ``lvs``, ``power``, ``ir``, ``gatesim``,
``routing``, ``antenna``, ``clocks``, ``electrical``, ``placement``, ``grid``
and ``macros``. Within the 50 minutes that it had before this record was
written, placement, antenna, grid and LVS passed:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  grid         11 of 11 items passed, 165 s
   PASS  lvs          26 of 26 items passed, 2333 s

The decks were still running then (run 008 spent 100 minutes in them), and
gatesim, power and ir had not started. Their rows in ``signoff/pending``
stay as run 008 left them.

Unchecked
---------

Lock, design, bench, coverage, mutants and goals were not run on this
layout, and DRC with the rounded fill, the gate-level bench on the final
netlist, power and IR drop have no result on it yet. The fill's own count
of density, with the same windows as the deck, gave Metal2 36.3% of the chip
and 26.4% in its emptiest 800 um window, the least margin of any layer.
