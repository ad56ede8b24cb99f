=========================
Hoylake-ARF verification
=========================

The chip testbench ``hoylake_tb`` treats ``hoylake_chip`` as a board would. It
drives the ADC, reference and SPI pins, receives the host ports, and judges
only what it sees at the pins. It was written from the specification and the
interface document, not from the RTL. Expected samples come from the
reference model through the cases in ``tests/cases/``, and every other
expectation is a rule of the interface document that the bench checks
directly.

Each run is one ``+test=NAME``. A run ends with ``BENCH PASS`` as its last
line, or with ``BENCH FAIL`` and an ``$error`` when anything was wrong. Every
run has a watchdog sized to its length, so a chip that stops sending frames
fails instead of hanging.

Bench files
===========

=========================  ==================================================================
file                       content
=========================  ==================================================================
``tb/hoylake_tb.sv``       top: clock, reset, the chip as ``dut``, the model-case runs and the
                           helpers that the other runs share
``tb/run_registers.svh``   the ``registers`` run
``tb/run_resets.svh``      the ``resets`` run
``tb/run_restarts.svh``    the ``softreset`` and ``bist`` runs
``tb/frame_io.sv``         ADC and reference sources, host receiver, case files, the check
                           of every output frame and the latency measurement
``tb/frame_monitor.sv``    frame and bit count, bit clock and frame sync waveform, idle
                           ``host_sd``, outputs in reset, unknown outputs
``tb/spi_master.sv``       SPI master, mode 0 at 10 MHz, with the 100 ns spacing rules
``tb/bench_pkg.sv``        register map, reset values, interface timing, error count
``tb/files.f``             file list for the four-state simulator, with the kit's models
=========================  ==================================================================

How the pins are driven
=======================

The clk period comes from ``+period_ns`` (9.434 ns at sign-off). Each run
starts with ``rst_n`` high for about three cycles, so that gate-level runs
start from their random state with a running clock, and then pulls it low for
exactly 100 ns, the minimum length in the Resets table.

The sources act like the ADCs. They follow ``adc_bclk`` and ``adc_fs``, change
their data just after the rising bit clock edge, and hold the real bit only
from 12.5 to 13.5 clk cycles after that edge. For the rest of the bit period
they drive its complement, and in bits 192 to 264 they drive noise. A receiver
that samples on any clk edge other than the 13th therefore reads wrong data
(DR-10). In frames that carry no case, the sources send a pattern with no
current and noise in reference slots 2 to 7 and flag bits 1 to 23, so every
sample must pass through, and a receiver that reads the ignored bits shows up
as wrong output.

The host receiver samples ``host_sd`` on the falling bit clock edge, as the
interface document says the host does. Frame numbers in the bench count
frames from the first reset on and keep counting across later resets.

The SPI master keeps ``spi_cs_n`` high for exactly 100 ns between transfers
and starts the first transfer exactly 100 ns after ``rst_n`` rises, so every
transfer after a reset or a cut transfer is at the first allowed time.
``spi_sclk`` is low whenever ``spi_cs_n`` changes, so ``spi_cs_n`` rises at
the earliest as ``spi_sclk`` falls after the last edge. Reads sample
``spi_miso`` just before each rising edge. Some checks need a transfer at a
given time: a write whose 40th edge lands a given number of cycles after
``frame_done``, or a read whose sampling window (edges 8 to 16) lies just
before or after an event. The runs place such transfers from the frame timing
and fail if the master could not start one on time.

Case alignment
==============

Case frame 0 goes in on the first frame taken in. After ``rst_n`` that is the
second whole frame. The datapath is released on the third clk edge after
``rst_n`` rises and the initialization ends 1,027 cycles later, while the
first whole frame starts only 25 cycles after the release. Output frame ``n``
of the case is compared with bench frame ``base + n``, so the ten-frame
latency is part of every comparison. Register writes of ``regs.hex`` start at
the first allowed time after ``rst_n`` and must land before the first taken
frame's ``frame_done``. A case without writes gets a read of ``ID`` there
instead.

After a soft reset or a BIST run the first frame taken in is the first one
that starts after the initialization. The bench knows when the initialization
ends to within the time a write takes to cross into the clk domain:

==============================  ===============================  =================================
datapath restart                release                          initialization ends
==============================  ===============================  =================================
write clearing ``SOFT_RESET``   clk edge after the write takes   1,028 to 1,034 cycles after the
                                effect, which is within six      write's 40th edge
                                cycles of its 40th edge
end of a BIST run               clk edge after ``bist_done``     1,028 cycles after ``bist_done``
                                rises                            rises
==============================  ===============================  =================================

A run fails if a frame starts inside that window, because the frame that the
chip restarts on would then be unknown. The bench allows six cycles for a
soft reset or BIST start to take effect after the 40th edge of its write or
the rise of ``bist_start``, which the interface gives for a write and which
also covers the pin's two synchronizer flops. From the next rising bit clock
edge ``host_sd`` must be zero,
and every output frame after the one in which it landed must be zero up to
ten frames after the restart frame. From there the case's output is compared
again from its tenth frame, with the case's input replayed from the restart
frame. A frame whose data bits were all sent before the stop is compared
whole.

Checks in every run
===================

========================================  =====================================================
check                                     rule
========================================  =====================================================
bit clock                                 high exactly 13 and low exactly 12 clk cycles, first
                                          rise on the third rising clk edge after ``rst_n``
                                          rises
frame sync                                high in bit 264 only, 265 bits a frame, the first
                                          bit period after ``rst_n`` is bit 264
host side                                 ``host_bclk`` and ``host_fs`` equal the ADC side
launch                                    ``adc_fs`` and ``host_sd`` change only in the time step
                                          of a rising bit clock edge
idle bits                                 ``host_sd`` is 0 in bits 192 to 264
outputs in reset                          every output, ``scan_out`` included, is low while
                                          ``rst_n`` is low, checked as ``rst_n`` falls and at
                                          every change of an output
``spi_miso``                              0 outside read data: with ``spi_cs_n`` high, in
                                          writes, before edge 17 of a read, and in every
                                          transfer that ``rst_n`` cuts
``host_sd`` after a stop                  0 from the first rising bit clock edge after a soft
                                          reset or BIST start takes effect
unknown outputs                           no output but ``scan_out`` is unknown after the first
                                          reset, checked on every change and every bit clock edge
                                          (four-state simulator only)
latency                                   in every run with a case, each channel's good input
                                          of the first 16 frames taken in comes out exactly 10
                                          frames later and at no other lag
========================================  =====================================================

``scan_out`` is left out of the unknown check, because outside reset it
carries the last flop of a scan chain, which the interface does not give.
The first bit clock rise is not judged after a release of ``rst_n`` in the
time step of a clk edge, because the simulator then decides which of the two
comes first.

Runs
====

Results are from the bench of this commit on the RTL of commit ``4bc7be3``.
Verilator times are the run times in ``signoff run signoff/hoylake.toml -j 4
--only design,bench --out build/signoff/tb2-bench``, which passed all eight
runs and reported ``rtl_simulation_s=20.268`` for them together. Four-state
times are for the simulator named in ``tools/`` on ``tb/files.f``, top
``hoylake_tb``, seed 1, ``+test=NAME +period_ns=9.434``, for the whole command
with a warm compile cache. The table describes release 1.0's bench. Release
1.1 changes ``stimstop``, ``stimstop1hz``, ``registers`` and the ``accfull``
case, and adds three runs (see Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 10 9 9

   * - run
     - what it checks
     - covers
     - result
     - Verilator
     - four-state
   * - ``workload``
     - The ``workload`` case, 160 frames, all 32 channels bit for bit. Reads
       ``CONFIG``, ``UPDATE_CYCLES`` and ``FRAME_CYCLES`` at the end and prints
       ``FIGURE update_cycles``, ``lanes``, ``frame_cycles`` and
       ``latency_frames`` (174, 4, 5,593 and 10 on the RTL of commit
       ``4bc7be3``). ``OVERRUN`` must be clear, and ``FRAME_CYCLES``
       must hold at least 32 full updates, because the later frames of the
       case update every channel back to back. This run gives the activity
       for power.
     - DR-1, DR-6, DR-10
     - pass
     - 4.4 s
     - 11.0 s
   * - ``blanking``
     - The ``blanking`` case bit for bit. The bench first checks that the case
       holds gaps of exactly 8 and 9 samples, a gap at start-up, both
       full-scale codes and a flagged frame.
     - DR-5
     - pass
     - 1.7 s
     - 3.5 s
   * - ``stimstop``
     - The ``stimstop`` case bit for bit, with ``STATUS`` read late in every
       frame. ``LOCKED`` must rise and then fall after the stop, and while it
       reads 0 the good samples of that frame and the eight before it must
       leave unchanged, so the channels subtract nothing. Release 1.1 checks
       the stop more strictly (see Release 1.1, Lock cases).
     - DR-2, R2-1
     - pass
     - 4.0 s
     - 9.5 s
   * - ``stimstop1hz``
     - Release 1.0's ``stimstop1hz`` case, 170 frames of a 1 Hz current with
       ``STIM_FREQ`` = 268,435 and ``LOCK_MIN`` = 517,141 written, bit for
       bit, with ``LOCKED`` followed as in ``stimstop``. This run came after
       the figures above, so its result and time are those of run 039.
       Release 1.1 replaces the case (see Release 1.1, Lock cases).
     - DR-2
     - pass
     - 3.5 s
     -
   * - ``shift8``
     - The ``shift8`` case, which writes ``RLS_SHIFT`` = 8 at the first
       allowed time, bit for bit, and reads the write back.
     - DR-1, DR-2
     - pass
     - 3.5 s
     - 8.6 s
   * - ``registers``
     - Pattern traffic with no current, so every output frame from the tenth
       must carry its input. Reset value of every register, ``STATUS`` = 0
       and ``FRAME_COUNT`` = 0 in the first transfer. Read and write of every
       field, ``RLS_SHIFT`` clamping (0, 7, 15, 0x109, 0x80000008,
       0xFFFFFFFF), bits outside the fields read 0 after all-ones writes to
       ``PLL_GAIN``, ``LOCK_MIN`` and ``NOTCH_MU`` and a write of 0xFFFFFFFC
       to ``CTRL``, writes to read-only registers ignored, ``UPDATE_CYCLES``
       and ``FRAME_CYCLES`` cleared by a write, ``FRAME_CYCLES`` at least 32
       times the 24 cycles of an inactive channel after the next frame, nine
       unlisted addresses read 0 and change no register, writes cut at edges
       1, 8, 20 and 39 write nothing, a read cut at edge 30, bits after the
       40th ignored. A write of ``LOCK_MIN`` = 0 must make ``LOCKED`` rise at
       the 16th ``frame_done`` after it, and restoring it must make
       ``LOCKED`` fall at the 4th, so a configuration write takes effect
       within one frame. ``FRAME_COUNT`` counts one a frame. Bits 31 to 6 of
       ``STATUS`` read 0 in every read of it, in this run and the others.
       Release 1.1 replaces the lock checks (see Release 1.1, Registers
       run).
     - DR-3
     - pass
     - 0.7 s
     - 2.0 s
   * - ``resets``
     - ``rst_n`` at 100 ns from the start state, and alone in mid-traffic, each
       followed by a transfer at the first allowed time and the case compared
       again. Transfers whose ``spi_cs_n`` fell before ``rst_n`` rose, released
       after edge 10, after edge 39 and before edge 1, and one wholly inside a
       long reset, are ignored. ``rst_n`` in each of the 8 clk cycles after the
       40th edge of a write and after the 8th edge of a read loses that
       transfer and leaves the next one intact. ``spi_cs_n`` high alone at
       edge 20, and rising as ``spi_sclk`` falls after the 40th edge or up
       to 6 cycles later, which must keep the write. Then all three resets
       together in mid-traffic: soft reset set (``host_sd`` zero from the
       next bit), ``rst_n`` falling as ``spi_cs_n`` rises in the middle of a
       write, then the case compared for 32 frames.
     - DR-3, DR-6
     - pass
     - 1.2 s
     - 3.6 s
   * - ``softreset``
     - The ``blanking`` case in traffic. ``FRAME_COUNT`` reads 4 when sampled
       ending 10 cycles before the fifth taken frame's ``frame_done`` and 6
       from 10 cycles after the sixth one's. Two soft resets follow, each
       set by a write landing in the blanking burst (40 and then 42 cycles
       after ``frame_done``) and cleared by a second write, with ``STATUS`` =
       0 read in between and the case compared for 32 frames after each
       restart. The first is cleared 600 cycles before a frame starts, so that
       frame is ignored and the next one taken. ``CTRL`` reads 0 and
       ``STATUS`` is still 0 when sampled until 20 cycles before the
       initialization ends. ``FRAME_COUNT`` = 4 four frames after the restart.
       The second is cleared 1,037 cycles before the second frame after it
       starts, which is 3 cycles after the latest end of the initialization,
       so that frame is taken. ``STATUS`` reads 1 from 20 cycles after that
       end.
     - DR-5, DR-6
     - pass
     - 1.6 s
     - 4.3 s
   * - ``bist``
     - BIST started from SPI just after ``frame_done`` in mid-traffic.
       ``BIST_START`` reads 0, ``STATUS`` reads 0x4 (``BIST_BUSY`` alone), a
       second request from SPI and one from the pin are ignored, the run
       takes 10,240 to 10,306 cycles from the 40th edge (10,255 measured),
       ``bist_fail`` stays 0, and ``STATUS`` reads 0x8 with ``BIST_RESULT`` = 0
       after it. The output is zero until ten frames after the restart and
       then matches the case restarted for 60 frames, which reaches the
       regressed output frames (from output frame 51 of the case). Then, with
       ``STATUS`` = 0xB (locked), BIST from a ``bist_start`` pulse of three
       cycles in the middle of slot 4: ``host_sd`` is zero from the next bit,
       ``bist_done`` falls, a request from SPI is ignored, ``STATUS`` reads
       0x4, the run takes 10,240 to 10,306 cycles from the pin's rise (10,255
       measured), and the case is compared again for 32 frames.
     - DR-4, DR-5
     - pass
     - 3.1 s
     - 8.7 s
   * - ``accfull``
     - The ``accfull`` case, 440 frames, bit for bit. Not in the sign-off list
       (see below). Run by hand with the same Verilator build. Release 1.1
       changes its current (see Release 1.1).
     - DR-7
     - pass
     - 11.5 s
     -

Sign-off entry
==============

The bench entry of ``design.json``::

    "bench": {"top": "hoylake_tb",
              "files": ["tb/bench_pkg.sv", "tb/spi_master.sv", "tb/frame_monitor.sv",
                        "tb/frame_io.sv", "tb/hoylake_tb.sv"],
              "inc": ["tb"], "data": ["tests/cases"], "timescale": "1ns/1ps", "seconds": 30,
              "plusargs": ["+test=workload", "+test=blanking", "+test=stimstop", "+test=stimstop1hz",
                           "+test=shift8", "+test=registers", "+test=resets", "+test=softreset",
                           "+test=bist"]}

The ``resets`` and ``bist`` runs replay the ``workload`` case and the
``softreset`` run the ``blanking`` case. ``+case=NAME`` picks another, and
``+cases=DIR`` reads the cases from another folder. Release 1.1's entry is
written by make (see Release 1.1, The patched copy).

Unit benches
============

The benches in ``tb/unit`` drive a single group of the chip from its own
ports and check it in more depth than the chip bench can from the pins. They
were written for release 1.0's RTL and run on ``rtl/``. Release 2.0's RTL
(``release2/rtl``) adds ``scan_en`` ports to several units, among them
``spi_regs``, ``frame_timer``, ``cov_store``, ``rls_ctrl`` and the SRAM
wrappers. The benches connect their units by named ports and leave those new
ports open, so release 2.0 is not their target.

Benches
-------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bench
     - top and design
     - runs and pass rule
   * - ``ctrl_core``
     - ``ctrl_core_tb``, ``hoylake_core``
     - SPI access, initialization, soft reset and BIST from the register and
       from the pin, a BIST with stuck read bits, and the SRAM enables around
       every ``BIST_EN`` change. ``BENCH PASS``.
   * - ``ctrl_mbist``
     - ``ctrl_mbist_tb``, ``mbist`` and ``reset_ctrl`` with the eleven SRAM
       wrappers
     - Three BIST runs among random traffic, one with a stuck bit and upset
       words. ``BENCH PASS``.
   * - ``ctrl_reset``
     - ``ctrl_reset_tb``, ``reset_sync``, ``reset_ctrl``, ``init_seq``
     - Reset release, soft reset, BIST hold and test mode. ``BENCH PASS``.
   * - ``ctrl_spi``
     - ``ctrl_spi_tb``, ``spi_regs``
     - Register map, clamps, control pulses, the copies taken at
       ``frame_done``, write latency and transfers cut by ``rst_n``.
       ``BENCH PASS``.
   * - ``front``
     - ``front_tb``, ``frontend``
     - The 14 cases of ``front_case.py suite``, each with its own plusargs.
       Each run must give ``BENCH PASS``, and ``front_case.py check`` must
       then find its log equal to the model.
   * - ``rls_engine``
     - ``rls_engine_unit_tb``, ``rls_engine``
     - Steady and stress vectors, and the frame restart (``+overrun``) on the
       steady vectors. Every ``P`` and ``w`` word is compared after each
       frame. ``UNIT PASS``.
   * - ``rls_shift_write``
     - ``rls_shift_write_tb`` around ``rls_engine_unit_tb``
     - ``RLS_SHIFT`` changed in pass 2 of every full update, on the steady and
       stress vectors. ``SHIFT PASS``.

Running them
------------

``make unit`` runs every bench in turn, each in its own folder
``$(BUILD)/unit/NAME``, prints one line per bench with its result and time,
and fails if any bench fails. ``make unit-NAME`` runs one bench. A run
passes only on exit 0 with the bench's pass line in its log, so a missing
file, a compile error, a crash, an ``$error``, a time-out (600 s a run) or a
log without the pass line fails the bench.

The control benches have no file list of their own. They take the design
files and kit models of the chip bench's ``tb/files.f``, without its bench
files. The periphery and datapath benches use ``front_files.f`` and
``rls_unit_files.f``. The datapath vectors are written by
``rls_unit_vectors.py`` in each bench's folder: ``steady 12 1`` (288 full
updates) and ``stress 12 5`` (282 full updates, the set of design review
R2-2). ``UNIT_RTL`` names another RTL folder for all the benches.

``make unit-badinput`` copies the RTL into ``$(BUILD)/unit/badinput`` and
makes ``spi_regs`` take its datapath copies in every cycle instead of at
``frame_done``. It passes only if ``ctrl_spi`` then fails with its
``cfg_s`` check.

Results
-------

``make unit`` on the RTL and benches of commit ``ae57666`` passed all seven
benches in 48 s. Times are those that the target printed for each bench,
compilation included.

===================  ======  ======  =====================================================
bench                result  time    figures
===================  ======  ======  =====================================================
``ctrl_core``        pass    1.5 s
``ctrl_mbist``       pass    0.2 s   run 1 busy for 10,252 cycles
``ctrl_reset``       pass    0.1 s
``ctrl_spi``         pass    0.1 s   write latency 4 clk cycles
``front``            pass    43.6 s  14 of 14 cases, 4,084 to 13,464 values compared a case
``rls_engine``       pass    1.6 s   384 channel updates compared a run, 174 update cycles
``rls_shift_write``  pass    1.3 s   288 and 282 updates with ``RLS_SHIFT`` changed
===================  ======  ======  =====================================================

``make unit-badinput`` passed: ``ctrl_spi`` ended with ``BENCH FAIL 5
errors``, the first ``MISMATCH cfg_s before frame_done: got 0000000a want
0000000c``. On copies of the RTL with a file removed, with a syntax error
and with the notch's weight step halved, the benches concerned failed as
well, the last in the model check of ``front``.

The kit's SRAM models report ``$hold`` timing checks in every ``front`` run,
900 lines a log, because ``front_files.f`` does not define ``FUNCTIONAL`` and
the zero-delay RTL changes the SRAM inputs in the time step of the clock
edge. The bench and the model check pass regardless.

The benches were also tried once by hand on release 2.0's RTL
(``UNIT_RTL=release2/rtl``), where five passed and two failed: ``ctrl_core``
on release 2.0's read-data assertion in the SRAM wrappers, although it printed
``BENCH PASS``, and ``front`` in the model check of its case ``amplitude_step``
(138 of 13,464 values, from frame 159). That run is not part of the target,
and the causes were not looked into further.

Release 1.1
===========

Release 1.1 gives the lock test of ``refgen`` a floor of 255 on ``V``
(specification, Reference generator and Release 1.1 ECO). The tree in the
repository still builds and verifies release 1.0, and the sections above and
below describe that release. This section gives what changes for release 1.1
and what was run on it.

The patched copy
----------------

The ECO's changes to the RTL, the bench, the model and the cases are one
patch, ``eco/lock_floor.patch``. ``make eco-tree`` copies the tree to
``build/eco/tree``, applies the patch there, and has ``eco/design_json.py``
write ``build/eco/design.json`` with every path pointing into the copy. The
sign-off command runs the bench from the project's root, so each run also gets
``+cases=build/eco/tree/tests/cases`` and reads the patched cases instead of
the frozen ones. The ECO configuration ``signoff/hoylake_eco.toml`` reads this
design file, and its runs are named ``test=NAME,cases=cases`` in the sign-off
logs.

======================== ==============================================================
file                     change in the patched copy
======================== ==============================================================
``tb/frame_io.sv``       the pattern current, which is 0 in release 1.0, can carry a
                         sine of ``pattern_amplitude`` whose phase advances by
                         ``pattern_step`` a frame, plus a constant ``pattern_offset``,
                         rounded to the nearest LSB
``tb/hoylake_tb.sv``     the stop frame, ``LOCKED`` recorded in every case frame, and
                         the checks of the lock cases
``tb/run_registers.svh`` the lock checks of ``registers``, and a watchdog of 170 frames
                         instead of 60
``design.json``          three more runs, ``stoplock1hz``, ``regress1hz`` and
                         ``noise1hz``
``model``                the floor in the model that writes the cases, and its long
                         checks (model document)
``tests/cases``          ``stimstop1hz`` replaced, ``stoplock1hz``, ``regress1hz`` and
                         ``noise1hz`` added, and the current of ``accfull`` stepping by
                         256 LSB a frame
======================== ==============================================================

Only ``registers`` uses the new pattern current. Every other run without a
case keeps the zero current of release 1.0.

Bench runs
----------

The bench now has twelve runs, which is the most that sign-off allows, so a
new run needs an old one merged or dropped. Times are the simulator's wall
time of each run in the bench check of run 040 (the clean-checkout ``make
signoff`` of commit 91b1742), which passed all 16 items. Together they give
``rtl_simulation_s`` = 25.565 against the limit of 40 s, where release 1.0's
nine runs gave 20.155 in run 039.

=================  ==========================================================  =========
run                in release 1.1                                              Verilator
=================  ==========================================================  =========
``workload``       as in release 1.0                                           4.6 s
``blanking``       as in release 1.0                                           1.1 s
``stimstop``       the same case, now with the lock loss check below           3.6 s
``stimstop1hz``    a new case of 60 frames, with the reset ``LOCK_MIN``        1.3 s
``stoplock1hz``    new, 70 frames                                              1.4 s
``regress1hz``     new, 56 frames                                              1.1 s
``noise1hz``       new, 60 frames                                              1.2 s
``shift8``         as in release 1.0                                           3.3 s
``registers``      new lock checks (see Registers run)                         2.4 s
``resets``         as in release 1.0                                           1.2 s
``softreset``      as in release 1.0                                           1.4 s
``bist``           as in release 1.0                                           3.1 s
=================  ==========================================================  =========

Lock cases
----------

The four 1 Hz cases write ``STIM_FREQ`` = 268,435 and leave ``LOCK_MIN`` at
its reset value. Three carry a current of 2^21 LSB that stops part way, and
``noise1hz`` carries noise alone. The current's noise is uniform and within
100 LSB either way, as in every case. Each case was picked as one that
release 1.0 fails (model document, Cases). Besides ``expect.hex`` each has a
``lock.hex`` with three frames from the model: the stop, the lock and the
loss of lock, all ones where there is none.

The bench takes the stop as the first case frame from which the current
stays within the noise of +-100 LSB. Note that a last sine sample that
happens to fall inside the noise puts the stop one frame early. The step from
that sample to the next is then below the floor as well, so lock is also lost
a frame earlier and the four-frame rule still holds. ``STATUS`` is read late
in every frame of a lock case (bit 205), and while ``LOCKED`` reads 0 the good
samples of that frame and the eight before it must leave unchanged, as in
release 1.0. On top of that:

=================================  ================================================================
check                              rule
=================================  ================================================================
``lock.hex`` (1 Hz cases)          the file's stop is the bench's, and ``LOCKED`` reads 1 from the
                                   lock frame up to the loss frame and 0 in every other case frame
lock loss (``stimstop``,           ``LOCKED`` is set in the frame before the stop, falls within four
``stimstop1hz``, ``stoplock1hz``)  frames of it and is never set again
regression (``regress1hz``)        ``LOCKED`` is set in the frame before the stop, at least one good
                                   sample before the stop was regressed, and no sample from the stop
                                   on changed
noise alone (``noise1hz``)         the current never leaves the noise and ``LOCKED`` is never set
=================================  ================================================================

A run fails if its stop leaves too few frames to judge (four for a lock loss,
the ten-frame latency for ``regress1hz``), and ``regress1hz`` fails on a bad
sample after the stop, which it cannot judge. In release 1.0 ``stimstop``
only had to see ``LOCKED`` rise and fall.

The last column comes from the release 1.1 bench and cases run on a copy of
the patched tree with release 1.0's RTL put back (``signoff run
signoff/hoylake.toml --only bench`` in that copy), which failed 5 of 16
items in 36 s.

=================  ======  ====  ====  ====  ============================================================
case               frames  stop  lock  loss  release 1.0's RTL
=================  ======  ====  ====  ====  ============================================================
``stimstop1hz``    60      32    15    36    ``LOCKED fell 14 frames after the stop in case frame 32``,
                                             10 output frames wrong
``stoplock1hz``    70      28    15    32    ``LOCKED fell 37 frames after the stop in case frame 28``,
                                             33 output frames wrong
``regress1hz``     56      24    15    28    ``352 samples of case frames 24 to 34 changed after the
                                             stop``, 15 output frames wrong
``noise1hz``       60      none  none  none  ``LOCKED is set in 29 of 60 frames of noise alone, first in
                                             case frame 20``, 20 output frames wrong
=================  ======  ====  ====  ====  ============================================================

``regress1hz`` also writes ``RLS_SHIFT`` = 12, its reset value. In run 040
the runs printed ``current stopped in case frame 32, LOCKED fell 4 frames
later`` (``stimstop1hz``), the same for frame 28 (``stoplock1hz``) and frame
80 (``stimstop``), and ``128 samples regressed before the stop in case frame
24, none changed after it`` (``regress1hz``).

Registers run
-------------

Release 1.0's run locked a zero current with ``LOCK_MIN`` = 0 to show that a
configuration write acts within one frame. With the floor a zero current can
never lock, so the run now checks three things:

1. ``LOCK_MIN`` = 0 with the zero pattern current. ``LOCKED`` must read 0 for
   17 frames. ``FRAME_COUNT`` is checked in the same frames as before.
2. Write timing. ``LOCK_MIN`` is set to 0xFFFFFF, which puts ``V`` (64,256 at
   10 Hz) above any 10 Hz sine that the 24-bit current can carry, and the
   pattern current becomes a 10 Hz sine of 2^21 LSB. A write of the reset
   value must make ``LOCKED`` rise at the 16th ``frame_done`` after it, and a
   write of 0xFFFFFF must make it fall at the 4th. Output frames are no longer
   compared from the first locked frame that is regressed.
3. Threshold steps. A constant current ``c`` makes ``i = ip = c``, so ``S =
   rnd(c sh, 16)^2`` exactly, and a frame is good exactly when ``rnd(c sh,
   16) >= V``. Each step holds its current for 18 frames, with ``STIM_FREQ``
   and ``LOCK_MIN`` written in the frame before.

=====  ====  ============  ===  =========  ===============  =======================================
step   sh    ``LOCK_MIN``  V    c          rnd(c sh, 16)    ``LOCKED``
=====  ====  ============  ===  =========  ===============  =======================================
10 Hz  251   66,711        256  66,710     255              never set
10 Hz  251   66,711        256  66,711     256              set from the 16th frame of the step
1 Hz   25    0             255  667,156    254              lost in the 4th frame, never set again
1 Hz   25    0             255  667,157    255              set from the 16th frame of the step
=====  ====  ============  ===  =========  ===============  =======================================

The first frame of a step up is bad, because ``S = 1 + V (V - 1)`` is below
``V^2`` there, so lock comes in the 16th frame and not the 15th. The step down
from the locked 10 Hz current to the 1 Hz one is a single good frame, and lock
is lost four frames later. ``V`` = 256 has a clear low byte and bit 8 set,
while the floor of 255 has every low bit set and bit 8 clear, so each bit of
the new logic is seen at both values right at a threshold. This is what
catches the mutants of the floor (see Mutants of the new logic).

On release 1.0's RTL (the copy above) the run failed with ``frame 15 after
LOCK_MIN = 0 with no current: STATUS is 0x00000003, bit 1 should be 0``,
kept lock through the write timing, and never lost lock at the 1 Hz step to
254 (``1 Hz, current at 254 against V = 255``, frames 4 to 16).

Mutants of the new logic
------------------------

The new logic is two lines of ``rtl/refgen.v`` (``least_small`` and
``level``). The mutant draw over the whole design seldom lands there, and in
run 040 it drew the same mutants as for release 1.0, none of them in the new
logic. The ECO configuration therefore lists twelve single-bit mutants of it
as ``[[fault]]`` entries, each with ``fails = "bench"``. The faults check
applies each patch of ``eco/faults/`` to the patched copy, runs the bench, and
passes only when the bench fails. The patches name
``build/eco/tree/rtl/refgen.v``, so they assume make's default build folder.
``make signoff`` runs them with the rest of sign-off, and after ``make
eco-tree`` they run alone with ``signoff run signoff/hoylake_eco.toml --only
faults``.

The runs that fail are from the bench on copies of the patched tree, each
with one patch applied (``signoff run signoff/hoylake.toml --only bench``).
The same copy without a patch passed all 16 items.

==========================  =====================================  ==================================================
patch                       change                                 runs that fail
==========================  =====================================  ==================================================
``least_small_stuck0``      ``least_small`` = 0, which is release  ``stimstop1hz``, ``stoplock1hz``, ``regress1hz``,
                            1.0's lock test                        ``noise1hz``, ``registers``
``least_small_inverted``    ``least[25:8] != 0``                   the same five
``zero_bit0``               ``least[25:8] == 1``                   the same five
``zero_bit17``              ``least[25:8] == 0x20000``             the same five
``least_small_stuck1``      ``least_small`` = 1                    ``registers``: the 10 Hz current at 256 never locks
``level0_stuck0``           ``level[0]`` = 0, a floor of 254       ``registers``: the 1 Hz current at 254 locks
``level0_stuck1``           ``level[0]`` = 1                       ``registers``: the 10 Hz current at 256 never locks
``level1_stuck1``           ``level[1]`` = 1                       ``registers``: the 10 Hz current at 256 never locks
``level7_stuck0``           ``level[7]`` = 0, a floor of 127       ``stoplock1hz``, ``regress1hz``, ``registers``
``level7_stuck1``           ``level[7]`` = 1                       ``registers``: the 10 Hz current at 256 never locks
``level8_stuck0``           ``level[8]`` = 0                       ``registers``: the 10 Hz current at 255 locks
``level8_stuck1``           ``level[8]`` = 1                       ``registers``: the 1 Hz current at 255 never locks
==========================  =====================================  ==================================================

The faults check alone, on a copy of commit 91b1742's tree, gave ``PASS
faults 12 of 12 items passed, 299 s``. The same twelve on the patched tree of
commit 97e9475, whose ``registers`` run had no threshold steps, left seven
with the bench passing all 16 items: ``least_small`` stuck at 1, ``level[0]``
stuck at 0 and at 1, ``level[1]`` stuck at 1, ``level[7]`` stuck at 1 and
``level[8]`` stuck at 0 and at 1. These are the seven that only
``registers`` catches now.

Gate-level checks on the ECO's netlist
--------------------------------------

``make signoff`` runs ``gate-scan``, ``gate-xcheck`` and ``gate-bist`` in the
patched copy (``make -C build/eco/tree BUILD=build/eco``, with ``-o`` on the
ECO's final database so that make never rebuilds it), on
``build/eco/layout/final.v``. The scan capture is then predicted from the
patched RTL, which is what the netlist now holds. The chain list is release
1.0's, copied into ``build/eco/layout`` with the scan checkpoint, because the
ECO moves no flop and changes no chain. The benches and their pass rules are
those of Gate-level runs on the final netlist and Memory BIST on the final
netlist.

Results of run 040
------------------

Run 040 is the clean-checkout ``make signoff`` of commit 91b1742, with
``SIGNOFF_ARGS=--record``. It rebuilt release 1.0 and found its DEF equal to
run 039's, applied the ECO, and ended with ``SIGNOFF PASS hoylake-eco: 31
passed; not applicable: rebuilt, levels, record`` and ``make signoff: release
1.1 sign-off and own checks passed``, after 92 minutes. Run 039 is release
1.0's build (``runs/039_release_1_0.rst``).

==========================  ======================================  ======================================
check                       run 039, release 1.0                    run 040, release 1.1
==========================  ======================================  ======================================
bench                       13 of 13 items, 9 runs                  16 of 16 items, 12 runs
``rtl_simulation_s``        20.155                                  25.565
coverage, lines             99.18%, 1,214 of 1,224                  99.18%, 1,214 of 1,224
coverage, branches          98.58%, 625 of 634                      98.58%, 625 of 634
mutants, all                27 of 30, survivors 5, 10 and 16        27 of 30, survivors 5, 10 and 16
mutants, control            20 of 20, 108 proved equivalent, 99     20 of 20, 108 proved equivalent, 99
                            set aside                               set aside
gatesim                     18 of 18 items                          24 of 24 items
faults                      not applicable                          12 of 12 items, 157 s
``gate-scan``               six chains, 0 wrong bits, 9,945         six chains, 0 wrong bits, 9,945
                            captured bits compared, none wrong      captured bits compared, none wrong
``gate-xcheck``             pass, ``host_sd`` not zero in 10,075    pass, ``host_sd`` not zero in 10,075
                            samples                                 samples
``gate-bist``               23 runs passed                          23 runs passed, 10,255 cycles from the
                                                                    pin and 10,256 from SPI
==========================  ======================================  ======================================

Each gatesim item is one run on the synthesized netlist or on the final
one, and every item passed from random starts 1 to 3 and from all ones. The
mutants of run 040 are drawn over the patched RTL. All 52 are the same
changes with the same verdicts as in run 039, so the survivors are those of
release 1.0 (see Mutants, Survivors). Coverage misses the same points as in
run 039, with those of ``rtl/refgen.v`` five lines lower because of the new
logic. Both runs count 1,224 lines, so the two lines of the floor are not
among the counted points, and the faults check covers them instead.

The tapeout check on the ECO's database passed every item. At the slow
corner its ``clk`` figures equal run 039's (``2.387 to 2.542 ns, spread
0.155 ns``). At the fast corner the earliest flop arrives at 1.006 ns
instead of 1.002 ns, which gives a spread of 0.089 ns instead of 0.093 ns.

Not run for release 1.1
-----------------------

* ``accfull`` stays out of the sign-off list, which is full. Run by hand with
  run 040's bench build (``+test=accfull +cases=build/eco/tree/tests/cases``
  from the checkout), it passed in 10.8 s.
* The bad-input targets of the gate-level checks (``gate-scan-badinput``,
  ``gate-xcheck-badinput`` and ``gate-bist-negative``) were not run on the
  ECO's netlist, and the four-state and random-start runs of Random start
  states and netlists were not repeated.
* The bench checks the floor at 1 and 10 Hz with the cases' noise. 100 Hz, the
  rest of the band, noisier currents and a ``LOCK_MIN`` raised by the host
  for a noisy board are covered by the model's long checks only (model
  document).
* Release 1.0's ``stimstop1hz``, with ``LOCK_MIN`` = 517,141 written at 1 Hz,
  is no longer run.

Release 1.2
===========

Release 1.2 holds every ``scan_out`` low while ``test_mode`` is low
(specification, Test and Release 1.2 ECO). The RTL is release 1.1's, so the
bench runs, the cases and the model are too. The bench is locked, and the
checks of this release are a patch of their own, ``eco/scan_out_hold_bench.patch``,
which ``make hold-tree`` applies after release 1.1's patch in
``build/scan_hold/tree``, together with ``eco/scan_out_hold_sdc.patch`` for the
functional constraints. The configuration ``signoff/hoylake_scan_hold.toml``
reads that copy's design file and constraints.

Scan output check in the bench
------------------------------

The patch adds one check to ``tb/hoylake_tb.sv``: from the first fall of
``rst_n`` on, every ``scan_out`` bit must read 0 whenever ``test_mode`` and
``scan_en`` are both 0. The value is judged 1 ps after each change of
``rst_n``, the test pins or the outputs, as the monitor's reset check is, and
the first five misses are reported through the bench's own error count. Every
run holds both test pins at 0, so the check applies to all twelve runs. On
RTL it cannot fire, because the RTL ties ``scan_out`` to 0. It bites on the
netlists, where sign-off's ``gatesim`` runs the same bench: on release 1.1's
final netlist ``softreset`` failed with ``ERROR scan_out is 000001 with
test_mode and scan_en low`` at 84,712.6 ns, and passed with the check taken
out.

Scan output bench on the final netlist
--------------------------------------

The chip bench cannot tell ``test_mode`` from ``scan_en``, since both stay
low. A gate on ``scan_en`` would pass it and ``gate-scan`` too, which reads
the chains only after ``scan_en`` has risen (design review, R4-3). The patch
therefore also adds ``tb/gate/scan_out_hold_tb.sv`` with ``make
gate-scan-out``, which runs on the final netlist at 20 MHz. It expects 0 on
every output while ``rst_n`` or ``test_mode`` is low, and the last flop of
the chain otherwise (``tb/gate/scan_ends.py`` names those flops from the
chain list), judged 10 ns after each edge and 1 ps after each change.

==================  ===========================================================  =======
phase               stimulus                                                     samples
==================  ===========================================================  =======
reset in test mode  ``rst_n`` low, ``test_mode`` 1, 8 cycles with ``scan_en`` 1  18
                    and 8 with it 0
shift               ``test_mode`` and ``scan_en`` 1, the chains loaded with a    2,935
                    pattern and shifted on
``test_mode`` low   ``test_mode`` 0, ``scan_en`` 1, 1,850 cycles with the        3,633
                    pattern shifting on
capture             ``test_mode`` 1, ``scan_en`` 0, 8 rounds of 3 capture        39
                    edges, each judged before ``scan_en`` rises
==================  ===========================================================  =======

With ``test_mode`` low and ``scan_en`` high the core's own reset comes from
the reset synchronizer and the datapath's hold flop, which sit in chain 3 and
shift too. Once one of them holds 0 almost every flop is cleared, and the
chain ends stop toggling. The bench therefore loads the chains in test mode
first and keeps ones in chain 3 up to those flops (``GATE_RESET_FLOPS`` in
``tb/gate/gate.mk``), and it fails unless every chain's last flop is seen at
0 and at 1 in each of the last three phases. The three netlists below were
run in scratch builds of the patched tree of commit 7fec598.

===========================================  ==========  ===================================================
netlist                                      result      first message
===========================================  ==========  ===================================================
release 1.2 (``make gate-scan-out``)         pass, 39 s  none
release 1.1 (``make hold-gate-badinput``)    fail, 41 s  ``test_mode low: scan_out 110111, expected 000000``
release 1.2 with ``spare_65_9``'s select on  fail, 41 s  ``test_mode low: scan_out 000001``, and in capture
``scan_en`` (edited by hand)                             ``scan_out 101110, expected 101111``
===========================================  ==========  ===================================================

Faults of the ECO
-----------------

Two ``[[fault]]`` entries build the ECO wrong and must be caught. Each
patches ``flow/eco_scan_out_hold.tcl``, reruns the ECO alone on release
1.1's database in the fault's copy (``make -o build/scan_hold/layout/start.odb
build/scan_hold/layout/final.odb``) and checks the result.

=========================  =================================  ===============================================
fault                      change                             caught by
=========================  =================================  ===============================================
``scan_out_hold_ungated``  chain 4 left without a gate        ``gatesim``: ``workload`` on the final netlist,
                                                              ``ERROR scan_out is 010000 with test_mode and
                                                              scan_en low``
``scan_out_hold_scan_en``  chain 0's gate on the ``scan_en``  ``make hold-gate-scan-out``, which must print
                           pad's net                          ``test_mode low: scan_out``
=========================  =================================  ===============================================

The first took 1,331 s alone at four jobs (``signoff run
signoff/hoylake_scan_hold.toml --only faults`` in a scratch checkout of
commit 67e9281), since the fault's ``gatesim`` runs every item on both
netlists from four starts. The second, alone in a scratch configuration that
held only it, passed in 96 s with ``the command exited with 2 and printed
'test_mode low: scan_out'``.

The ECO's own stops
-------------------

The script stops on a chain end that the reset would not clear, or that is
not the chain list's last flop. ``make hold-badinput`` ties chain 0's last
flop's reset to a spare group's tie-low net in a copy of the start database,
and the script then stops with ``scan_out[0]: the reset of
u_core.u_front.u_rx3.frame\[92\]$_DFF_PN0_ is tied off``. Its other stops (a
cell other than a repeater on the way, an odd count of inverters, ``Q_N``, a
missing spare) were not seen to fire.

Results of run 042
------------------

Run 042 is the clean-checkout ``make signoff`` of commit 3353d2b with
``SIGNOFF_ARGS=--release``, so its sign-off also judged the release bars
against run 041's record (``runs/042_release_1_2.rst``). Run 041, the same
command on commit 431bb6f with ``--record``, failed only the faults check,
because the fault ``scan_out_hold_scan_en`` did not name the final netlist
that its run without the fault reads (``runs/041_release_1_2_first_signoff.rst``).

==========================  ======================================  ======================================
check                       run 040, release 1.1                    run 042, release 1.2
==========================  ======================================  ======================================
bench                       16 of 16 items, 12 runs                 16 of 16 items, 12 runs
``rtl_simulation_s``        25.565                                  24.941
coverage, lines             99.18%, 1,214 of 1,224                  99.18%, 1,214 of 1,224
coverage, branches          98.58%, 625 of 634                      98.58%, 625 of 634
mutants, all                27 of 30, survivors 5, 10 and 16        27 of 30, survivors 5, 10 and 16
mutants, control            20 of 20                                20 of 20
gatesim                     24 of 24 items                          24 of 24 items
faults                      12 of 12 items, 157 s                   2 of 2 items, 1,238 s
``gate-scan``               six chains, 0 wrong bits                six chains, 0 wrong bits, 9,945
                                                                    captured bits compared
``gate-xcheck``             pass                                    pass, ``scan_out`` known in every
                                                                    sample and 0 at the end
``gate-bist``               23 runs passed                          23 runs passed
``gate-scan-out``           not run                                 pass, 0 wrong in 6,625 samples
==========================  ======================================  ======================================

The bench's ``rtl_simulation_s`` was 24.9 s in run 042 and 30.1 s in run
041 on the same bench, against the limit of 40 s, so it moves with the load
of the machine. On RTL the new check wakes only at reset, since the outputs
and the test pins never change after it. Run 042 ended with ``SIGNOFF PASS
hoylake-scan-hold: 32 passed; not applicable: rebuilt, levels`` and ``make
signoff: release 1.2 sign-off and own checks passed``, after 98 minutes.

Weaknesses of the release 1.2 checks
------------------------------------

* The chip bench's check judges each value 1 ps after a change, so a shorter
  pulse is missed, and the gate-level runs have no cell delays, so glitches
  and the pads' timing are not simulated at all.
* In the phase with ``test_mode`` low, chain 3's last flop toggles only for
  about the first 287 cycles and chain 4's for about 1,300, because the SPI
  flops ahead of them stop. Each is still seen at 0 and at 1.
* Some last flops are unknown after capture in the four-state run, and an
  unknown ``scan_out`` then matches them, so only a 0 or 1 is caught there.
* ``make gate-scan-out-badinput`` expects the message of the phase with
  ``test_mode`` low, so a netlist that fails only in capture fails the bench
  but not that rule.
* The netlist with a gate on ``scan_en`` in the table above was edited by
  hand. The fault ``scan_out_hold_scan_en`` builds its own from the script.

Random start states and netlists
================================

The four-state simulator can also start the chip from random two-state
values. Every register of ``hoylake_chip`` without a start value of its own
then holds a known 0 or 1 until the first reset. The runs below used the
simulator named in ``tools/`` on ``tb/files.f``, top ``hoylake_tb``, seed 2,
``+test=NAME +period_ns=9.434``, with ``hoylake_chip`` as the two-state part
and random starts 1 to 8.

The frame timer's three checks in ``rtl/frame_timer.v`` (bit clock, receive
capture and transmit launch) used to fire at the first clk edge of such a run,
4.717 ns after the start and before the first reset. They were held off by
``$isunknown`` of the phase and the strobes, which covers a start from X only.
A random start gives the timer known values in combinations that operation
never reaches. A probe that printed the timer's flops 1 ns after the start
read phase 11 with ``capture`` high in random start 3, and phase 27 with
``launch`` high in starts 4 and 5, with the two bit clocks apart in start 4.
The ``registers``, ``resets`` and ``bist`` runs failed from these three starts
with the lines below and exited with 1, while every check of the bench passed.

=====  ==================================================================
start  lines at 4.717 ns, commit 62d8078
=====  ==================================================================
3      ``bit clock out of step with the divider phase 11``, ``receive
       capture in phase 11 instead of 12``, ``transmit launch in phase 11
       instead of 24``
4      ``bit clock out of step with the divider phase 27``, ``transmit
       launch in phase 27 instead of 24``
5      ``transmit launch in phase 27 instead of 24``
=====  ==================================================================

The checks now wait for the first reset in their own terms (commit 45692aa).
They run in an always block of their own with the timer's clock and reset,
behind a simulation-only flag, ``reset_seen``, which that block's reset branch
sets. The flag is therefore set exactly when the timer's flops are reset, and
the checks run at every later clk edge with ``rst_n`` high. The flag has a
start value of 0, and the simulator's random start leaves a register with a
start value alone. The probe read the flag as 0 in starts 3, 4 and 5 beside
the phases above, and a small module with registers with and without start
values showed the same in starts 1 to 8. The ``$isunknown`` guards are gone,
so an unknown phase or strobe after reset now fails a check as well.

The flag and the checks sit under ``ifndef SYNTHESIS``. ``make synth``, each
in a build folder of its own, gave byte-identical netlists from the RTL of
commits 62d8078 and 45692aa, with 57,797 standard cells and 10,330
flip-flops, in 8 s and 7 s. The equivalence job that ``make ci-equivalence``
runs, given the netlist of commit 62d8078 and the RTL of commit 45692aa,
proved the two equal (exit 0) in 18 s.

=============  ================================  ===========  ================
run            commit 62d8078                    commit       time per run,
                                                 45692aa      45692aa
=============  ================================  ===========  ================
``registers``  fail in 3, 4, 5, pass in others   8 of 8 pass  11 to 12 s
``resets``     fail in 3, 4, 5, pass in others   8 of 8 pass  20 to 23 s
``bist``       fail in 3, 4, 5, pass in others   8 of 8 pass  42 to 60 s
``workload``   not run                           8 of 8 pass  67 to 87 s
``blanking``   not run                           8 of 8 pass  19 to 22 s
``stimstop``   not run                           8 of 8 pass  60 to 67 s
``shift8``     not run                           8 of 8 pass  48 to 52 s
``softreset``  not run                           8 of 8 pass  24 to 27 s
=============  ================================  ===========  ================

Times are for the whole command with a warm compile cache, on one core. From X
without a random start, seed 1, ``registers`` and ``resets`` pass in 2.0 s
and 3.0 s as before. In sign-off the bench runs in Verilator. On an exported
copy of commit 45692aa, ``signoff run signoff/hoylake.toml --only
lock,design,bench`` passed design and bench (bench 12 of 12 items in 23 s),
while lock needs the repository and was not applicable there.

``tb/frame_timer_tb.sv`` (commit 26419b8) shows each check failing on a bad
input. It runs the frame timer alone on a 10 ns clock, with three clk cycles
before a reset of 100 ns, and two whole frames after it. Then
``+fault=NAME`` forces one signal out of step from a falling clk edge in a
given phase to the next one, and a third frame follows. Its command is the
simulator named in ``tools/`` on ``rtl/frame_timer.v tb/frame_timer_tb.sv``,
top ``frame_timer_tb``, seed 1 and ``+fault=NAME``. A fault run passes only
when the simulator exits with 1 and the log holds its check's line. An unknown
name stops the bench with ``unknown fault``.

===========  ===========================  ==============================================  ====
``NAME``     forced                       log                                             exit
===========  ===========================  ==============================================  ====
``none``     nothing                      ``frame timer run none ends at cycle 19887``    0
``phase``    ``phase`` to 20 in phase 5   ``bit clock out of step with the divider        1
                                          phase 20``
``capture``  ``capture`` high in phase 3  ``receive capture in phase 3 instead of 12``,   1
                                          and again in phase 4
``launch``   ``launch`` high in phase 7   ``transmit launch in phase 7 instead of 24``,   1
                                          and again in phase 8
===========  ===========================  ==============================================  ====

The forced strobe holds its value for one more edge after the release, which
is why the capture and launch checks fire twice. Each run took under 0.1 s.
The three faults fired the same lines from random start 4 of the timer alone.
With ``none``, the bench passed from random starts 1 to 8 of the timer alone,
and with the checks of commit 62d8078 it failed from all eight, for example
``bit clock out of step with the divider phase 25`` in start 1 and
``transmit launch in phase 9 instead of 24`` in start 6. ``make
frame-timer-badinput`` repeats the four runs and passes only when ``none``
passes and each fault stops the bench with its check's line. Neither ``make
ci`` nor sign-off runs it.

The notch's check in ``rtl/notch.v`` (a notch request only in step 0) keeps
the same ``$isunknown`` guard and so has the same weakness from a random
start. It did not fire in the 64 runs above, and it is left as it is.

All eight runs passed in Verilator from all ones and from three random starts
(``+verilator+rand+reset+1``, and ``+2`` with seeds 1 to 3) on the flattened
netlist that the mutant check builds, with no mutant selected. In such a
netlist the flops reset only on an edge of their reset. The bench therefore
holds ``spi_cs_n`` low until the first reset starts. With ``spi_cs_n`` high
from time zero, the reset of the SPI shift logic would be low from the start,
never fall, and leave the first read wrong.

A four-state run of ``resets`` on the placed, scan-stitched netlist of an
earlier layout run (``build/layout/detail_place.v``) gave ``scan 00x0x0``
whenever ``rst_n`` was low. Chains 1 and 3 end on read data capture flops of
covariance banks 6 and 7 (``g_bank[6].u_bank.dout_q[12]`` and
``g_bank[7].u_bank.dout_q[24]``), which have no reset, so that netlist breaks
the interface's rule that every output is low while ``rst_n`` is low. The
same run also differed from the cases from output frame 69 on, which is
expected, because that netlist predates the current lock decision in
``refgen`` and the current reset value of ``LOCK_MIN``.

Gate-level runs on the final netlist
====================================

Two runs check the final netlist of the layout (``$(BUILD)/layout/final.v``)
in the four-state simulator, with the kit's cell, I/O and SRAM models and
without their specify blocks, so every cell delay is zero. Their targets are
in ``tb/gate/gate.mk`` and the simulator's command line is in
``tools/gate_sim.mk``. Logs go to ``$(BUILD)/gate``.

=========================  ======================================================
target                     what it runs
=========================  ======================================================
``gate-scan``              the chain list check, the RTL run that gives the
                           expected capture, and the scan shift and capture on
                           the netlist (``scan_shift_tb``)
``gate-xcheck``            the reset and unknown-output run (``xcheck_tb``)
``gate-scan-badinput``     ``scan_shift_tb`` on three broken netlist copies, each
                           of which it must fail
``gate-xcheck-badinput``   ``xcheck_tb`` on a copy with one reset tied off, which
                           it must fail
=========================  ======================================================

A target fails when the simulator exits with anything but 0, when the log has
no ``SCAN PASS``, ``CAPTURE PASS`` or ``XCHECK PASS`` line, when an input file
is missing, or when the run is stopped after ``GATE_TIMEOUT`` (900 s).
``GATE_CHECKS`` names the two checks for the sign-off recipe.

Scan shift and capture
----------------------

``tb/gate/scan_chains.py`` reads ``scan_chains.txt`` first. Every chain from
``scan_in[0]`` to ``scan_in[5]`` must be listed once, with a header length
equal to the number of flops listed under it, and every ``sg13g2_sdfrbp``
flop of the netlist must be on exactly one chain. The lengths go to the bench
as plusargs, and the bench stops if one is missing.

The bench holds ``test_mode`` and ``scan_en`` high and ``rst_n`` high, and
shifts at the 50 ns period of the shift mode. Each chain gets 128 ones, 128
zeros and then a PRBS-23 from a start state of its own, for 2,106 cycles in
all (the longest chain plus 384). The input changes and the output is
sampled at the falling clk edge. ``scan_out[i]`` must equal ``scan_in[i]``
delayed by exactly the chain's length over the 384 or 385 cycles after the
chain is full, with no unknown bit. When a chain fails, the bench looks for
the delay at which it does match its own or another chain's input and prints
it.

The shift leaves every flop holding a known PRBS bit. Then ``scan_en`` is low
for one clk cycle, and the chains are shifted out and compared with what the
RTL captures from the same state. ``tb/gate/capture_rtl_tb.sv`` loads that
state into the register bit of each scan flop (the flop name without its
``$_DFF...`` suffix, inverted for the 118 flops that reset to 1 and hold the
complement), applies one clk edge with ``test_mode`` high, and writes the
result. Bits that the RTL leaves unknown are not compared. These are the 352
read data capture flops of the eleven SRAMs, because the memories hold no
known data. The RTL's assertions are dropped for this run, because the frame
timer's checks fire on the loaded phase count. The capture also checks the
flop order of ``scan_chains.txt``, because each bit is loaded and read back
by its position in the list.

Unknown outputs after reset
---------------------------

``xcheck_tb`` starts from X with ``test_mode``, ``scan_en`` and ``spi_cs_n``
held, and clk running at 9.434 ns. After three cycles ``rst_n`` is low for
100 ns, the shortest reset in the Resets table. The run then goes on for
1,100 cycles and 13 frames (87,235 cycles in all), so that it covers the
initialization, the first frame taken in and the first ten-frame latency.
The ADC ports carry pseudo-random bits and the reference port stays at 0,
so that every sample passes through. At every falling clk edge from the
first one after ``rst_n`` falls, ``adc_bclk``, ``adc_fs``, ``host_bclk``,
``host_fs``, ``spi_miso``, ``bist_done``, ``bist_fail`` and ``scan_out`` must
be neither X nor Z. ``host_sd`` is reported but not judged, with the number
of samples in which it is unknown and in which it is not zero.

Results
-------

On the run-010 layout (``build/r010/layout/final.v``), with the benches of
commit ``e1c3fba``, run as ``make -f Makefile -f tb/gate/gate.mk
BUILD=build/r010 GATE_DIR=DIR -o build/r010/layout/final.v TARGET``, where
``-o`` keeps make from rebuilding the layout. Times are the whole make
command with a new ``GATE_DIR``, compilation included.

==========================  ======================================================  ======
target                      result                                                  time
==========================  ======================================================  ======
``gate-scan``               pass: six chains of 1,722, 1,722, 1,722, 1,722, 1,721   2.3 s
                            and 1,721 (10,330 flops), no wrong bit in the shift;
                            9,978 captured bits compared (1,659 of them changed
                            by the capture), none wrong
``gate-xcheck``             pass: every control output known in all 87,235          10.6 s
                            samples; ``host_sd`` known in every sample and not
                            zero in 10,075, first at 687,889.5 ns, which is
                            output frame 10
``gate-scan-badinput``      the three broken copies fail as below                   9.6 s
``gate-xcheck-badinput``    the broken copy fails as below                          13.0 s
==========================  ======================================================  ======

The same benches on the final netlist of the layout before commit ``f879579``
pass the scan run, but fail the unknown-output run with ``scan_out unknown in
87235 samples``, ``scan_out`` reading ``10x0x0`` at the end. Chains 1 and 3
of that layout end on read data capture flops, which have no reset, as the
four-state run of ``resets`` on the placed netlist showed (see Random start
states and netlists). The run-010 layout ends every chain on a flop that the
reset clears.

How the checks were seen to fail
--------------------------------

``tb/gate/break_netlist.py`` writes each broken copy. The bad-input targets
pass only when the bench fails with the message given here.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - broken copy
     - message
   * - ``SCD`` of flop 900 of chain 2 tied to 0 (``--cut 2 900``)
     - ``chain 2: first wrong bit in cycle 1722, got 0, expected 1``
   * - ``SCD`` of flop 500 of chain 1 and of flop 1200 of chain 4 swapped
       (``--swap 1 500 4 1200``)
     - ``chain 4 gives back scan_in[1] after 1021 cycles``, and chain 1 reads
       unknown bits
   * - ``D`` of the first flop of chain 3 that the RTL shows capturing a 1
       over a loaded 0, tied to 0 (``--tie-d``), here flop 406,
       ``u_rls.u_ctrl.increment[29]``
     - ``capture: chain 3 flop 406 got 0, expected 1``
   * - ``RESET_B`` of the flop behind ``bist_done`` tied high (``--no-reset
       u_pad_bist_done``)
     - ``bist_done unknown in 87235 samples, first at 28.3 ns``

A wrong length was also tried by hand, with ``+chain_length0=1721`` on an
earlier form of the bench, which gave ``chain 0 gives back its input after
1722 cycles, not 1721``. A chain list with one flop line removed stops
``scan_chains.py`` with ``chain 2 gives length 1722 but lists 1721 flops``
and ``1 scan flops of the netlist are on no chain``, and a time-out of 2 s
stopped ``gate-xcheck`` with exit 124.

Limits
------

* Every cell delay is zero, so these runs say nothing of timing. Shift and
  capture timing is the shift mode of the routed timing.
* The capture is compared with the RTL for one clock only, and not for the
  SRAM read data flops.
* ``host_sd`` is reported but is not compared with the cases, which the
  chip bench does on the RTL and sign-off on the netlist.

Memory BIST on the final netlist
================================

``tb/gate/bist_tb.sv`` runs the chip's March C- on the final netlist
(``build/layout/final.v``) with the kit's cell, I/O and SRAM models, in four
states from X and without specify blocks, so every cell delay is zero. The ADC
and reference inputs are held low, and ``test_mode`` and ``scan_en`` at 0.
After ``rst_n`` the bench checks that ``bist_done`` and ``bist_fail`` are low
and reads ``ID`` and ``BIST_RESULT`` = 0.

``make gate-bist`` runs the simulator once for each run below. It fails on a
non-zero exit, a log whose last line is not ``BENCH PASS``, a missing netlist,
or a run longer than 600 s. The bench's own watchdog fails a run in which
``bist_done`` has not risen 20,600 cycles after the start. Each run prints the
clk edges from the request to the rise of ``bist_done`` (``FIGURE
bist_cycles_pin`` or ``bist_cycles_spi``), which must lie between 10,240 and
10,306.

================  ===========================================  =============================================
run               what it does                                 passes when
================  ===========================================  =============================================
``good``          BIST from a ``bist_start`` pulse of three    ``bist_fail`` never rises, ``bist_done`` falls
                  cycles, then from a write of                 at the SPI start, ``STATUS`` reads
                  ``CTRL.BIST_START`` once the first run has   ``BIST_BUSY`` during that run, and after each
                  finished                                     run it reads ``BIST_DONE`` alone, with
                                                               ``BIST_RESULT`` = 0
``fault_S_B_V``   bit ``B`` of SRAM ``S``'s read data held at  ``bist_fail`` rises, ``STATUS`` reads
                  ``V``, BIST from the pin                     ``BIST_FAIL``, and ``BIST_RESULT`` has bit
                                                               ``S`` set and no other
================  ===========================================  =============================================

The stuck bit is a force from the bench on the ``A_DOUT`` port of the SRAM's
kit model, which then carries the model's read register with that bit held.
The plusargs ``+fault_sram``, ``+fault_bit`` and ``+fault_value`` choose it at
run time. SRAMs are numbered as in ``BIST_RESULT``. Every one of the eleven is
run stuck at 0 and stuck at 1, on bits spread over the word (22 runs, listed
in ``tb/gate/bist.mk``).

Results
-------

The runs below used the final netlist of layout run 010 (commit f879579) and
the bench of commit 4ce0ac4, with ``make BUILD=build/r010 gate-bist``. All 23
runs took 67 s together with the scan and unknown-output runs, on four
threads. The good run took 6 s, including the netlist's compile, and each
fault run took 1 to 5 s.

===============  =================================  ==========================  ======
run              cycles                             ``BIST_RESULT``             result
===============  =================================  ==========================  ======
``good``         10,255 from the pin, 10,256 from   0 after both runs           pass
                 the 40th edge of the write
fault runs       10,255                             0x001 to 0x400, the faulty  22 of 22
                                                    SRAM's bit alone            pass
===============  =================================  ==========================  ======

Icarus, run by hand on the same netlist, gave the same two cycle counts and
a pass for ``good`` in 43 s. It evaluates the expression of a force only
once, so the fault runs cannot run there.

``make gate-bist-negative`` shows that both checks fail on bad inputs. The
good run with bit 23 of bank 3 stuck at 0 failed with ``bist_fail rose in a
run that expects no fault`` and ``BIST_RESULT is 0x00000008 after the run from
pin, expected 0x00000000``. A fault run on a copy of the netlist in which bank
3's mismatch flop takes a constant 0 failed with ``bist_fail never rose in the
run from pin`` and ``BIST_RESULT is 0x00000000 ... expected 0x00000008``. A
netlist copy with the input of ``u_pad_bist_done`` tied low, run by hand, ended
with ``watchdog: bist_done is 0 20600 cycles after the start from pin``.

Not checked
-----------

* The fault is on the read port alone. Faults in the write path, the address
  decoding and coupling between cells are not injected.
* BIST during ADC traffic, and the datapath's restart after it, are covered
  by the RTL testbench's ``bist`` run only.
* The runs start from X with zero delays. Random start states and timing
  from SDF were not run.

Tapeout checks
==============

``flow/check_tapeout.tcl`` measures the layout figures that sign-off does not
judge. ``make tapeout`` runs it on the final database, and ``make signoff``
runs it after sign-off. It writes ``$(BUILD)/layout/check_tapeout.rpt`` with
one line per figure, marked ``pass``, ``FAIL``, ``info`` (reported only) or
``none`` (nothing to judge), and stops with an error when any line is a
``FAIL``. The targets and their reasons are in the specification (Clock
tree and final utilization).

================================  =====================================  ==================================
figure                            read on                                target
================================  =====================================  ==================================
utilization, scan netlist         ``scan_swap``                          53 +- 0.5%, CI's floorplan rule
utilization, final                ``final``, fill and decap left out     at most 57%
``clk`` arrival and spread        ``final``, mode ``func``, slow, fast   spread 0.2 ns, slow arrival 2.2 to 2.7 ns
``spi_sclk`` arrival and spread   ``final``, mode ``func``, slow, fast   spread 0.2 ns
clock gate pins of ``clk``        ``final``, mode ``func``, slow, fast   reported only
clock-path slew                   ``final``, every mode, slow, fast      each limit that the mode sets
decap, spares, TM2.bR             ``final``                              60%, 200 um, no fault
================================  =====================================  ==================================

The wires are extracted as for the routed timing, with the kit's rules, the
vias' resistance of the technology LEF, and the capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one. Up to run 018 the vias had the
platform's tenth of that resistance, and every arrival below for runs 009 to
018 was read so. Read with the LEF's vias, run 016's tree reaches its flops
at 2.383 to 2.539 ns and run 018's at 2.399 to 2.598 ns at the slow corner
(``runs/038_via_resistance_and_trunk.rst``).
Each mode's own constraints are read into a mode of their own with a slow
and a fast scene, so every mode is timed in one session. The clock figures
are read pin by pin with ``report_arrival``, as the latest arrival of the
clock's rising edge, with the derates of ``func`` set to one. A line of that
report that the script cannot read stops it. ``report_clock_skew`` is not
used, because it pairs a flop with the clock pin of the clock gate that its
enable path ends on, and that pin lies a whole subtree ahead of the flops.
On the run-010 database it gives 1.569 ns of setup skew in the routed timing
report, from ``u_rctl.hold_n`` (2.484 ns with the late derate) to the clock
pin of ``u_front.u_rxref.u_gate`` (1.089 ns).

The script notes every ``set_max_transition`` as a mode's constraints are
read. A limit on a clock (unless it names data paths alone) or on the whole
design binds that mode's clock tree, and is then held at every cell pin of
every clock net at both corners. The pins include the clock pads, whose
input sees the board edge of the constraints (1.354 ns at the ``clk`` pad
at the slow corner). A limit on ports binds only the ports. Constraints that
cannot be read give a ``FAIL``, and so does extraction that stops.

Results
-------

The layout tool ran the script with ``FLOW_BUILD`` pointing at copies of the
``scan_swap``, ``detail_place`` and ``final`` checkpoints of ``build/back``
(run 009) and ``build/r010`` (run 010), in ``build/measure/r009`` and
``build/measure/r010``, with four threads, in about 15 s each. The script is
that of commit ``84b7978``.

=============================  ==========================  ==========================  ======================
figure                         run 009 (commit 0baf51a)    run 010 (commit f879579)    target
=============================  ==========================  ==========================  ======================
utilization, scan netlist      53.45%                      53.45%                      53 +- 0.5%
utilization, final             55.83%                      55.75%                      at most 57%
``clk`` slow                   2.124 to 2.276 ns           2.203 to 2.400 ns           2.0 to 2.5 ns
``clk`` slow spread            0.152 ns                    0.197 ns                    at most 0.200 ns
``clk`` fast                   0.889 to 0.951 ns           0.889 to 0.993 ns           reported
``clk`` fast spread            0.062 ns                    0.105 ns                    at most 0.200 ns
clock gate pins, slow          1.089 to 1.681 ns           1.161 to 1.821 ns           reported
clock gate pins, fast          0.464 to 0.713 ns           0.474 to 0.735 ns           reported
``spi_sclk`` slow              1.082 to 1.095 ns           1.114 to 1.122 ns           spread at most 0.200 ns
``spi_sclk`` fast              0.445 to 0.451 ns           0.476 to 0.479 ns           spread at most 0.200 ns
clock-path slew                no limit in any mode        no limit in any mode        none to judge
decap share                    96.7%                       96.7%                       at least 60%
farthest cell from a spare     188.0 um                    188.1 um                    at most 200 um
TM2.bR faults                  0 of 363 shapes             0 of 346 shapes             none
=============================  ==========================  ==========================  ======================

Each ``clk`` figure covers 10,205 flops and the 38 clock pins of the SRAMs
(``*_CLK`` and ``*_BIST_CLK``), and each ``spi_sclk`` figure 125 flops. On
run 010 the earliest flop at the slow corner is ``u_rls.u_ctrl.sample[1]``
and the latest ``u_front.u_notch.sum[35]``. The slow spread of run 010 is
3 ps under its target and 45 ps more than that of run 009. Its cause was not
looked into.

Run 011 (commit 6a61304, ``make tapeout`` in ``build/r011``) fails the slow
spread. Its ``clk`` arrivals span 2.204 to 2.413 ns, 0.209 ns, from the clock
pin of bank 0 to flops of lane 0, and 0.888 to 1.000 ns at the fast corner.
Utilization at the final database is 55.88%, the decap share 96.7%, the
farthest cell 188.1 um from a spare group, and no TopMetal2 shape of 375
breaks TM2.bR. That miss stood in ``signoff/pending`` as ``clock-tree-spread``.

Run 016, with the designed tree and its routed balance (``make tapeout`` in
the clean-checkout ``make signoff`` of commit 3977e15), meets every item.
``clk`` arrives at 2.199 to 2.352 ns at the slow corner, a spread of
0.153 ns, and at 0.948 to 1.036 ns at the fast corner. Utilization at the
final database is 55.62%, the decap share 95.9%, the farthest cell 189.9 um
from a spare group, and no TopMetal2 shape of 288 breaks TM2.bR. Run 018,
with Metal1 kept away from the macros, gave 2.212 to 2.345 ns (0.134 ns).
These figures were read with the platform's via resistance, and with the
LEF's the two trees reach their flops later (above), past the 2.5 ns that
the range then allowed.

The release build (run 039, the clean-checkout ``make signoff`` of commit
82abe14), with the LEF's vias, the trunk on the top metals and the range at
2.2 to 2.7 ns, meets every item. ``clk`` arrives at 2.387 to 2.542 ns at the
slow corner, a spread of 0.155 ns, and at 1.002 to 1.095 ns at the fast
corner. Utilization at the final database is 55.58%, the decap share 96.0%,
the farthest cell 189.3 um from a spare group, and no TopMetal2 shape of 316
breaks TM2.bR (``runs/039_release_1_0.rst``).

A copy of the script that printed the worst slack of the ``bist`` and
``shift`` scenes gave the figures of the routed timing of run 010 (+0.503 ns
setup at the slow corner, +0.054 ns hold at the fast), so each scene reads
its own libraries and wires.

How the checks were seen to fail
--------------------------------

``flow/check_tapeout_bad.tcl`` makes the bad inputs from a copy of the
run-010 checkpoints (here ``build/measure/mk/tapeout-bad``): a database with
a late ``clk`` leaf, one with a late ``spi_sclk`` leaf, one with 3,000 extra
buffers, and copies of the mode constraints. ``TAPEOUT_STAGE`` and
``TAPEOUT_SCAN_STAGE`` name the checkpoints that the script reads in place
of ``final`` and ``scan_swap``, and ``SDC_func``, ``SDC_shift`` and
``SDC_bist`` the constraints of each mode. Every run below exited with an
error and gave the line shown.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input and setting
     - report line
   * - the placed database as the scan netlist
       (``TAPEOUT_SCAN_STAGE=detail_place``)
     - ``FAIL utilization 54.39% of the core at detail_place, target 53 +- 0.5``
   * - 3,000 unconnected ``sg13g2_buf_16`` placed in the middle of the core
       (``TAPEOUT_STAGE=bad_crowded``)
     - ``FAIL utilization 57.86% of the core at bad_crowded, fill and decap
       left out (at most 57%)``
   * - leaf buffer ``clkbuf_leaf_0__000623_`` turned into a
       ``sg13g2_dlygate4sd1_1`` and its two nets routed again, with no router
       violation (``TAPEOUT_STAGE=bad_late_leaf``)
     - ``FAIL clk slow 10205 flops and 38 SRAM clock pins, 2.203 to 2.548 ns,
       spread 0.345 ns``, latest ``u_front.u_notch.ref_cos[17]``. The fast
       corner passed at 0.176 ns.
   * - the first leaf below the SPI clock mux, ``clkbuf_leaf_0__000614_``,
       turned into a ``sg13g2_dlygate4sd3_1`` and routed again
       (``TAPEOUT_STAGE=bad_late_spi_leaf``)
     - ``FAIL spi_sclk slow 125 flops, 1.110 to 1.685 ns, spread 0.575 ns``
       and ``FAIL spi_sclk fast 125 flops, 0.474 to 0.722 ns, spread
       0.248 ns``, latest ``u_spi.u_slave.data_out[2]``
   * - the placed database, with no tree and no wires
       (``TAPEOUT_STAGE=detail_place``)
     - ``FAIL clk no arrivals: no parasitics from detail_place``, the same for
       ``spi_sclk`` and the clock slew, since extraction stops on the
       unrouted nets. Decap and spares fail too.
   * - every mode with ``set_max_transition 0.15 -clock_path [get_clocks clk]``
       added (``SDC_<mode>=.../bad_<mode>_tight.sdc``)
     - ``FAIL slew func 44 of 56116 pin edges on clock nets over their limits,
       worst 1.354 ns rise at u_pad_clk/pad``, and the same for ``shift``
       (44 of 56,844) and ``bist``. A copy of the script that listed each pin
       over its limit put 35 of the 44 in the core, at the slow corner, on
       clock gate outputs, the upper buffers of the tree and the buffer
       inputs that these drive, up to 0.169 ns
       (``clkbuf_4_2__f__000609_/A``).
   * - ``func`` with ``set_max_transitions`` for ``set_max_transition``
       (``SDC_func=.../bad_func_misspelt.sdc``)
     - ``FAIL clock slew cannot tell, constraints not read``, with the
       command that was refused, and ``FAIL clk no arrivals: the func
       constraints were not read``

With a limit of 1.5 ns in every mode (``bad_<mode>_loose.sdc``) the same
run passed: ``pass slew func 56116 pin edges on clock nets at slow and fast
within their limits, closest 1.354 ns rise at u_pad_clk/pad``. All runs
took about 2.5 minutes together, the inputs included. The inputs are made
by the script of commit ``0ec02c8``.

Build time
==========

Verilator copies a task or function into every call and unrolls loops with
constant bounds. In the first version of the bench the loops over channels
and lags in the frame check and the latency measurement were unrolled into
every caller, and every SPI access carried the whole transfer, so the runs'
initial block became one C++ file of 21.7 MB. The SPI transfer now runs in
one driver process that the access tasks hand their requests to, and the
channel and lag loops take their bounds from variables (``channel_count`` and
``lag_limit`` in ``bench_pkg``). That change alone left the checks as they
were.

Both were measured with ``signoff run signoff/hoylake.toml -j 4 --only
design,bench --out build/signoff/NAME``. The second includes the checks added
since the first, which are listed under Runs.

==========================  ======================  ======================
\                           before                  after
==========================  ======================  ======================
``NAME``                    ``tb2-bench-before``    ``tb2-bench``
bench                       commit ``4c9d9f2``      this commit
RTL                         commit ``c18ffb7``      commit ``4bc7be3``
bench check                 242 s                   28.8 s
of which the eight runs     19.5 s                  20.3 s
largest generated C++ file  21.7 MB                 1.5 MB
==========================  ======================  ======================

The gate-level and mutant checks build the bench again for each netlist, so
they gain the same time on every build.

Release 2.0
===========

Release 2.0 is a new RTL freeze with 57 more clock gates (specification,
Release 2.0 clock gating). Its bench, cases and model are release 1.2's,
unchanged: ``make r2-tree`` copies release 1.2's patched tree and puts
``release2/rtl`` in place of its RTL, and ``signoff/hoylake_2_0.toml`` reads
that copy's design file and constraints. The checks that release 2.0 adds
live in ``release2/tb``.

Checks
------

* The chip bench, every run of release 1.2's, on the RTL and, in sign-off's
  ``gatesim``, on both netlists.
* Gate duty (``make r2-gate-duty``). The workload run on the RTL with a probe
  bound to every ``clock_gate`` instance counts each gate's pulses and the
  ``clk`` cycles from the end of reset. ``release2/tb/gate_duty.py`` sums them
  by the groups of ``release2/tb/gate_groups.txt`` and fails when a group's
  duty is above its bound, a gate is in no group or in two, a group matches
  nothing, the count of gates is wrong, an edge is unknown, or the bench did
  not pass. A gate stuck open changes nothing at the pins, so this is the
  check that sees it. ``make r2-gate-duty-badinput`` ties the lanes' ``u``
  row gate open in a copy, and the group ``lane_u_rows`` fails at 68.42%
  against 1.62% while the bench passes.
* Class B assertions. Every register that loaded in each cycle in release
  1.2 and now holds behind a gate has an assertion, clocked by the parent
  clock, that its input equals it whenever its gate is shut. Each module's
  assertion was seen to fire on a copy with one enable term left out
  (``cov_store``'s ``init_write``, the wrappers' BIST read, ``blanking``'s and
  ``refgen``'s ``ram_en``, ``refgen``'s ``notch_moved``, ``rls_ctrl``'s
  ``channel_started``).
* The notch's assertion now waits for the first reset, as the frame timer's
  does, in place of its unknown-value guard. ``make r2-notch-badinput`` runs
  the notch alone (``release2/tb/notch_tb.sv``): without a fault it passes,
  and a request forced while a step is running stops it with ``notch request
  for channel 7``. A copy without the guard and without the flag failed before
  reset, as the frame timer's did.
* Faults in release 2.0's configuration: the lanes' ``u`` row gate tied open,
  caught by the gate-duty check, and the SPI port gate left shut on reads,
  caught by the bench.
* The scan output, scan shift, unknown-output and BIST runs of release 1.2
  (``gate-scan-out``, ``gate-scan``, ``gate-xcheck``, ``gate-bist``) on release
  2.0's final netlist, made in the copy.

Results on the RTL
------------------

On commit ``8081ce5``'s RTL, ``signoff run signoff/hoylake_2_0.toml --only
lock,design,bench,coverage,mutants`` passed: bench 16 of 16 (the runs took
54 s), coverage 99.26% of lines and 96.34% of branches, mutants 27 of 30 in
the full draw and 19 of 20 in control logic. The gate-duty check passed with
every group at or under the plan's duty (specification, Release 2.0 clock
gating), and the figures were release 1.2's: 174 update cycles, 5,593 frame
cycles, 10 frames of latency.

.. list-table::
   :header-rows: 1
   :widths: 7 28 65

   * - mutant
     - change
     - outcome
   * - 5
     - ``cov_store.v``: ``g_bank[7].rd_en`` is never reset
     - Survives, as release 1.0's mutant 5: the register loads every cycle
       and the clock runs through every reset.
   * - 6
     - ``rls_ctrl.v``: ``wram_en`` stuck at 1
     - Survives the bench: the weight SRAM reads every cycle, and each word
       is still taken the cycle after its own read. Caught by the gate-duty
       check, run once by hand on a copy of the tree with ``wram_en`` tied
       to 1: ``ctrl_wram_command`` at 100% against 22.44% and
       ``weight_reads`` at 93.62% against 14.28%, with the bench passing.
   * - 18
     - ``clock_gate.v``: ``clk_in`` inverted at the gate of
       ``u_tx0.g_word[2]``
     - Survives, as release 1.0's mutant 16: the word takes its result half
       a cycle early and is read thousands of cycles later.
   * - 93
     - ``spi_regs.v``: ``clr_frame`` is never reset
     - Survives: a one-cycle pulse loaded every cycle from the synchronized
       write, so it equals the design's from the first clock edge of a
       reset.

Results on the netlists
-----------------------

Run 044, the first clean ``make signoff`` of release 2.0 (commit bb2ce44),
passed ``gatesim`` (24 of 24: every bench run on the synthesized and the
final netlist, from three random starts and from all ones), ``equiv``,
``rtl``, ``crossings`` and ``faults`` (2 of 2), and the project's
``gate-scan`` (all six chains shifted and captured with no wrong bit),
``gate-xcheck``, ``gate-bist`` (23 runs) and ``gate-duty``. Its
``gate-scan-out`` failed. ``scan_out`` held 0 in every sample, but no chain
end was ever 1 with ``test_mode`` low, so the run could not judge the gates.
The SPI slave's flops, held in reset there while ``spi_cs_n`` is high, lay
ahead of the datapath hold flop in its chain, which the run could then load
only with 0 (specification, Test; ``runs/044_release_2_0_first_signoff.rst``).
With the reset flops at the head of their chains the run passed on the new
layout, with every chain end at 1 in 236 to 3,094 of 3,594 samples there.
The release runs are runs 048 and 049.

Weaknesses of the release 2.0 checks
------------------------------------

* No formal proof that each gate's enable covers every load of its
  registers. The rule of one load wire per group makes it hold by
  construction, and the class B assertions check the other direction only
  in the cycles that the bench reaches.
* The gate-duty check runs on the RTL only. On a netlist the gates are kit
  cells, which the probe does not bind to.
* A group's duty is an average, so a stuck-open gate in a group of eight
  whose duty is already high (the bank reads, 25.3%) moves it by about 9
  points, which the bound still sees, while one in a larger group would be
  diluted. Groups were kept to eight gates or fewer for that reason.
* The scan output run loads the reset flops from ``scan_in`` and takes the
  last of them a cycle late, so it depends on the order of the reset flops
  in their chains (specification, Test).
* ``tb/unit`` and ``tb/frame_timer_tb.sv`` instance ``spi_regs``,
  ``frame_timer``, ``mbist`` and the SRAM wrappers by named ports and leave
  release 2.0's new ``scan_en`` ports open. ``make unit`` therefore runs the
  ``tb/unit`` benches on release 1.0's RTL (section Unit benches), and no
  target runs them on release 2.0's. ``make frame-timer-badinput`` in release 2.0's copy passes, with
  its three faults caught, although the timer's slot gate then sees an
  unknown test enable whenever its enable is low.

Release 3.0
===========

Release 3.0 is release 2.0's RTL and bench in the compact outline
(specification, Release 3.0 compact outline). It is built in release 2.0's
copy of the tree, in ``build/r3``, and ``signoff/hoylake_3_0.toml`` reads
release 2.0's design file and constraints. Synthesis there gives release
2.0's netlist byte for byte (SHA-256 ``20383c91...``, runs 050 and 051), so
the checks on the RTL are release 2.0's: CI's ``r2-function`` step runs them
for both releases, and sign-off's bench, coverage, mutants and faults of
release 3.0's configuration run the same bench on the same RTL.

Checks of the layout
--------------------

* The tapeout check (``flow/check_tapeout.tcl``) judges the starting and
  final utilization as in every outline (specification, Floorplan), so it
  fails on release 3.0's layout (67.13% and 70.00%). With
  ``COMPACT_OUTLINE`` it holds ``clk``'s slow arrival to 2.4 to 2.9 ns. In
  run 051, when the check still held the final layout to four points over
  the start, ``make tapeout-badinput`` in release 3.0's build showed the
  crowded copy failing at 72.64% and the delayed leaf at 2.608 to 2.912 ns.
  Its SPI case delays two stages of the SPI tree in this outline, because
  one narrow delay cell left the spread at 0.198 ns, and then fails at 0.394
  ns.
* The spares line of the tapeout check covers every cell at final. With
  ``SPARE_ROW_COVER`` the spares stage covers every row as well, because the
  first layout failed that line on a buffer that the repairs put into the
  empty south strip (run 051).
* ``flow/report_sram_hold.tcl`` reports hold on every input pin of the north
  SRAMs, the worse of the two corners, at global route and on the final
  database, with the worst path. It is a report, not a check: sign-off's
  ``slack`` judges hold.
* ``flow/unit_regions.py`` gives cell area by unit and region and each
  region's density, and fails if the DEF has no rows, the banks do not form
  two columns of four rows, or a netlist cell is not placed.
* ``make r3-pinout`` runs the pin order and pad check on release 3.0's final
  database and writes *Hoylake-ARF release 3.0 pin order and pad placement*.
* The gate-level runs of release 2.0 (``gate-scan``, ``gate-xcheck``,
  ``gate-bist``, ``gate-scan-out``) and the gate-duty check, on release 3.0's
  final netlist, made in the copy by ``make signoff``. On run 052's netlist
  the scan shift run, the unknown-output run, the 23 BIST runs and the
  gate-duty check passed. The scan output run judged every sample right (0
  wrong of 6,519) but failed its own rule that each chain end be seen at 0
  and at 1 in capture: chain 4's end stayed at 1 in all 30 samples, because
  the last 89 flops of that chain are transmitter registers that hold one
  value through every capture (a probe copy of the bench, not kept). This
  is a listed miss of release 3.0 (README, Open). Run 053 tried chain ends
  on datapath registers, which passed the run but gave no closed layout.
* ``make releases`` rebuilds releases 1.0, 1.1, 1.2 and 2.0 by their own
  flows and compares their final DEFs with those of runs 039, 040, 042 and
  049. On commits 89db78a and ba46950 all four were equal (5 min each):

.. code-block:: text

   release 1.0 DEF: e226539f900adcdd492cb63c3ec76ce76ec663648e0549a6ed968597f9449262, equal to run 039's
   release 1.1 DEF: 12c8b7d5b6a53e419421bd73a773e5016d85b0eaddfbb9be2122468365d3cd6a, equal to run 040's
   release 1.2 DEF: 8e8b9cb5c957ca83db18bf7f62376ffc04cd21bc8cb1c6174ec782948ae7bb34, equal to run 042's
   release 2.0 DEF: 298c322f5672e67bbeb96d7ce81f9765521c25ed67213d1082b9d410e7aec680, equal to run 049's

Release 2.1
===========

Release 2.1 is release 2.0 with ``bist_start`` made to ignore a level held
across ``rst_n`` (specification, Release 2.1 ECO). ``make r21-tree`` copies
release 2.0's tree and applies ``eco/bist_pin_rtl.patch`` and
``eco/bist_pin_bench.patch``, and ``signoff/hoylake_2_1.toml`` reads that
copy's design file and constraints.

Checks
------

* The bench's ``bist`` run goes on after its two BIST runs with the pin
  across a reset. First the pin is raised after four low cycles, the run is
  left to end, and 10 to 2,000 cycles after ``bist_done`` rises ``rst_n`` is
  held low for 100 to 300 ns with the pin still high. Then, with the pin low
  and no run under way, ``rst_n`` falls and the pin rises while it is low,
  and ``rst_n`` rises 100 to 300 ns after it fell. The waits and lengths are
  drawn from the simulator's seed and printed. After each release a rise of
  ``bist_done`` fails the run, ``STATUS`` must read ``INIT_DONE`` alone 1,300
  cycles after the release, and the workload case must come out right from
  the second whole frame on. Last, a rise of the pin after four low cycles
  must start a run that passes, so a pin that never starts a run fails too.
  The watchdog is armed again for this part, since the design check allows
  twelve bench runs and the part joins the ``bist`` run.
* Faults in release 2.1's configuration: ``pin_seen`` reset to 0 again, and
  the synchronizer reset to 0 again, each caught by the bench's ``bist`` run;
  and release 2.0's two faults on release 2.1's copy.
* The tapeout check, and the gate-level scan shift, unknown-output, scan
  output and BIST runs and the gate-duty check, on the ECO's final netlist,
  made in the copy by ``make signoff``. The scan capture map reads the three
  renamed flops as held complements.

* The utilization rule of the floorplan and tapeout checks (specification,
  Floorplan), which holds every outline to the row-grid square nearest to
  53% and the final layout to 57%. In the working build the targets group
  of ``flow/check_floorplan.tcl`` failed on release 3.0's scan netlist
  (``make ci-r3-floorplan``: 67.13%, with 65.38% one step larger), and
  ``make r2-tapeout-badinput`` failed all seven of its cases on release
  2.0's layout, the scan-stage case at 54.50% at detailed placement against
  53.23% one step larger. Its SPI case now delays two stages of the SPI
  tree in every outline, because one delay cell left release 2.0's SPI
  spread at 0.177 ns.

In runs 055 and 056 (clean checkouts of commits 91d8d43 and c26a326), the
bench, gate-level bench, coverage, mutants and faults checks of release 2.1's
configuration passed (4 of 4 faults caught), as did the tapeout check and the
gate-level scan shift, unknown-output, scan output and 23 BIST runs and the
gate-duty check on the ECO's final netlist.

On release 2.0's RTL the ``bist`` run fails with ``STATUS is 0x00000004 1300
cycles after the release, expected INIT_DONE alone`` and ``bist_done`` rising
about 10,257 cycles after the release, in both cases (8 errors, 2 output
frames wrong), and with the mend it passes, in sign-off's bench on
Verilator.

Mutants
=======

``signoff run signoff/hoylake.toml -j 4 --only mutants --out
build/signoff/NAME`` draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught. A mutant that is proved equivalent
or set aside is replaced by another. Release 1.1's draw is in Release 1.1,
Results of run 040. The first column is the bench of commit
``4c9d9f2`` on the RTL of commit ``c18ffb7``, and the second the bench of this
commit on the RTL of commit ``4bc7be3``, which took 511 s on four cores.

=============  ==============================  ==============================
draw           before (``NAME`` = ``func1``)   after (``tb2-mutants``)
=============  ==============================  ==============================
all            27 of 30 caught, survivors 5,   27 of 30 caught, survivors 5,
               10 and 16                       10 and 16
control        18 of 20 caught, survivors 103  20 of 20 caught, 108 proved
               and 105, 108 proved             equivalent, 99 set aside
               equivalent, 99 set aside
=============  ==============================  ==============================

Survivors
---------

A survivor gets a better test. Where no test at the pins can tell the mutant
from the design, the reason is given here.

.. list-table::
   :header-rows: 1
   :widths: 7 28 65

   * - mutant
     - change
     - outcome
   * - 103
     - ``rtl/blanking.v:179``: ``written`` is never reset
     - Caught by ``softreset``. The second soft reset lands part way through
       the blanking burst and leaves the count of written channels there, so
       after the restart the unit fetches the last good value and run length
       of another channel, and the gaps of channel 17 close wrong (output
       frame 68, ``1 channels wrong, first channel 17 is 19d32f, expected
       d6c81d``).
   * - 105
     - ``rtl/cov_store.v:113``: ``init_done`` inverted in ``init_done <=
       1'b1``
     - Caught by ``softreset``. The initialization ends early: ``STATUS``
       reads 0x1 twenty cycles before its end, the frame that starts 600
       cycles after the release is taken, ``FRAME_COUNT`` reads 5 four frames
       later, and the output comes a frame early.
   * - 5
     - ``rtl/cov_store.v:168``: ``g_bank[7].rd_en`` is never reset
     - Survives, and no pin-level test can catch it. ``rd_en`` is loaded in
       every clk cycle from the controller's read command, which the
       controller's own reset holds at 0, and the clock runs through every
       datapath reset (at least ten cycles). After the first clk edge of a
       reset the mutant therefore holds the same 0 as the design. Before that
       edge it can leave at most one read of bank 7 on port A, which changes
       no word. Its data goes to the bank's capture flop, which no lane takes
       until the controller issues reads after the release, and during BIST
       the macro takes its BIST pins instead.
   * - 10
     - ``rtl/reciprocal.v:41``: bit 20 of ``square`` stuck at 0 in the start
       branch
     - Survives, and no pin-level test can catch it. The start branch loads
       ``square`` from ``{gamma, 32'd0}`` masked by ``top_fits``, so bits 31
       to 0 are 0 for every ``gamma`` and the mutant changes nothing. The
       check's own proof did not decide it in its time.
   * - 16
     - ``rtl/clock_gate.v:9``: ``clk_in`` inverted at the clock gate of
       ``u_tx0.g_word[2]``
     - Survives, and no pin-level test can catch it. With the inverted clock
       the gate's latch opens while clk is high and the gated clock pulses
       while clk is low, so word 2 of port 0's transmit bank (channel 2)
       takes the same result half a cycle early, on the falling edge after
       the write, and holds it as the design does. The word is read only
       when the bank is copied to the sender at the launch of bit 191, 13
       cycles before ``frame_done`` and so 6,612 cycles after the one
       before. Channel 2's result is written within
       about 950 cycles after ``frame_done`` (a blanking burst of about 330
       cycles, three updates of at most 200 and the notch's 9), so the write
       and the copy never fall in one cycle. In reset the word is held by its
       asynchronous reset in both. The half-cycle shift would matter only for
       timing, which the bench does not model.

What is not checked
===================

* ``accfull`` is left out of the sign-off runs. At 440 frames it takes
  11.5 s, which would bring the eight runs from 20.3 s to 32 s against the
  limit of 40 s, and by the model's own figures its largest pass-1 sum is
  2^46, which a 48-bit accumulator also holds. The full accumulator range of
  DR-7 cannot be reached from the pins. The stress vectors of the datapath
  unit bench
  (``tb/unit/rls_unit_vectors.py``) load full-scale covariances and
  references instead.
* A write that lands in the clk cycle of ``frame_done`` takes effect one frame
  later. The bench cannot place a write on one clk cycle from the pins, so it
  checks only that a write made well before ``frame_done`` acts at it.
* The bits of the frame in which a reset or BIST start lands that were sent
  before the stop, the first whole frame after ``rst_n``, and the outputs
  other than their level while ``rst_n`` is low are not judged, because the
  interface does not give them.
* ``STATUS.LOCKED`` is said to change about 30 cycles after ``frame_done``, so
  the bench reads it only late in a frame.
* ``test_mode`` and ``scan_en`` are held at 0. Scan has its own simulation
  (see Gate-level runs on the final netlist). ``scan_out`` is checked only
  for its level in reset, which the RTL meets by tying it to 0 and the
  stitched netlists of the layouts before commit ``f879579`` did not (see
  Random start states and netlists).
* The runs of the case ``workload`` are 160 frames long, so they end before
  the regressor reaches its steady state.
