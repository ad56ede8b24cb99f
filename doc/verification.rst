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
                           ``host_sd``, unknown outputs
``tb/spi_master.sv``       SPI master, mode 0 at 10 MHz, with the 100 ns spacing rules
``tb/bench_pkg.sv``        register map, reset values, error count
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
transfer after a reset or a cut transfer is at the first allowed time. Reads
sample ``spi_miso`` just before each rising edge.

Case alignment
==============

Case frame 0 goes in on the first frame taken in. After ``rst_n`` that is the
second whole frame, because the initialization ends about 1,030 cycles after
the release and the first whole frame starts 25 cycles after it. Output frame
``n`` of the case is compared with bench frame ``base + n``, so the ten-frame
latency is part of every comparison. Register writes of ``regs.hex`` start at
the first allowed time after ``rst_n`` and must land before the first taken
frame's ``frame_done``. A case without writes gets a read of ``ID`` there
instead.

After a soft reset or a BIST run the first frame taken in is the first one
that starts after the initialization. The interface gives its length only as
about 1,030 cycles, and the bench cannot see its end. It takes the end to lie
between the release (the 40th edge of the write that clears ``SOFT_RESET``,
or the rise of ``bist_done``) and 1,100 cycles later, and fails if a frame
starts inside that window. The runs place their soft reset and BIST start so
that the window falls well inside a frame. From the frame after the one in
which the datapath stopped, up to ten frames after the restart frame, every
output frame must be zero. From there the case's output is compared again
from its tenth frame, with the case's input replayed from the restart frame.

Checks in every run
===================

========================================  =====================================================
check                                     rule
========================================  =====================================================
bit clock                                 high exactly 13 and low exactly 12 clk cycles, first
                                          rise within 8 cycles of the release of ``rst_n``
frame sync                                high in bit 264 only, 265 bits a frame, the first
                                          bit period after ``rst_n`` is bit 264
host side                                 ``host_bclk`` and ``host_fs`` equal the ADC side
launch                                    ``adc_fs`` and ``host_sd`` change only in the time step
                                          of a rising bit clock edge
idle bits                                 ``host_sd`` is 0 in bits 192 to 264
``spi_miso``                              0 outside read data: with ``spi_cs_n`` high, in
                                          writes, and before edge 17 of a read
unknown outputs                           no output but ``scan_out`` is unknown after the first
                                          reset, checked on every change and every bit clock edge
                                          (four-state simulator only)
latency                                   in every run with a case, each channel's good input
                                          of the first 16 frames taken in comes out exactly 10
                                          frames later and at no other lag
========================================  =====================================================

``scan_out`` is left out of the unknown check because it carries the last flop
of a scan chain, which need not have a reset.

Runs
====

Results are from the RTL as of commit ``c18ffb7`` with the bench of commit
``4c9d9f2``. Verilator times are from ``signoff run signoff/hoylake.toml
--only design,bench`` with the bench entry below, which passed all eight runs
and reported ``rtl_simulation_s=18.509`` for them together. Poppy times are for ``poppy sim -f tb/files.f --top hoylake_tb
--seed 1 +test=NAME +period_ns=9.434`` in four states, from a warm compile
cache.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 10 9 9

   * - run
     - what it checks
     - covers
     - result
     - Verilator
     - Poppy
   * - ``workload``
     - The ``workload`` case, 160 frames, all 32 channels bit for bit. Reads
       ``CONFIG``, ``UPDATE_CYCLES`` and ``FRAME_CYCLES`` at the end and prints
       ``FIGURE update_cycles``, ``lanes``, ``frame_cycles`` and
       ``latency_frames`` (171, 4, 5,500 and 10). ``OVERRUN`` must be clear,
       and ``FRAME_CYCLES`` must hold at least 32 full updates, because the
       later frames of the case update every channel back to back. This run
       gives the activity for power.
     - DR-1, DR-6, DR-10
     - pass
     - 4.5 s
     - 12.7 s
   * - ``blanking``
     - The ``blanking`` case bit for bit. The bench first checks that the case
       holds gaps of exactly 8 and 9 samples, a gap at start-up, both
       full-scale codes and a flagged frame.
     - DR-5
     - pass
     - 1.8 s
     - 5.5 s
   * - ``stimstop``
     - The ``stimstop`` case bit for bit, with ``STATUS`` read late in every
       frame. ``LOCKED`` must rise and then fall after the stop, and while it
       reads 0 the good samples of that frame and the eight before it must
       leave unchanged, so the channels subtract nothing.
     - DR-2, R2-1
     - pass
     - 4.2 s
     - 10.5 s
   * - ``shift8``
     - The ``shift8`` case, which writes ``RLS_SHIFT`` = 8 at the first
       allowed time, bit for bit, and reads the write back.
     - DR-1, DR-2
     - pass
     - 3.0 s
     - 8.7 s
   * - ``registers``
     - Pattern traffic with no current, so every output frame from the tenth
       must carry its input. Reset value of every register, ``STATUS`` = 0
       and ``FRAME_COUNT`` = 0 in the first transfer. Read and write of every
       field, ``RLS_SHIFT`` clamping (0, 7, 15, 0x109, 0x80000008,
       0xFFFFFFFF), writes to read-only registers ignored, ``UPDATE_CYCLES``
       and ``FRAME_CYCLES`` cleared by a write, ``FRAME_CYCLES`` at least 32
       times the 24 cycles of an inactive channel after the next frame, nine
       unlisted addresses read 0
       and change no register, writes cut at edges 1, 8, 20 and 39 write
       nothing, a read cut at edge 30, bits after the 40th ignored. A write of
       ``LOCK_MIN`` = 0 must make ``LOCKED`` rise at the 16th ``frame_done``
       after it, and restoring it must make ``LOCKED`` fall at the 4th, so a
       configuration write takes effect within one frame. ``FRAME_COUNT``
       counts one a frame.
     - DR-3
     - pass
     - 0.8 s
     - 2.9 s
   * - ``resets``
     - ``rst_n`` at 100 ns from the start state, and alone in mid-traffic, each
       followed by a transfer at the first allowed time and the case compared
       again. Transfers whose ``spi_cs_n`` fell before ``rst_n`` rose, released
       after edge 10, after edge 39 and before edge 1, and one wholly inside a
       long reset, are ignored. ``rst_n`` in each of the 8 clk cycles after the
       40th edge of a write and after the 8th edge of a read loses that
       transfer and leaves the next one intact. ``spi_cs_n`` high alone at
       edge 20, and rising 0 to 6 cycles after the 40th edge, which must keep
       the write. Then all three resets together in mid-traffic: soft reset
       set, ``rst_n`` falling as ``spi_cs_n`` rises in the middle of a write,
       then the case compared for 32 frames.
     - DR-3, DR-6
     - pass
     - 1.2 s
     - 4.2 s
   * - ``softreset``
     - The case in traffic, ``FRAME_COUNT`` = 6 after six frames, then
       ``SOFT_RESET`` set and cleared by two back-to-back writes. The next
       transfer must read ``STATUS`` = 0 (initialization running), the other
       registers must keep their values, the output must be zero until ten
       frames after the restart and then match the case restarted, for 32
       frames. ``FRAME_COUNT`` = 4 four frames after the restart.
     - DR-5, DR-6
     - pass
     - 0.8 s
     - 2.6 s
   * - ``bist``
     - BIST started from SPI just after ``frame_done`` in mid-traffic.
       ``BIST_START`` reads 0, ``BIST_BUSY`` is set, a second request from SPI
       and one from the pin are ignored, the run takes 10,240 to 10,700 cycles
       (10,256 measured), ``bist_fail`` and ``BIST_RESULT`` stay 0. The output
       is zero until ten frames after the restart and then matches the case
       restarted for 60 frames, which reaches the regressed output frames
       (from output frame 51 of the case). Then BIST from ``bist_start``:
       ``bist_done`` falls, a request from SPI is ignored, and the case is
       compared again for 32 frames.
     - DR-4, DR-5
     - pass
     - 2.3 s
     - 8.2 s
   * - ``accfull``
     - The ``accfull`` case, 440 frames, bit for bit. Not in the sign-off list
       (see below). Run by hand with the same Verilator build.
     - DR-7
     - pass
     - 14.7 s
     -

The ``resets`` and ``bist`` runs also passed in Poppy from a random start
state of the chip (``--seed 2 --two-state=random:7 --two-state-module
hoylake_chip``), in 26 s and 40 s.

Sign-off entry
==============

The bench entry of ``design.json``::

    "bench": {"top": "hoylake_tb",
              "files": ["tb/bench_pkg.sv", "tb/spi_master.sv", "tb/frame_monitor.sv",
                        "tb/frame_io.sv", "tb/hoylake_tb.sv"],
              "inc": ["tb"], "data": ["tests/cases"], "timescale": "1ns/1ps", "seconds": 30,
              "plusargs": ["+test=workload", "+test=blanking", "+test=stimstop", "+test=shift8",
                           "+test=registers", "+test=resets", "+test=softreset", "+test=bist"]}

The ``softreset``, ``resets`` and ``bist`` runs replay the ``workload`` case.
``+case=NAME`` picks another, and ``+cases=DIR`` reads the cases from another
folder.

What is not checked
===================

* ``accfull`` is left out of the sign-off runs. At 440 frames it takes about
  15 to 19 s, which would bring the runs to 33 to 37 s against the limit of
  40 s, and by the model's own figures its largest pass-1 sum is 2^46, which a
  48-bit accumulator also holds. The full accumulator range of DR-7 cannot be
  reached from the pins. The stress vectors of the datapath unit bench
  (``tb/unit/rls_unit_vectors.py``) load full-scale covariances and
  references instead.
* A write that lands in the clk cycle of ``frame_done`` takes effect one frame
  later. The bench cannot place a write on one clk cycle from the pins, so it
  checks only that a write made well before ``frame_done`` acts at it.
* The output of the frame in which a reset or BIST start lands, the first
  whole frame after ``rst_n``, and the outputs while ``rst_n`` is low are not
  judged, because the interface does not give them.
* ``INIT_DONE`` and ``LOCKED`` during a BIST run are not judged, for the same
  reason.
* ``scan_out``, ``test_mode`` and ``scan_en`` are held at 0 and not checked
  here. Scan has its own simulation.
* The runs of the case ``workload`` are 160 frames long, so they end before
  the regressor reaches its steady state.
