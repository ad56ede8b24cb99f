Run 006: a register stage before the lane multipliers
=====================================================

After the reference generator gained its lock test (commit 137cb74), the
placed worst setup slack fell from +0.462 ns to +0.085 ns. The worst paths ran
from a lane's operand register and from the banks' read-data flops through the
choice between the lane's two banks and its operand select into the first
stage of the multiplier, 36 cells deep, with a few hundred um of wire from the
bank edge to the lane channel. A path with 85 ps before the clock tree and
routing would not survive them.

Each lane now registers both multiplier operands right after its operand
select (commit 4bc7be3), so the wire and the choice get a cycle of their own.
A full channel update at four lanes takes 174 cycles instead of 171, against
the limit of 200.

=========================================  ==========  ==========
``make place``, func and bist, slow corner  before      after
=========================================  ==========  ==========
worst setup slack                          +0.085 ns   +0.632 ns
lane multiplier, first stage               +0.085 ns   +1.07 ns
hold before the clock tree                 -0.667 ns   -0.561 ns
utilization at the scan netlist            53.20%      53.45%
channel update at four lanes               171         174
=========================================  ==========  ==========

The worst path after the change is ``u_refgen.integ[1]`` to ``theta[31]``.
Registering the pass-2 word in the lane as well took the slack to +1.023 ns
but added 128 flops and 53.58% utilization, over the floorplan check's
53.5%, so it was left out until the outline is derived again at RTL freeze.
