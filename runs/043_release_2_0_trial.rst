Run 043: release 2.0, trial and first layouts
=============================================

Release 2.0's RTL (commit 8081ce5) was taken through synthesis, placement
and the whole flow in ``build/r2`` before any sign-off run. The flow needs
about eight minutes from synthesis to the final database, so the trial went
on to routing rather than stopping at placement. Its power figure came from
sign-off's power check on the routed layout (run 044), since the check needs
the final netlist's activity.

Synthesis and placement
-----------------------

=================================  ===========  ===========
figure                             release 1.2  release 2.0
=================================  ===========  ===========
standard cells after synthesis     57,682       58,054
flip-flops                         10,330       10,350
clock gates (scan swap)            52           109
scan netlist utilization           53.45%       53.52%
placed setup, func and bist, slow  +0.885 ns    +0.704 ns
=================================  ===========  ===========

The placed figures are CI's ``timing`` and ``r2-timing`` steps on the CI
run of commit 587e187 (mode constraints, slow corner, estimated wires,
scan flops and gates in, OCV and uncertainty as the modes set them). The
worst placed path is blanking's ``s0_diff`` at +0.704 ns, and no clock
gate enable is among the worst. No enable needed a change in the RTL.

First layout
------------

The first layout (commit 587e187's flow) met setup and hold in the flow's
routed timing, but the tapeout check failed the slow corner's clock spread:

.. code-block:: text

   final_func slow: WNS 0.684 ns, TNS 0.000 ns, hold WNS 0.187 ns
   final_func fast: WNS 5.702 ns, TNS 0.000 ns, hold WNS 0.059 ns
   FAIL  clk slow  10225 flops and 38 SRAM clock pins, 2.291 to 2.519 ns, spread 0.228 ns
   pass  clk fast  0.952 to 1.094 ns, spread 0.143 ns

Walking every sink up to its trunk tap showed the cause. As routed, every
sink under the north tap, gated or not, arrived at 2.155 to 2.287 ns, while
the upper and lower taps' sinks came at 2.346 to 2.524 and 2.208 to 2.434 ns.
The balance rounds pad the tree leaf by leaf and brought the north sinks only
to 2.291 ns. In release 1.0 the north tap drove 918 clock pins directly, and
its sinks were 0.04 ns early. In release 2.0 the SPI registers, the BIST
unit, the frame counter and the north SRAMs' read registers sit behind gates,
the north tap drives 173 pins directly, and its subtree comes out of the
router faster.

Fix
---

The balance stage now measures each tap's sinks on the extracted wires. With
``CLOCK_TAP_DELAY`` set (release 2.0 only), it tries each of no cell, a
``sg13g2_buf_1``, a ``sg13g2_buf_2`` and a ``sg13g2_dlygate4sd1_1`` in front
of the tap whose sinks arrive earliest, each followed by the balance rounds
and taken back, and keeps the choice with the smallest slow-corner spread
(``flow/clock_balance.tcl``, ``tools/clock_balance.tcl``, commit bb2ce44).
The trials, with the constraints' derates in, so about 5% above the tapeout
check's figures:

=========================  ==============  ==============
cell before the north tap  slow spread     fast spread
=========================  ==============  ==============
none                       0.299 ns        0.187 ns
``sg13g2_buf_1``           0.182 ns        0.151 ns
``sg13g2_buf_2``           0.242 ns        0.146 ns
``sg13g2_dlygate4sd1_1``   0.408 ns        0.214 ns
=========================  ==============  ==============

The second layout, with the ``sg13g2_buf_1``:

.. code-block:: text

   final_func slow: WNS 0.660 ns, TNS 0.000 ns, hold WNS 0.143 ns
   final_func fast: WNS 5.702 ns, TNS 0.000 ns, hold WNS 0.046 ns
   pass  clk slow  2.393 to 2.566 ns, spread 0.173 ns
   pass  clk fast  0.996 to 1.140 ns, spread 0.144 ns
   pass  utilization  55.83% of the core at final, fill and decap left out (at most 57%)
   pass  decap  96.0% of filler sites
   pass  spares  farthest cell 186.4 um from a group
   enables: 109 clock gates, worst setup 0.842 ns at the slow corner
     (u_notch.u_gate_request), worst hold 0.311 ns at the fast corner (u_ctrl.u_gate_wram_command)

The fast hold of the flow's timing fell from +0.059 to +0.046 ns, on paths
into the north SRAMs' data and address pins, whose clocks now arrive later.
Sign-off reads hold on its own extraction (run 044). The same DEF
(``6c780076...``) came out of three separate builds of commit bb2ce44.

Not done
--------

* The power figure of the trial is the routed layout's (run 044), not a
  placed one.
* The tap delay was chosen by the slow spread alone. Hold at the fast corner
  was not a criterion of the trial.
