Run 046: the three-cut via stacks and the VSS drop
==================================================

The static drop on VSS rose from 0.294% (run 016) to 0.336% (runs 039 to
042), most likely with the core grid's via stacks from the Metal1 rails to
the TopMetal1 straps cut to three cuts wide, which freed Metal2 and Metal4
tracks under the straps (run 038). Release 2.0's layout was open, so the
change was tried again on it.

Two variants of release 2.0's layout were built from commit bb2ce44's flow,
each in its own copy of the tree: A as it is (``add_pdn_connect -layers
{Metal1 TopMetal1} -max_columns 3``) and B with full-width stacks. Variant A's
final DEF equals run 044's. B's global route ended with one edge over
capacity, beside the TopMetal1 strap at x = 1552.88 um, as run 020's had, and
the flow stops there. To read B's drop anyway, a copy of B was taken on with
that stop turned off. It is a measurement only. Sign-off's IR check ran on A
and on that copy.

=============================  ============================  ============================
figure                         A, three cuts (the release)   B, full width
=============================  ============================  ============================
global route                   0 edges over capacity         1 edge over capacity
VDD drop                       0.189% (2.26 mV)              0.171% (2.05 mV)
VSS drop                       0.260% (3.12 mV)              0.218% (2.62 mV)
setup, slow corner (flow)      +0.660 ns                     +0.512 ns
hold, fast corner (flow)       +0.046 ns                     +0.038 ns
=============================  ============================  ============================

The full-width stacks take 0.042 points off VSS, the size of release 1.0's
rise, which supports the via stacks as its cause. They also cost a gcell
edge of routing and 0.15 ns of setup, and both variants lie far under the
1.6% limit. The three-cut stacks stay.

Both VSS worst points sit on the rail at y = 1890 um beside covariance bank
5, which the grid's own log flags (PDN-0257: rails beside the macro with no
via up over two strap pitches). Cutting those rows farther from the macro
was not tried.
