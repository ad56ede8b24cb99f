Run 011: the armed latch's enable, a complete reroute after repair, and the full sign-off
=========================================================================================

This run rebuilt the back end of run 010 from detailed placement on, at
commit 6a61304, with the checkpoints up to scan stitching carried over from
run 010 (same inputs). It is the layout of the first full sign-off after RTL
freeze.

Changes
-------

The ``clocks`` check of run 010 failed on one pin: the SPI armed latch's
enable, which is the clock ``spi_select``, reached the latch with a 347 ps
edge at the slow corner from a ``sg13g2_buf_2`` next to the ``spi_cs_n``
pad, 960 um away. Detailed placement now moves that buffer to the latch and
marks the pair so that later repairs leave it. Without the mark, the repair
after the clock tree put the latch back on a buffer by the pad. In run 011
the buffer stands 1.9 um from the latch.

The small change in placement moved the global route's trouble spots. On
the placement before the pair was marked, the incremental route after repair
left 11 gcell edges over capacity with a Metal2 cut of 0.4 and of 0.35, 2
with 0.25, and none with 0.3 or 0.2. Once the pair was marked, 0.3 left 5.
The edges were always in gcells that an SRAM edge covers in part, and the
first, complete route was clean in every case. The flow now routes every net
again after the repair, and adds only the hold repair on the new routes
incrementally. On the marked placement:

=================================== ============ ============ ============ =========
global route after repair           over edges   setup slow   hold fast    hold bufs
=================================== ============ ============ ============ =========
incremental, Metal2 0.3             5
complete, Metal2 0.4                1
complete, Metal2 0.3                0            +0.768       +0.052
complete, 0.3, then hold repair     0            +0.767       +0.100       93
=================================== ============ ============ ============ =========

Results
-------

=============== ============ ============ ============ ============
Stage           Setup slow   Hold slow    Hold fast    Over edges
=============== ============ ============ ============ ============
post_cts        +0.617       +0.232       +0.100
global_route    +0.767       +0.246       +0.100       0
final (func)    +0.787       +0.204       +0.058       0 DRC
=============== ============ ============ ============ ============

The scan, unknown-output and memory BIST runs passed on the final netlist
(``make gate-scan gate-xcheck gate-bist``, 62 s).

The tapeout check missed the clock tree's spread:

.. code-block:: text

   FAIL  clk slow       10205 flops and 38 SRAM clock pins, 2.204 to 2.413 ns,
         spread 0.209 ns, ... (spread at most 0.200 ns, arrival 2.0 to 2.5 ns)

The flops alone spread 0.208 ns, from ``u_rls.u_ctrl.sample[1]`` to lane 0's
``v_row`` flops, so the SRAM pins are not the cause. The tree builder
reported 70.9 ps of skew on its own estimate and foretold that routing may
add 114.1 ps. A bound of 0.05 ns instead of 0.1 ns gave the same tree,
because the builder keeps 210 ps back for routing whatever the bound. On a
copy of the routed database, ``repair_clock_tree -max_skew 0.15 -no_timing``
cut the spread to 0.139 ns in two rounds, but the arrivals rose to 2.517 to
2.656 ns, past the 2.5 ns that the port budgets assume, so the flow does not
use it. The miss stands in ``signoff/pending``.

Sign-off
--------

``signoff run signoff/hoylake.toml -D build=build/r011 -j 4 --record`` took
116 minutes and gave the first pass of the chip:

.. code-block:: text

   PASS  clocks       21 of 21 items passed, 5014 s
   PASS  drc          3 of 3 items passed, 6337 s
   PASS  ir           2 of 2 items passed, 6708 s
   PASS  mutants      2 of 2 items passed, 6945 s
   SIGNOFF PASS hoylake: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The armed latch's edge now passes ``clocks``. DRC found nothing beyond the
749 bond-pad markers inside the kit's pad cells, which sign-off notes and
does not count, and LVS passed 26 of 26 items. The static drop was 0.22% on
VDD and 0.25% on VSS at 44.2 mW, against 1.6%. Mutants: 27 of 30 and 20 of
20 caught, with the same three survivors as before. The bench passed on the
synthesized and final netlists from random starts (gatesim, 16 items). The
run wrote its figures to ``runs/signoff.csv``. Setup and hold by mode and
corner:

====== ============ ============== ============
Mode   Corner       Setup (ns)     Hold (ns)
====== ============ ============== ============
func   slow         +0.849         +0.205
func   typical      +4.113         +0.118
func   fast         +5.785         +0.061
shift  slow         +21.604        +0.205
shift  fast         +26.235        +0.061
bist   slow         +0.849         +0.205
bist   fast         +5.785         +0.061
====== ============ ============== ============

Unchecked
---------

The first start of this sign-off found no GDS, because two GDS merges had
run at once in the same folder and one had removed the other's temporary
file. It was stopped after 15 minutes and started again once the GDS was
built alone.
