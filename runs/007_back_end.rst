Run 007: clock tree and routing capacity
========================================

These runs set up the back end, from the placed database of commit d941bfd
(built again in ``build/back``) to a routed database. Each variant below was
one session of the tree or the global route on the same placement. Figures
are the layout tool's, at the slow corner for setup and both corners for
hold, with wires estimated from placement.

Clock tree
----------

The clock enters at the ``clk`` pad on the north side, above the delay-line
SRAM, and reaches 10,137 sinks: about 1,800 flops and the 22 clock pins of
the SRAMs directly, the SPI clock mux, and 52 clock gates with 8,136 flops
behind them. The lane gates drive 637 flops each. With the fanout limit of
8 the tree needs at least five levels below the root plus the gates, so most
of the latency is set by the count and by the 2.4 mm from the pad to the
middle of the bank field.

We tried four kinds of tree before repair:

======== ======================================== ======= ====== ================== ========= ========== ==========
Variant  Tree                                     Buffers Levels Latency (ns)       Skew (ps) Setup (ns) Hold (ns)
======== ======================================== ======= ====== ================== ========= ========== ==========
a        tool's tree from the pad, sizes 2 to 16  2,198   13     2.318 to 2.387     68        -0.717     -2.015
g        as a, gates moved to their sinks         2,170   15     2.433 to 2.504     71        -0.716     -2.122
t        hand trunk pad to spine centre, then a   1,776   17     2.668 to 2.745     77        -0.681     -2.368
tc       trunk, trees only below it (clock nets)  383     6      1.151 to 1.217     66 (1)    -1.414     -3.289
b1       as a, sizes 4, 8 and 16                  1,767   12     2.246 to 2.326     80        -0.689     -1.935
b2       b1 with clusters of 60 um at most        2,664   14     2.423 to 2.484     61        -0.727     -2.092
b3       as a, sizes 8 and 16                     1,831   14     2.407 to 2.457     50        -0.839     -2.074
======== ======================================== ======= ====== ================== ========= ========== ==========

(1) for each tree on its own. The builder does not balance trees that are
built net by net, and the timer put the registers 1.79 ns apart.

A trunk of size-16 buffers from the pad along the north channel and down the
spine to the gap between bank rows 2 and 3 made the tree 0.35 ns later than
the tool's own and no more even, because the tool already runs its top
levels through the spine. Moving each clock gate to the middle of its flops
made no difference either. The flow keeps b1: the tool's tree from the pad,
leaves of eight pins, buffers of sizes 4, 8 and 16 and a skew bound of
0.1 ns. It has the fewest buffers and the lowest latency, and its setup and
hold before repair are the best of the balanced trees. The worst setup path
is the flow constraints' bound on ``rst_n`` through the test-mode reset
bypass to the clock gates (9.434 ns over about 50 buffers), which the sign-off
modes time differently. The worst hold ends are the scan inputs of the
flops, which the flow constraints give no input delay.

With spares in, the built tree had 1,802 buffers and a latency of 2.41 to
2.49 ns. Repair on the tree then met setup at the slow corner (+0.587 ns)
and hold at both with the SRAM margin of 0.1 ns, with 1,228 hold buffers.

Routing capacity
----------------

The global router's capacity was cut on Metal2, Metal3 and the layers above.
Every variant left real tracks free, and the counts are of gcell edges over
the cut capacity after the incremental route that follows the repair:

=================== ============= ================================
Metal2, 3, above    Edges over    Note
=================== ============= ================================
0.65, 0.5, 0.15     5             at the mouths of the lane channels
0.65, 0.5, 0.15     5             200 rounds of congestion repair
0.6, 0.45, 0.15     2
0.55, 0.45, 0.15    1
0.65, 0.5, 0.10     3
0.5, 0.4, 0.15      0
=================== ============= ================================

The edges over were at the corners of the banks, where the channels meet the
spine (for example 1,548 um, 1,080 um, at bank 2). Cutting Metal2 harder in a
band of 40 um round each macro made it worse (46 edges). The flow uses 0.5,
0.4 and 0.15. Metal2 then carries 15% of its capacity and TopMetal2 almost
nothing.

After repair on the global routes the design met setup by 0.641 ns and hold
by 0.097 ns. Antenna repair on the global routes found 59 nets and mended
all of them. Decap took 96.7% of the filler sites, and the detailed router
finished with no violation in under a minute:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   antenna: 0 nets over the limit after routing

On the extracted final database the layout tool gave func +0.366 ns of setup
at the slow corner and +0.050 ns of hold at the fast one.

Unchecked
---------

The variants were judged before repair, and only b1 was carried through
repair and routing. Each variant was run once, with the thread count fixed
at four.
