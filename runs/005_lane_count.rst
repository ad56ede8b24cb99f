Run 005: lane count
===================

The requirements let the lane count move from four to six after the first
synthesis, to come nearest about 31,000 cells. We synthesized the whole chip
at each legal value with the same script and settings (``make synth
LANES=N``, RTL at commit 89882bb).

===== =============== =========== ============= ================
lanes standard cells  flip-flops  cell area um2 update cycles
===== =============== =========== ============= ================
4     57,774          10,098      975,730       171 (limit 200)
5     63,642          10,859      1,064,150     173 (limit 174)
6     68,501          11,181      1,124,457     139 (limit 157)
===== =============== =========== ============= ================

The update cycles are those of the datapath's unit bench at each value. Every
value is above the plan's estimate of 31,000 cells, and four is the nearest,
so ``LANES`` stays at four. Five lanes take four groups of rows a pass, like
four, and only add area. Six lanes save 32 cycles a channel, which the frame
does not need: 32 updates of 171 cycles take 5,472 of the 6,625 cycles.

The count is about 1.8 times the plan's estimate. The datapath at four lanes
is 32,800 cells by itself (its unit synthesis), the periphery 22,400 and the
control group the rest, and 10,098 of the cells are flip-flops. The locked
limit's ``cells = 62000`` and sign-off's bar of 1.5 times it (93,000) hold.
The core is sized from the counted area, so the floorplan follows the real
count rather than the estimate.
