Run 053: release 3.0, chain ends on datapath registers
======================================================

Run 052's scan output run could not see chain 4's end at both values in
capture. A rule that ends each chain on a multiplier pipeline or SRAM
address register passed that run on run 051's placement in 31 s, so it was
taken through the whole layout in ``build/r3``, four threads, from the
working trees between commits 41b1c25 and ba46950. No layout of it closed,
and the rule was taken out again (commit ba46950).

=====================================================  =============================  ==========================
chain end                                              global route                   routed tree, slow corner
=====================================================  =============================  ==========================
the last such register in the chain's order            1 edge over, north channel     not built
                                                       under the weights SRAM
the same, with 7.2 um of the south strip given to      1 edge over, spine at bank 5   not built
the north channel
the register nearest to the chain's scan output pad    0                              2.587 to 2.799 ns, spread
                                                                                      0.212 ns (limit 0.2 ns)
the same, with six balance rounds in place of three    0                              spread 0.226 ns, derated,
                                                                                      as with three
=====================================================  =============================  ==========================

The last of these met setup (+0.386 ns in the flow's routed timing) and
hold (+0.080 ns after 35 hold buffers on the balanced tree), and the scan
output run passed on its stitched netlist with chains ending in lanes 0, 2
and 3, in bank 7's address and in refgen's multiplier. But its upper tap's
own sinks spread over 0.22 ns, which the balance rounds did not narrow, and
the delay cells before the lower tap could not be routed clean beside the
trunk's via stack (four router violations each). A retry of the global
route with the router's full 50 rounds left the same edge over in both
failed cases.

The rule moves chain ends up to about 2 mm from their scan pads, and every
rerun from stitching on moves the clock tree and the routes enough to lose
the layout's thin margins, where the spine meets the upper lane channel and
in the north channel. It needs its own layout work in a later run. Release
3.0 keeps release 2.0's stitching and run 051's layout.
