Run 012: a clock tree designed from the data flow
==================================================

Runs 012 to 016 rebuilt the back end of the frozen RTL with a clock tree of
our own structure. Run 011's tree was one call of the tree builder from the
``clk`` pad, and its spread at the slow corner was 0.209 ns against the
specification's 0.2 ns. A tighter bound for the builder gave the same tree,
and balancing the routed tree pushed the arrivals past 2.5 ns (run 011's
record). Those two were settings. This run builds the structure instead, in
``flow/cts.tcl``.

Structure
---------

The script finds everything by query. The banks give the rows of the field
and the spine between the two columns, and the three north SRAMs give the
north strip.

* A root buffer stands at the core's top edge below the ``clk`` pad, just
  east of the delay-line SRAM that covers the pad's entry.
* The trunk runs from there to the head of the spine and down the spine to
  its centre, between rows 2 and 3.
* From the centre one branch buffer feeds each tap. The taps stand on the
  spine in the north strip and in the upper and lower lane channels. Every
  tap is five stages from the pad.
* Every clock pin on the pad's net goes to the tap of its band: registers,
  SRAM clock pins, the 52 clock gates and the scan clock mux. The 38 SRAM
  pins thus hang on the register tree of their own band.
* The south band holds no pin on the pad's net, since its registers all sit
  behind clock gates. So it has no tap, and the script says so.
* Each clock gate is moved to the middle of the registers that it drives
  before the taps are made.
* The tree builder then takes the whole clock at once. It keeps the trunk,
  which is marked not to be touched, builds below every tap and gate, and
  balances the gated branches against the rest.

The tapeout check measured the tree (``make tapeout``, mode ``func``,
extracted wires, no derate).

Attempts
--------

========================================== =================== ================ ============== ========
Tree                                       Builder's estimate  Routed spread    Routed arrival Kept
========================================== =================== ================ ============== ========
run 011, the builder from the pad          71 ps, 2.41-2.48    0.209 ns         2.204-2.413    miss
trunk and taps, a tree for each tap and    arrivals 1.99 to    not routed                      no
gate net (``-clk_nets``)                   4.28 ns
trunk and taps, the whole clock at once    102 ps, 2.58-2.68   not routed                      no
as above, tree nets on Metal4 and Metal5   72 ps, 2.23-2.30    0.256 ns         2.113-2.370    no
as above, a wide rule on every level       82 ps, 2.36-2.44    1 gcell edge over                no
as above with the routed balance           72 ps, 2.23-2.30    0.184 ns         2.159-2.343    yes
run 016 (pin edges of run 013)             72 ps, 2.23-2.30    0.153 ns         2.199-2.352    yes
========================================== =================== ================ ============== ========

Built net by net from the taps and gates, the gated branches were not
balanced against each other, because the builder treats each net alone. The
lanes' registers came 1.0 to 1.3 ns after those of the reciprocal unit, and
the estimated arrivals spread over 2.29 ns.

Built whole, the tree's estimate was balanced, but its arrivals rose by
0.17 ns over run 011's. Run 011's routes also showed why routing added so
much spread. The tree's nets ran on Metal2 to Metal5 like signals, 22, 25,
28 and 24% of their length on each. Metal2 has 2.5 ohm/um, and Metal4 and
Metal5 have 0.63 and 0.68. The builder estimates clock wires at 2.5 ohm/um
(the platform's value). So the routed tree was up to 0.2 ns faster than its
estimate, more so on some branches than on others.

The nets above the leaves now route on Metal4 and Metal5 (``set_routing_layers
-clock``), and the estimates take Metal4. The builder's latency came down to
2.23 to 2.30 ns. Routed, the branches under one tap still came out up to
0.12 ns faster and 0.05 ns slower than the estimate. The two branches of the
upper tap that set the spread diverged at a 620 um net of the tree, which
routed 0.06 ns slower than estimated. So the routed spread was 0.256 ns.

A wide rule on every level of the tree (``-apply_ndr full``) raised the
latency and left one gcell edge over capacity, so it was dropped.

Routed balance
--------------

The flow now balances the tree again on its routed, extracted wires in a
stage of its own, ``flow/clock_balance.tcl``, before the final database.
The command for that is the layout tool's own, so it stands in
``tools/clock_balance.tcl``. Each round extracts the tree, evens out its
leaves and routes the changed nets again. A round is kept only where the
skew falls and nothing else gets worse. A bound of 0.10 ns with four rounds
gave the same tree as 0.12 ns with three.

In run 016 all three rounds were kept, and the tool's own skew went from
227.4 ps to 186.0 ps. The tapeout check before and after:

.. code-block:: text

   detail_route  clk slow  2.146 to 2.342 ns, spread 0.196 ns
   clock_balance clk slow  2.199 to 2.352 ns, spread 0.153 ns
   clock_balance clk fast  0.948 to 1.036 ns, spread 0.088 ns

The balance can also leave the tree as it is. In run 015 its first round made
the skew worse and was undone, and the tree kept its routed spread of
0.183 ns.

Trunk variants
--------------

These were tried in runs 014 and 015 and not kept:

* A spine 180 um wide with no capacity cut on TopMetal1 (run 014, for the
  routing of run 013) gave 0.126 ns of spread at 2.354 to 2.480 ns. The
  latest arrival came within 20 ps of the bound, and setup fell to +0.641 ns.
* The same without the branch buffers, the centre driving the taps (run 015),
  gave 2.331 to 2.515 ns, over the bound.

What was not checked
--------------------

The arrivals of every run lie within the 2.0 to 2.5 ns that the port budgets
of ``doc/constraints.rst`` assume, so the budgets were not derived again.
The tool's skew (CTS-0903/0904) counts derates and differs from the tapeout
check's spread. The figures here are the tapeout check's.
