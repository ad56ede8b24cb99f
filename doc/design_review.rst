=====================
Design review
=====================

The plan was reviewed once before design work, from the requirements and the
plan alone, by reviewers who had no part in it. They worked concrete cases
through it and reported only faults they could show. A second reading of the
plan and the requirements later added the cases at the end of the table. The
plan was fixed as below, and each row names the test or run that covers it.
The status column says what has been run so far.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Pass 2 formed ``P - k u'`` with ``k`` rounded, so words ``(i,j)`` and
       ``(j,i)`` rounded differently (``u0 = 3``, ``u1 = 5``, ``gamma = 1.5``
       LSB gives 10 and 9). The antisymmetric part grows by ``1/lambda`` an
       update and reaches 2^31 after about 88,000 updates at ``s = 12``.
     - serious
     - The shared unit returns ``r = 1/sqrt(gamma)``, ``v = u r`` is rounded
       once, pass 2 subtracts ``v[i] v[j]``, ``k = v r``. The ceiling test
       reads both diagonals, so it keeps the symmetry.
     - ``model/check_long.py`` checks exact symmetry over 100,000 updates;
       the bench's ``workload`` and ``shift8`` runs match the model bit for
       bit, and the datapath unit bench compares every ``P`` word after each
       update. Passed (sign-off run ``func1``).
   * - DR-2
     - At ``s = 4`` and 10 Hz the references are nearly collinear and ``|P|``
       reaches 2.4e10 by frame 1,000. With stimulation off the references stop
       and ``P`` doubles every 2,839 frames even at ``s = 12``.
     - serious
     - ``s`` from 8 to 14, saturating ``P`` writes, the ``1/lambda`` step only
       while both diagonals are below ``CEIL``, every channel inactive while
       the PLL is unlocked.
     - ``model/check_long.py`` at ``s = 8`` for 1 Hz, 100 Hz and stimulation
       off; the bench's ``stimstop`` and ``shift8`` runs. Passed.
   * - DR-3
     - The SPI domain was released by a synchronizer on ``spi_sclk``, which
       only toggles inside a transfer, so the first two bits after reset were
       lost.
     - serious
     - The shift logic is reset by ``rst_n`` low or ``spi_cs_n`` high, an armed
       flag drops a transfer already under way at release, and the interface
       gives 100 ns from ``rst_n`` release to the first ``spi_cs_n`` fall.
     - Bench runs ``resets`` and ``registers``: a transfer at the first allowed
       time after ``rst_n``, and ``rst_n`` released in mid-transfer at several
       edges. Passed.
   * - DR-4
     - A BIST start from SPI during a frame raised ``BIST_EN`` while a lane
       read bank 0; March C- left every word at 0, and ``P = 0`` is a fixed
       point, so no channel adapted again.
     - serious
     - BIST holds the datapath in soft reset, keeps ``MEN`` and ``BIST_MEN`` low
       around each ``BIST_EN`` change, the wrappers drive ``*_CLK`` and
       ``*_BIST_CLK`` from one net, and initialization runs after BIST.
     - Bench run ``bist``: BIST from SPI in mid-traffic and from
       ``bist_start``, then output compared with the model again. Passed.
   * - DR-5
     - In the first eight frames after any reset the blanking unit read
       delay-line words that no frame had written; in four-state simulation
       every later output is unknown.
     - serious
     - An initialization sequence (delay line flagged, ``P = P0 I``, weights and
       notch weights cleared, sine table written), and the first eight output
       frames are blanked.
     - The bench checks in the four-state simulator that no output is unknown
       after reset, and its ``blanking`` run covers a gap at start-up.
       Gate-level runs from random states come with the first sign-off run
       on a netlist.
   * - DR-6
     - With one receive word per channel, frame ``m+1`` overwrote frame ``m``
       before blanking read it (28 of 32 channels); with one transmit word,
       channels left after 9 or 10 frames.
     - serious
     - The blanking burst in the idle cycles after ``frame_done``, a staging
       buffer, and two transmit banks that swap at bit 192.
     - Every bench run that compares with the model checks that each channel
       leaves exactly ten frames after its input; ``FIGURE latency_frames``
       is 10.
   * - DR-7
     - A 48-bit accumulator wraps on one product once ``P[i][j]`` exceeds 2^30
       with full-scale references, and ``gamma`` goes negative.
     - minor
     - 54-bit accumulator.
     - Model check with a full-scale diagonal and all cosine references at full
       scale, and the datapath unit bench's stress vectors, which reach the
       saturations of ``P``, ``u32``, ``v`` and ``k``. The chip cannot be
       driven to a full-scale covariance from its pins (the ceiling holds the
       diagonal near 2^29), so the ``accfull`` case, which passes by hand, only
       reaches 2^46 and stays out of the sign-off runs.
   * - DR-8
     - With the delay-line and sine SRAMs in the side strips and the weights
       SRAM in the spine, a line across the core crosses 2,620 um of macro in a
       2,356 um core.
     - serious
     - The three small SRAMs lie along the north strip in MX, pins facing
       south.
     - The floorplan check in CI and the committed layout picture.
   * - DR-9
     - A 2.95 mm die leaves 297 um a side, but pads, seal ring and I/O cells
       need 320 um and the core ring about 40 um more.
     - serious
     - The die is the 53% core plus about 360 um a side.
     - The floorplan check of utilization and pad ring; the die area goal at
       RTL freeze.
   * - DR-10
     - A divide-by-25 falls 12 or 13 core cycles after its rise; sampling on the
       12th edge misses by about 0.29 ns at the slow corner with 10 pF.
     - minor
     - The bit clock is high for 13 cycles and data is sampled on the 13th
       edge, with ``-edges {1 27 51}`` and a multicycle of 13 (hold 12).
     - Sign-off timing of ``adc_sd*`` and ``ref_sd`` in ``func`` and ``bist``
       (after routing); the bench drives data valid only around the 13th edge;
       an assertion in ``frame_timer`` on the sampling phase.
   * - R2-1
     - With stimulation off the PLL reports unlock about 160 updates later;
       a frozen regressor keeps subtracting ``w' x`` with ``w`` still at 99%, so
       the output carries a false artifact of about 990,000 LSB until
       stimulation returns.
     - serious
     - Each history entry stores its lock flag; a frame is regressed only if
       all nine flags from its own time to the newest frame are set, and an
       inactive channel subtracts nothing in the regressor or the notch and
       updates nothing. The residual test unlocks within four frames.
     - Bench run ``stimstop`` against the model, whose output equals the
       blanked input once the channels are inactive, and the model's stop
       sweeps at 1, 10 and 100 Hz in ``model/check_long.py``. Passed.
   * - R2-2
     - The plan applied the ``1/lambda`` step while a row's own diagonal was
       below ``CEIL``. Word ``(i,j)`` is then scaled and ``(j,i)`` is not
       whenever one diagonal is below the ceiling and the other is not, which
       happens in normal operation as the diagonals leave ``P0 = CEIL``. With
       ``P[0][0] = 2^29 - 1``, ``P[1][1] = 2^29`` and ``s = 11``, one update
       leaves ``P[0][1]`` at 55,314,352 and ``P[1][0]`` at 55,287,357. Pass 2
       subtracts only the symmetric ``v v'``, so the difference stays and
       grows as in DR-1.
     - serious
     - The test reads both diagonals as pass 1 found them. Each lane keeps a
       below-ceiling flag for each of its rows from the diagonal word of pass
       1 (``rls_lane``), and ``rls_ctrl`` sends every pass 2 word the AND of
       its row's and its column's flags (``pair_next``).
     - Datapath unit bench on its stress vectors (``rls_unit_vectors.py DIR
       stress 12 5``), which compares every ``P`` word after each frame;
       3,988 of the 72,192 words written in its 282 updates have one diagonal
       below the ceiling and the other not. ``UNIT PASS`` at 62d8078. With
       the column's flag taken out of ``pair_next`` in a scratch copy, the
       same run gives ``UNIT FAIL: 24943 errors``, the first ``P[0][1] =
       034c07b0 expected 034b9e3d``. The steady vectors pass that copy,
       because there every diagonal leaves the ceiling in the same update.
   * - R2-3
     - A write of ``RLS_SHIFT`` that reaches the lanes during pass 2 splits the
       update. At ``s = 12``, a write of 8 after the first two groups leaves
       rows 0 to 7 rewritten with 12 and rows 8 to 15 with 8, while ``gamma``
       and ``k`` were formed with 12. Worked through the specification's
       arithmetic on frame 2 of the unit bench's steady vectors (channel 0),
       this puts ``P[1][14]`` at -3,235,882 and ``P[14][1]`` at -60,675,379
       after one update.
     - serious
     - ``spi_regs`` passes ``RLS_SHIFT`` to the datapath only in the copy
       that it takes at ``frame_done`` (``cfg_s``), and ``rls_ctrl`` takes
       ``s`` once, as a channel starts (``s_low``), for every lane op and the
       weight update of that channel. The channel in progress therefore keeps
       its ``s`` even when an overrun brings a new copy in mid-update. The
       interface asks for a soft reset after a change, because the unit of
       ``P`` moves with ``s``.
     - New bench ``tb/unit/rls_shift_write_tb.sv``, which wraps the datapath
       unit bench and in every full update changes ``cfg_s`` to another legal
       value at a step of pass 2, then puts it back three steps before the
       update ends. Every ``P`` and ``w`` word must still match the vectors.
       ``SHIFT PASS`` at 62d8078 on the stress and steady vectors (282 and
       287 updates). With ``lane_shift`` taken straight from ``cfg_s`` in a
       scratch copy of ``rls_ctrl`` it gives ``SHIFT FAIL`` (89,177 and
       98,595 wrong words), while the plain unit bench passes that copy,
       since it changes ``s`` only between frames. The copy at ``frame_done``
       is checked by ``tb/unit/ctrl_spi_tb.sv`` (``BENCH PASS``), which
       fails with ``MISMATCH cfg_s before frame_done: got 0000000a want
       0000000c`` when the copy is taken in every cycle.
   * - R2-4
     - A gap longer than eight samples closes after its first sample has
       left, and the plan gave no rule for it. A four-bit count that wraps
       takes a gap of 20 for a gap of 4, and the last four samples leave on a
       ramp from the good value 21 frames back (-50,382 to 1,552,601 where
       -584,710 is held). Bridging a run of 9 as well ramps the eight
       start-up frames after every reset from 0 to the first good sample
       (559,456 where 0 must leave, see DR-5).
     - minor
     - ``run`` saturates at 9, which means too long to bridge, and is 9 after
       every reset. Only a run of 1 to 8 starts a rewrite (``blanking``,
       ``fetch_gap`` and ``next_run``), so a longer gap leaves as the last
       good value, flagged.
     - Bench run ``blanking``, whose case holds gaps of 8, 9 and 20 samples
       and a start-up gap: ``BENCH PASS`` in the four-state simulator at
       62d8078 (60 frames checked). In scratch copies of ``blanking`` a count
       that wraps at 16 fails it on channel 16 (``output frame 42 ... is
       ff3b32, expected f713fa``, 4 frames wrong), and bridging a run of 9
       fails it from output frame 6 (25 frames wrong). The model's
       ``interpolation`` check in ``model/test_model.py`` fails when its gap
       is 9.

The plan's note that five lanes gain nothing over four stands: the
specification's row map gives five lanes four groups a pass, like four.

Release 1.1
===========

The lock test's noise floor (specification, Reference generator and Release
1.1 ECO) was read before the ECO was written, by a reviewer who had no part
in the change and got only the specification, the interface and the change
itself. The reviewer worked the cases below through a model of the lock test
written from the specification's arithmetic. Writes of ``STIM_FREQ`` and
``LOCK_MIN`` while locked, an SPI-domain reset alone and the stop at 1 Hz
with the cases' noise worked as specified. At 1, 10 and 100 Hz ``sh`` is 25,
251 and 2,563, so ``V`` is 255, 502 and 5,126, and no word overflows (the
largest ``least`` is 33,554,174, below 2^25). The gate tree of the layout
change gave ``max(least, 255)`` for all 2^26 values of ``least`` in every mix
of cell forms. The findings were fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R3-1
     - The host's rule ``LOCK_MIN >= 3.5 sigma / sin(w)`` ignores that ``V``
       is formed from ``sh``, which the sine table steps every 2^17 of
       ``STIM_FREQ``. At ``STIM_FREQ`` 393,215 (1.4648 Hz) ``sh`` is still
       25, and with 80.25 LSB rms the rule gives 488,284, so ``V`` stays at
       the floor of 255 where 281 is needed. 13 of 480 stops kept lock past
       four frames.
     - moderate
     - The specification and the interface state the rule on ``sh``:
       ``LOCK_MIN >= (ceil(3.5 sigma) 2^16 - 2^15) / sh`` at the lowest
       ``STIM_FREQ`` in use.
     - Model long check at 1.4648 Hz with 80.54 LSB rms and ``LOCK_MIN``
       737,936 from the rule on ``sh``: lock lost four frames after each of 48
       stops (``model/check_long.py``, group ``refgen``). With 490,037 from
       the old rule 15 of 480 stops kept lock past four frames (reported).
   * - R3-2
     - "About 650,000 LSB" at 1 Hz is the current that gains lock. Holding
       it needs ``|i| >= 667,157`` at the peaks without noise, and with
       58 LSB rms a current of 700,000 lost lock 689 times in 96 runs of four
       cycles. Each loss clears the fit and turns the channels off.
     - moderate
     - The specification gives both figures and says that a current between
       them locks and drops lock within each cycle.
     - Model long checks at 1 Hz with 58 LSB rms (``model/check_long.py``,
       group ``hold``): 800,000 LSB locks within a quarter cycle and never
       loses lock in 96 runs of four cycles, 1,200,000 LSB locks by frame 16;
       loss counts at 650,000, 700,000 and 750,000 LSB are reported (3, 723
       and 3).
   * - R3-3
     - For ``STIM_FREQ`` of 2^31 and above, ``SIN(STIM_FREQ >> 1)`` leaves
       the first half of the table and the specification's ``V`` and the
       chip's disagree.
     - minor
     - The interface states that ``STIM_FREQ`` is meant for 1 to 100 Hz and
       that the lock test is not specified from 2^31 up.
     - None needed; the band's ends are checked at 1 and 100 Hz by the
       model's ``band`` group.
   * - R3-4
     - The change cited a section Release 1.1 ECO that did not exist.
     - minor
     - The section was written.
     - Read in the specification.
   * - R3-5
     - Release 1.0's threshold of 3.95 Hz is really 4.39 Hz, because ``sh``
       steps with the table.
     - minor
     - The figure was taken out of the text.
     - Read in the specification and the interface.
   * - R3-6
     - The layout change moved every reader of ``least[7:0]`` but the scan
       inputs. Where synthesis holds ``least`` with a multiplexer from its
       own output, that load moves too, and the register loads the floor.
     - minor
     - ``flow/eco_lock_floor.tcl`` moves only the loads whose logic reaches
       no ``least`` register, keeps the one hold load of each bit, and stops
       on a load that reaches both.
     - The ECO configuration's ``equiv`` check, which found 8 of 10,331
       registers (``least[0]`` to ``least[7]``) differing on the first
       version of the script and passes since.
   * - R3-7
     - The script uses an XNOR as an inverter without checking that its
       other input is on its group's tie-low.
     - minor
     - The script stops unless that pin is on the tie-low net and the net is
       driven by the tie-low cell.
     - On a copy of release 1.0's final database with the second input of
       every spare XNOR moved to a net of its own, the script stops with
       ``spare_93_10/B is not on a tie-low net``. The ECO configuration's
       ``equiv`` and ``rtl`` checks prove the built function.
   * - R3-8
     - The interface did not say what a ``STIM_FREQ`` or ``LOCK_MIN`` write
       does to lock.
     - minor
     - The interface states that a write takes effect from the next run of
       the reference generator and clears neither the lock flag nor its
       counts, and that a ``LOCK_MIN`` of 0 no longer locks a zero current.
     - Bench run ``registers``, which switches ``LOCK_MIN`` under a 10 Hz
       current and checks ``STATUS.LOCKED`` frame by frame.

Release 1.2
===========

The gating of the scan outputs (specification, Test and Release 1.2 ECO) was
read by a reviewer who had no part in the change and got only the
specification, the interface and the change: the ECO script with its log,
the bench and constraint patches, the fault and the sign-off configuration.
The reviewer worked five cases through. In a functional run with both test
pins low each gate passes its tie-low input from power-up on, whatever the
chain's end holds, no functional load is cut, and both gate forms are
non-inverting. In shift and capture ``test_mode`` is 1 by case analysis, so
the chain's path through the gate is timed against the shift budget, and the
first bit after capture is on the pad at the capture edge. ``bist_done`` and
``bist_fail`` are untouched. Under reset in test mode the last flops are
cleared directly and both inputs of each gate are 0, so a ``test_mode``
change there cannot glitch a pad. The power goals agree with run 040's
instance table (43.09 - 3.53 = 39.56 mW, and 4.86 - 3.53 = 1.33 mW for the
pads). The findings were fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R4-1
     - Three gates tap one net of ``test_mode``'s tree (``net14300``) from
       287 to 543 um away, and ``net12476`` gains 1,186 um. These nets also
       lead to the select pins of the clock and reset bypass multiplexers,
       and no sign-off mode times their edges, since every mode holds
       ``test_mode`` by case analysis.
     - moderate
     - No change to the layout. The edges were measured with the pin free
       (``flow/report_test_mode.tcl``, ``make hold-test-mode``) and are far
       inside the library's 2.507 ns limit. The wire does not toggle in
       operation.
     - ``make hold-test-mode`` on run 041's database: the worst slew on the
       tree is 0.675 ns at the three far gates (0.280 ns on run 040's
       release 1.1 database),
       the bypass multiplexers' selects keep 0.038 to 0.042 ns, and
       ``net14300`` and ``net12476`` carry 212 and 308 fF. Sign-off
       ``electrical`` passes, run 041.
   * - R4-2
     - The script checked only the inverters after the gate and that the
       last flop's reset pin is connected. A chain end read from ``Q_N``, an
       odd count of inverters before the gate or a reset on a tie cell
       would leave ``scan_out`` high while ``rst_n`` is low in test mode.
     - low
     - The script now stops unless the pad follows ``Q`` through an even
       count of inverters in all, the flop's reset net is driven by other
       than a tie cell, and the flop is the last of its chain in the chain
       list of scan stitching. The DEF it writes is unchanged.
     - ``make hold-badinput``: with chain 0's last flop on a tie-low reset,
       the script stops with ``the reset of ... is tied off``.
   * - R4-3
     - The bench's new check sees only ``test_mode`` and ``scan_en`` low,
       the state of every bench run. A gate on ``scan_en`` in place of
       ``test_mode`` would pass it, the fault and the scan shift run, which
       reads the chains only after ``scan_en`` has risen.
     - low
     - A gate-level bench of its own in the bench patch
       (``tb/gate/scan_out_hold_tb.sv``, ``make gate-scan-out``) holds reset
       in test mode, shifts with ``test_mode`` low and ``scan_en`` high, and
       compares each ``scan_out`` with its chain's last flop in shift and
       just after each capture edge.
     - ``make gate-scan-out`` passes on release 1.2's final netlist in
       ``make signoff`` (runs 041 and 042). It fails on release 1.1's
       (``make hold-gate-badinput``) and on a copy of release 1.2's with one
       gate's select on ``scan_en``, and the fault ``scan_out_hold_scan_en``
       builds such a netlist (verification document, Release 1.2).
   * - R4-4
     - The specification listed a BIST run in test mode, where the soft
       reset is bypassed, so the datapath would not be held in reset, and no
       mode signs that state off.
     - low
     - The specification and the interface state that BIST runs with
       ``test_mode`` low.
     - Read in both documents.
   * - R4-5
     - The documents placed the gate beside the last flop. It sits at the
       nearest spare group, 43.6 to 151.1 um from the branch's driver, which
       for chains 1, 3 and 4 is a buffer that keeps toggling for its other
       loads. The gate's MUX2 now drives the existing wire to the pad, up to
       1,121.6 um. The script also leaves the used spares without
       ``dont_touch``.
     - note
     - The specification says where the gate sits and which buffers stand
       still. The wire to the pad is timed in mode ``shift`` (+20.74 ns at
       the slow corner in the flow's routed timing, 0.34 ns less than
       release 1.1). The used spares are ordinary cells from here on, as
       after release 1.1.
     - Sign-off ``slack`` in mode ``shift`` (+21.262 ns at the slow corner),
       runs 041 and 042.

Release 2.0
===========

The plan of release 2.0's finer clock gating (``doc/release_2_0_plan.rst``)
was read before any RTL by a reviewer who had no part in it and got only the
specification, the interface document, run 042's power tables and the plan.
The reviewer worked through missed loads (mode change, a frozen channel, an
SPI write during a frame, resets in mid-frame), scan shift and capture
through gates under gates, BIST from SPI and from the pins, the enable paths
at the slow corner, hold at the fast corner and the power estimate. Three
cases held up as planned: a write in the cycle of ``frame_done`` still
reaches the copies one frame later, the asynchronous resets clear every flop
without a clock, and ``scan_en`` opens both levels of a nested gate in shift
while each latch follows its enable in capture. The enable budget at the
slow corner came to about 8.0 ns, against 2 to 3 ns for the deepest enable.
The plan was fixed as follows before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R5-1
     - The sequence registers of ``rls_ctrl`` (C3) are written under
       ``frame_seen``, ``overrun``, ``restart`` and the unused state code 3,
       but C3's enable named only some of them. A ``frame_done`` in the
       middle of channel 31 would have lost ``STATUS.OVERRUN``.
     - high
     - Every gated register has one load wire, the OR of all its write
       conditions, with every assignment under it, and the gate's enable is
       that wire. C3's covers ``frame_seen``, ``state == WAIT`` and the last
       step of a running state (``state[1]``, so code 3 is included).
     - The bench, 16 of 16 items on the RTL (sign-off ``bench``). The
       load-to-enable rule holds by construction and was read in the RTL. No
       formal proof was run (R5-7).
   * - R5-2
     - F8 named ``init_busy``, a notch step and ``notch_moved``, but not
       refgen's own SRAM accesses after ``frame_done``, so its table reads
       would have been lost.
     - high
     - F8's enable takes refgen's own sequence steps, ``init_busy``,
       ``notch_moved`` and ``ram_en``, the last so that ``ram_en`` and
       ``ram_we`` fall back to 0 after the initialization.
     - The bench, and the class B assertion in refgen, which fired on three
       copies with a term left out. Gate duty 7.98% against the plan's 8.5%.
   * - R5-3
     - ``if (x_load)`` on the SRAM read registers would put a multiplexer
       between each SRAM's ``DOUT`` and ``dout_q``, on the read path that
       leaves 1.0 ns for wire and skew.
     - high
     - Class B registers keep no ``if``. ``DOUT`` still drives ``dout_q``'s
       D alone, and a gate stuck open loads the register every cycle as in
       release 1.2.
     - The RTL, read. Sign-off ``slack`` on the release layout: +0.857 ns
       at the slow corner in every mode (run 047), against +0.884 ns in
       release 1.2.
   * - R5-4
     - A BIST run holds ``dp_rst_n`` low, so a read register on that reset
       would never load ``dout_q`` during the March test.
     - moderate
     - The wrappers' ``read_q`` flops have no reset and take the BIST
       port's read as well as the functional one.
     - The bench's ``bist`` run, and the wrappers' assertion, which fired on
       a copy without the BIST read term.
   * - R5-5
     - Class B registers held their reset value where release 1.2 reloaded
       them one cycle after reset (``recip_gamma``), and the claim rested on
       the SRAM models.
     - moderate
     - Their enables take the first cycle after reset (a ``settled`` flop
       per module), and an assertion in the RTL fires whenever such a
       register's input differs from it while its gate is shut. The SRAM's
       hold of ``DOUT`` between reads was read in the kit's models, and not
       in a datasheet.
     - The bench on the RTL: no assertion fired in any of the twelve runs,
       resets, soft reset and BIST included. Each assertion fired on a copy
       with a term left out.
   * - R5-6
     - The BIST gate's claim that every BIST register holds its value while
       idle was unsupported after a run ends.
     - moderate
     - The enable also takes BIST busy one cycle late.
     - The bench's ``bist`` run, and ``make gate-bist`` on the final
       netlist.
   * - R5-7
     - A missed load in a case that the bench never reaches (overrun, state
       code 3, an SPI clear meeting a longer update) would pass every
       listed check.
     - moderate
     - One load wire per register (R5-1) makes load-to-enable hold by
       construction. The class B assertions cover the other direction in
       every bench run. A formal proof of both was not run.
     - Open: no formal check (README, Open).
   * - R5-8
     - Leaves under two gates arrive early at the fast corner, where the
       builder does not balance, against release 1.2's +0.088 ns hold.
     - moderate
     - Hold is repaired at both corners in the flow and judged by sign-off
       at every corner and mode. The tapeout check reports the spread at
       both corners.
     - Sign-off ``slack`` on the release layout: hold +0.032 ns at the
       fast corner, +0.061 ns typical, +0.101 ns slow, in every mode (run
       047), against +0.088 ns at the fast corner in release 1.2. The
       tightest path runs from a blanking command register behind its new
       gate to the blanking SRAM's data input. Tapeout check: fast spread
       0.105 ns (run 047's build).
   * - R5-9
     - A frozen channel runs the 24-step path, with no passes and no notch
       update, which each enable must cover.
     - low
     - Each ``rls_ctrl`` enable was checked for the 24-step and the 174-step
       channel (``running`` and ``state[1] && last_step`` terms).
     - The bench's ``blanking`` run.
   * - R5-10
     - A gate under a gate adds about 0.2 ns, which could move the tree's
       arrival past the 2.7 ns of the port budgets.
     - low
     - The builder takes the extra gate from the branch above. The arrival
       is judged by the tapeout check, and the budgets are derived again
       only if it leaves 2.2 to 2.7 ns.
     - Tapeout check on the release layout: 2.377 to 2.572 ns at the slow
       corner, spread 0.195 ns, with a delay cell before the north tap
       (run 047's build; 0.173 ns on run 043's layout).
   * - R5-11
     - The estimate took a leaf share of 0.3 to 0.5 uW a flop where the
       tables give 1.3 uW, counted each gate at its idle cost, and left out
       the hold multiplexers.
     - low
     - The plan states the range from both leaf shares (8.95 to 11.2 mW).
       The sign-off power run is the measure.
     - Sign-off ``power`` on the release layout: 28.99 mW against release
       1.2's 39.55 mW, a saving of 10.57 mW inside the estimate (run 047;
       integration notes, Finer clock gating, measured).

Release 3.0
===========

The plan of release 3.0's compact outline (``doc/release_3_0_plan.rst``) was
read before any placement by a reviewer who had no part in it and got only
the specification, the interface document, the plan and release 2.0's run
records (runs 043 to 049). The reviewer worked through routing capacity in
the lane channels, spine and north channel, the west-to-east crossing and
the broadcast, the north tap and release 2.0's thinnest hold path, the drop
at the core's corners, pad pitch and TM2.bR, spares and decap, and the scan
chains after a new placement. Three cases held up as planned: the outline's
arithmetic (75 steps, a die of 8.96 mm2, a start of 67.1%), the pad pitch
with TM2.bR (bond pads 37 um apart on the south side, the ring's 5 um gap as
in release 2.0), and decap (about 92% expected). The plan was changed as
follows before the trial, and each row names the run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R6-1
     - The north channel and strip have 482,000 um2 of room for release
       2.0's 395,000 um2 of cells there (82%), and the channel's horizontal
       tracks fall from 547 to 232 a layer.
     - high
     - The trial runs the review's tall outline (core 2,250.24 x
       2,298.24 um, die 8,999,424 um2, north channel 147.43 um) beside the
       square, and the outline with the lower north density and no gcell
       over capacity is taken.
     - Run 050 (trial, both outlines): ``flow/unit_regions.py`` on the
       routed placement.
   * - R6-2
     - The strips beside row 1 cannot take the north's cells at "about
       49%", and the plan had no table of each unit's region and density.
     - high
     - The plan gives each region's room, and the trial measures each
       unit's region and each region's density.
     - Run 050: region densities from ``flow/unit_regions.py``, and the
       global route's overflow at the channel mouths.
   * - R6-3
     - Horizontal capacity on the lower metals across the field falls by a
       third, and the plan gave no demand for the lane channels and spine.
     - medium
     - Judged at the trial's global route with release 2.0's layer
       adjustments unchanged.
     - Run 050: gcell edges over capacity after the global route, and the
       congestion map.
   * - R6-4
     - The west-to-east crossing is about 136 um shorter, not 272 um, and
       cells that leave the north lengthen the broadcast and blanking's
       paths to its SRAM.
     - medium
     - The plan's figure is corrected. The trial lists the worst setup
       paths at placement and global route.
     - Run 050: placed setup in func and bist, and setup at global route,
       beside release 2.0's +0.704 and +0.497 ns.
   * - R6-5
     - Release 2.0's +0.032 ns hold into the blanking SRAM comes from the
       north tap's delay cell, which makes the SRAM clock 0.095 ns later
       than the register's (run 047). The trial times only setup.
     - high
     - ``flow/report_sram_hold.tcl`` reports hold on every input pin of the
       three north SRAMs, at global route and on the final database, with
       the worst path's launch and capture clocks.
     - Run 050: at least +0.05 ns on every pin at global route. The final
       layout's report and sign-off hold at the fast corner.
   * - R6-6
     - Release 2.0's slow spread was 0.195 ns, every tap's load changes, and
       the delay cell before the earliest tap must be chosen again.
     - medium
     - ``CLOCK_TAP_DELAY`` stays on for release 3.0, so the balance stage
       tries its cells on the new tree. The plan gives each tap's band.
     - Run 050: each tap's direct clock pins. The tapeout check's spread
       at both corners and the arrival at the final layout.
   * - R6-7
     - The drop's worst points in release 2.0 were local, at rails beside
       macros with no via up (PDN-0257), not in the middle of the core, and
       the plan had no supply pad map.
     - low
     - The plan gives the supply pads' distances and drops the claim.
     - Run 050: PDN-0257 count at the grid stage. Sign-off ``ir`` at the
       final layout, 1.6% or less per rail.
   * - R6-8
     - The pad gaps of 26.99 um and half gaps of 13.49 um are not sums of
       the kit's I/O fillers.
     - note
     - The floorplan rounds every pad to a whole micron, which the 1 um
       filler completes (``pads.txt`` lists the positions).
     - Sign-off ``drc`` and ``lvs`` on the merged GDS, and the tapeout
       check's TM2.bR count.
   * - R6-9
     - Scan chains are stitched again by location, and run 044 showed that
       a new order can break the scan output run.
     - medium
     - ``SCAN_RESET_FIRST`` and ``SCAN_OUT_GATE`` stay on for release 3.0,
       and the record rows are taken from release 3.0's own layout before
       the release run.
     - ``gate-scan`` and ``gate-scan-out`` on the final netlist in ``make
       signoff``, and the record check of the release run.
   * - R6-10
     - The final utilization has 1.13 points of margin, and release 2.0's
       checks hold the final layout to 57%, below release 3.0's start.
     - medium
     - With ``COMPACT_OUTLINE`` the tapeout check holds the final figure to
       four points above the scan netlist's, and the configuration is
       ``signoff/hoylake_3_0.toml``.
     - The tapeout check's utilization lines at the final layout.
   * - R6-11
     - The plan did not state the spare groups' pitch.
     - low
     - The spares stage keeps its pitch of 180 um and its reach of 200 um.
     - The tapeout check's spares and decap lines.
   * - R6-12
     - Turned by 90 degrees, a small SRAM fits in a strip, and the delay
       line beside blanking would free about 58,000 um2 of the north.
     - low
     - The plan gives the reason to keep them north and names the turned
       delay line as the fallback.
     - None, unless both outlines fail the trial.
   * - R6-13
     - Slips: release 2.0's widths, the east overhang, the lane channels'
       density, "a third", the stack of 2,393 um not derived.
     - low
     - Corrected in the plan.
     - None.
   * - R6-14
     - Power was not mentioned.
     - note
     - The netlist is release 2.0's, and the trunk and many nets are
       shorter. About 29 mW is expected.
     - Sign-off ``power`` with the goals of 32.0 and 1.4 mW.
