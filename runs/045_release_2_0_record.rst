Run 045: release 2.0, recorded figures and power
================================================

Run 044, the first clean-checkout ``make signoff`` of release 2.0, stopped
its power and IR checks with a configuration error (run 044's record). The
configuration was fixed in commit 4078940, and sign-off's checks that give
the recorded figures were run with ``--record`` on the same layout, in the
build of the project's work tree (final DEF ``6c780076...``, equal to run
044's):

.. code-block:: text

   signoff run signoff/hoylake_2_0.toml -D build=build -D constraints=build/r2/tree/constraints \
     --record --only bench,size,placement,routing,exceptions,slack,power,goals -j 6
   signoff run signoff/hoylake_2_0.toml ... --record --only constrained -j 6

Results
-------

.. code-block:: text

   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  slack        60 of 60 items passed, 300 s
   PASS  exceptions   3 of 3 items passed, 466 s
   PASS  power        4 of 4 items passed, 556 s
   PASS  routing      6 of 6 items passed, 2199 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  constrained  26 of 26 items passed
   figures: power_mw=29.048 setup_slack_ns=0.87431 hold_slack_ns=0.052763 synth_cells=58090
     cell_area_um2=1.3106e+06 wire_length_um=4.3907e+06 timed_endpoints=95910

The 19 figures went into ``runs/signoff.csv`` (commit 1329ec5), for the
record check of the release run.

======================  ===========  ===========
figure                  release 1.2  release 2.0
======================  ===========  ===========
power on the workload   39.553 mW    29.048 mW
setup, slow corner      +0.884 ns    +0.874 ns
hold, fast corner       +0.088 ns    +0.053 ns
synthesized cells       57,718       58,090
cell area               1,294,420    1,310,640
                        um2          um2
wire length             4.263 m      4.391 m
======================  ===========  ===========

Both goals of release 2.0's configuration are met: 29.05 mW against 32.0 mW,
and the pads' 1.33 mW against 1.4 mW. The power tables of the integration
notes come from this run's power folder (``flow/power_compare.py``): the
saving of 10.505 mW lies inside the plan's estimate of 8.95 to 11.15 mW.

Not run here
------------

The other checks of this layout are run 044's. IR was measured in run 046.
The scan stitching was changed after this run (run 044's record), so the
release layout is a different one: its figures were recorded again in run
047, and the release runs are runs 048 and 049.
