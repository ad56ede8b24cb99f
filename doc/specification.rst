=====================================
Hoylake-ARF design specification
=====================================

Hoylake-ARF removes transcranial alternating-current stimulation (tACS)
artifacts from 32 EEG channels. Five TDM serial receivers bring in the 32 EEG
channels and the recorded stimulation current at 16 kSPS. Every channel is
blanked, regressed against 16 stimulation references and notched, and the
cleaned samples leave on four TDM transmitters. The chip is one flat level in
IHP SG13G2, 57,797 standard cells (10,330 flip-flops) and eleven SRAMs inside a
56-pad ring, clocked at 106 MHz from a pad. The plan's estimate of about 31,000
cells was low, and Cells by unit below shows where they go.

What is seen at the ports and registers is specified in the interface
document (``doc/interface.rst``). This document gives the arithmetic, the
schedules, the resets, the floorplan and the clocking, and derives the main
sizes and margins. Where the two documents meet, the interface document holds
the port-level rule and this one the internal reason.

Names
=====

==================================  ===================================================
item                                name
==================================  ===================================================
sign-off level (the only one)       ``hoylake`` (``signoff/hoylake.toml``)
top module (pads and core)          ``hoylake_chip``
core module                         ``hoylake_core``
timing modes                        ``func``, ``shift`` (scan shift at 20 MHz), ``bist``
SDC clocks                          ``clk``, ``spi_sclk``, ``adc_bclk``, ``host_bclk``
sizing parameter                    ``LANES``, 4 to 6
bench figures                       ``update_cycles``, ``lanes``, ``frame_cycles``,
                                    ``latency_frames``
==================================  ===================================================

Clocking and frame timing
=========================

The core clock ``clk`` is 106 MHz (9.434 ns). Every serial port's bit clock is
``clk`` divided by 25, which gives 4.24 MHz (235.85 ns). The bit clock is high
for 13 core cycles and low for 12. A frame is 265 bit clocks, which is 6,625
core cycles and exactly 16 kSPS.

One frame timer (``frame_timer``) holds a phase counter (0 to 24) and a bit
counter (0 to 264). It is reset by ``rst_n`` alone, so the bit clocks and frame
syncs keep running through a soft reset and through BIST. It starts at bit 264,
phase 0, so the first bit clock after reset carries the first frame sync.

* The bit clocks rise on the core edge that sets phase 0 and fall on the edge
  that sets phase 13.
* Frame sync (``adc_fs``, ``host_fs``) is high during bit 264, the last bit of
  the previous frame (normal framing, *Bausteine für synchrone, serielle
  Schnittstellen*, section 4.8.3.3).
* Slot ``s`` (0 to 7) takes bits ``24s`` to ``24s+23``, MSB first. Bits 192 to
  264 are idle and the chip drives ``host_sd`` low there.
* Frame sync and transmit data are launched on the bit clock's rising edge.
* Receive data is sampled on the 13th core edge after the rising edge, the edge
  that lowers the bit clock. Sampling on the 12th edge would miss by about
  0.3 ns at the slow corner with a 10 pF board load (see the constraints
  document).

No internal logic is clocked by a bit clock. The receive path is therefore a
multicycle path of 13 core cycles (hold 12) from the bit clock to ``clk``. Its
proof is the fixed phase of the divider, and the testbench checks the phase at
the ports.

``spi_sclk`` (10 MHz) is asynchronous to ``clk``. In scan shift ``test_mode``
selects ``clk`` for the SPI domain through the ``clock_mux`` wrapper, so every
scan flop shifts on ``clk`` at 20 MHz. ``bist`` mode is ``func`` with the SRAMs'
BIST ports selected.

Number formats
==============

All values are two's complement integers. The real value of a quantity is its
integer times its unit. ``s`` is the forgetting shift (register
``RLS_SHIFT``, 8 to 14), and units that depend on ``s`` move with it.

=========  =====  ========================  ==========================================
quantity   bits   unit                      comment
=========  =====  ========================  ==========================================
``d``      24     1 ADC LSB                 input sample, blanked
``x``      18     2^-17                     reference, ``|x| <= 131071``
``P``      32     2^-(24+s)                 covariance word, saturating
``u``      54     2^-(41+s)                 accumulator ``P x``
``u32``    32     2^-(24+s)                 ``sat32(rnd(u, 17))``
``g``      54     2^-(41+s)                 ``x' u32``
``gamma``  24     2^-20                     unsigned, clamped to [2^19, 2^24-1]
``r``      18     2^-16                     ``1/sqrt(gamma)``, 16,384 to 92,681
``v``      18     2^-(12+s)                 ``u/sqrt(gamma)``, saturating
``k``      18     2^-(12+s)                 ``u/gamma``, saturating
``w``      32     2^-8 ADC LSB              weight, saturating
``e``      24     1 ADC LSB                 a-priori error, saturating
=========  =====  ========================  ==========================================

``rnd(a, n)`` is ``(a + 2^(n-1)) >> n`` with an arithmetic shift, so halves round
up. ``satN`` clamps to the signed N-bit range. ``>>`` is always arithmetic.

The units are chosen from the steady state. With sinusoidal references of unit
amplitude the autocorrelation is ``I/2``, so ``P`` settles near
``2(1 - lambda) I``, which is ``2^(1-s)`` and 2^25 in its own unit at every
``s``. A 32-bit word then has 64 times headroom, and the ceiling
``CEIL = 2^29`` is sixteen times the steady state. ``v`` is about ``P x`` and
sits near 2^13 at steady state and near 2^17 at the ceiling, the top of its
18 bits. The initial value ``P0`` is therefore the ceiling, 2^29, which is as
large as ``v`` allows. A larger ``P0`` would converge faster, because the
start acts as a prior worth about ``1/P0`` updates (128 at ``s = 12``), but
the word and ``v`` would need more bits. The 54-bit accumulator holds 16 full-scale
products (``2^31 * 2^17 * 16``), which is the case of DR-7.

Artifact regression
===================

Each channel ``c`` has a 16x16 covariance ``P``, 16 weights ``w`` and two notch
weights. Per frame it takes the blanked sample ``d`` and its freeze flag
``frozen`` from the blanking unit, and the references ``x[0..15]`` and the
``active`` flag from ``refgen``. ``lambda = 1/(1 + 2^-s)``, so dividing by
lambda is ``t + (t >> s)``.

The channel update, in order::

    y      = sat24(rnd(sum_j w[j] * x[j], 25))
    if not active:                      # references not valid for this frame
        e = d                           # nothing is subtracted, nothing updates
    else:
        e = sat24(d - y)
    if active and not frozen:
        u[i]   = sum_j P[i][j] * x[j]                    # 54 bits, pass 1
        u32[i] = sat32(rnd(u[i], 17))
        g      = sum_i x[i] * u32[i]
        gamma  = clamp(LAMBDA(s) + rnd(g, 21 + s), 2^19, 2^24 - 1)
        r      = isqrt(floor(2^52 / gamma))
        v[i]   = sat18(rnd(u32[i] * r, 28))
        k[i]   = sat18(rnd(v[i] * r, 16))
        for every (i, j):                                 # pass 2
            t = P[i][j] - rnd(v[i] * v[j], s)
            if P[i][i] < CEIL and P[j][j] < CEIL:         # values before pass 2
                t = t + (t >> s)
            P[i][j] = sat32(t)
        w[i]   = sat32(w[i] + rnd(k[i] * e, 4 + s))

``LAMBDA(s) = floor(2^(20+s) / (2^s + 1) + 1/2)``, a table of seven entries.
``isqrt`` is the integer square root, so ``r`` is the largest integer with
``r^2 * gamma <= 2^52``.

Pass 2 subtracts ``v[i]*v[j]``, the one product that words ``(i,j)`` and
``(j,i)`` share bit for bit, and the ceiling test reads both diagonals, so ``P``
stays exactly symmetric (DR-1). A gain form ``k[i]*u[j]`` would round the two
words differently, and the antisymmetric part would grow by ``1/lambda`` every
update. ``P`` stays bounded for three reasons (DR-2): ``s`` is at least 8, every
write saturates, and the ``1/lambda`` step stops for a pair while either
diagonal is at or above ``CEIL``. While ``refgen`` reports the stimulation
unlocked, every channel is inactive, because references that stop rotating let
``P`` grow at every ``s``.

A channel that is inactive subtracts nothing, and neither the regressor nor the
notch updates. This keeps a frozen regressor from subtracting an artifact that
has gone when the stimulation is switched off (second review, case 1).

Notch
-----

The notch removes what is left of the fundamental with two LMS weights ``na``
and ``nb`` per channel (unit 2^-8 ADC LSB, 32 bits). With ``mu = NOTCH_MU``::

    if not active:
        out = e
    else:
        out = sat24(e - rnd(na * x[0] + nb * x[1], 25))
    if active and not frozen:
        na = sat32(na + rnd(out * x[0], 9 + mu))
        nb = sat32(nb + rnd(out * x[1], 9 + mu))

``out`` is the cleaned sample.

Reference generator
===================

``refgen`` runs once per frame ``m`` on the stimulation current ``i`` (slot 0 of
``ref_sd``, 24 bits) and the previous frame's current ``ip``. It keeps the
phase ``theta`` (32 bits, unit 2^-32 of a turn), a two-weight fit ``pa``,
``pb`` of the current (unit 2^-8 ADC LSB), a frequency integrator ``integ``,
``ip``, two counters and a history of nine ``(theta, locked)`` pairs. ``F0``
is register ``STIM_FREQ``, the phase step per frame of the programmed
stimulation frequency (``round(f * 2^32 / 16000)``).

::

    sn, cs = SIN(theta), COS(theta)
    pred   = rnd(pa * sn + pb * cs, 25)
    err    = sat24(i - pred)
    sh     = SIN(F0 >> 1)                           # about 2^17 sin(w/2)
    S      = (i - ip)^2 + rnd(i * sh, 16) * rnd(ip * sh, 16)
    V      = max(rnd(LOCK_MIN * sh, 16), 255)
    good   = S >= V * V
    was    = locked
    if good: bad_count = 0;  good_count = min(good_count + 1, 31)
             if good_count >= 16: locked = 1
    else:    good_count = 0; bad_count = min(bad_count + 1, 7)
             if bad_count >= 4: locked = 0
    push (theta, locked) into the history          # the oldest of nine drops out
    if was and not locked:                          # lock lost: start again
        pa = 0;  pb = 0;  integ = 0
    else:
        pa = sat32(pa + rnd(err * sn, 12))
        pb = sat32(pb + rnd(err * cs, 12))
    integ  = sat32(integ + rnd(pb, KI))
    theta  = theta + F0 + integ + rnd(pb, KP)      # modulo 2^32
    ip     = i

The lock test rests on an identity of sampled sines. For ``i = A sin(w m + p)``
with ``w = 2 pi F0 / 2^32``, ``(i - ip)^2 + 4 sin^2(w/2) i ip`` equals
``A^2 sin^2(w)`` in every frame, whatever the phase. ``S`` is that sum with
``4 sin^2(w/2)`` formed from the sine table, and ``V^2`` is the same sum for a
sine of amplitude ``LOCK_MIN``, so ``good`` means that the current is a sine of
at least ``LOCK_MIN`` at about the programmed frequency. ``S`` has 51 bits and
``V`` 26. Lock comes 16 frames after the stimulation starts. When the current
stops, ``S`` falls to 0 one frame later at any phase, so lock is lost four
frames later, which the eight frames of look-ahead in ``active`` cover. A zero
current can never lock. At 1 Hz ``sh`` is only 25, so ``LOCK_MIN`` there is
held to within about 25%.

Noise on the recorded current enters ``S`` through the difference ``i - ip``,
whose variance is twice that of the noise, while the sine's part of ``S`` is
only ``A^2 sin^2(w)``. Once the current stops, ``S`` is about the square of
the difference of two noise samples, and a frame counts as bad only while that
difference stays below ``V``. A frame or two of good noise resets the count of
bad frames, and 16 in a row lock the loop again. For a current with ``sigma``
rms of noise, ``V`` must therefore be at least ``3.5 sigma``, so that lock is
lost within four frames of a stop at every phase. This bound is on ``V``
alone, whatever the frequency.

``rnd(LOCK_MIN * sh, 16)`` is about ``LOCK_MIN sin(w)``, which falls with the
frequency while the noise does not, so a single ``LOCK_MIN`` misses the bound
at one end of the band or the other. ``V`` therefore has a floor of 255,
which meets the bound for noise of up to 72.9 LSB rms at every frequency. The
cases' current carries 100 LSB of uniform noise (58 LSB rms), whose bound is
203. With the reset ``LOCK_MIN`` of 131,072 (a sixteenth of a typical current
of 2^21) the floor sets ``V`` below about 5 Hz (``sh`` below 128), and
``LOCK_MIN`` sets it above. At 10 and 100 Hz the lock test is thus the same as
without the floor.

The floor also sets the smallest current that can lock at low frequencies.
At 1 Hz (``STIM_FREQ`` 268,435, ``sin(w)`` = 3.927e-4) the sine part
``A sin(w)`` must clear 255 near the zero crossings, so a current needs about
650,000 LSB to gain lock. Near the peaks ``S`` is the product
``rnd(i sh, 16) rnd(ip sh, 16)``, which clears 255^2 only from about
667,000 LSB, so a current between the two locks and loses lock within each
cycle, and every loss clears the fit. With the cases' noise the model's
currents of 755,000 LSB and more never lost lock over four cycles, in 96
runs each (model document, Noise floor of the lock test). Near these levels
a start close to a zero crossing locks up to a quarter cycle late, so lock
comes 16 frames after the start only for currents well above them
(1,200,000 LSB at 1 Hz).

The host writes ``LOCK_MIN`` only for a board whose current is noisier than
72.9 LSB rms. It must then hold ``V >= 3.5 sigma`` with the chip's own
``sh``, which the sine table steps every 2^17 of ``STIM_FREQ`` (0.49 Hz), so
the rule is ``LOCK_MIN >= (ceil(3.5 sigma) 2^16 - 2^15) / sh`` at the lowest
``STIM_FREQ`` in use, with the noise that the host measures on the current.
``3.5 sigma / sin(w)`` falls short between the table's steps. At 1.4648 Hz
(``STIM_FREQ`` 393,215) ``sh`` is still 25, and for 80.54 LSB rms that rule
gives 490,037, which leaves ``V`` at the floor of 255 where 282 is needed,
and 15 of 480 stops kept lock past four frames. The rule on ``sh`` gives
737,936 and ``V`` = 282, and lock was then lost four frames after every
stop.
Release 1.0 had no floor, and its host had to write ``LOCK_MIN`` at low
frequencies.

The model's long checks (``python3 model/check_long.py --jobs 4``) give these
figures for the cases' noise of 58 LSB rms, both with the reset registers.

====================================================  =============================  =============================
58 LSB rms on the current, reset ``LOCK_MIN``         release 1.0, no floor          floor of 255
====================================================  =============================  =============================
1 Hz, stop at twelve phases, frames to lose lock      4 to 67, one relock            4 at every phase, no relock
1 Hz, stops kept past four frames (48, four seeds)    48                             0
1 Hz, chip run stopped at frame 16,000, ``s`` = 12    5 frames regressed with old    none, last active 16,003
                                                      weights (up to 1,052,715
                                                      LSB), last active 16,012
1 Hz, noise alone, 1,000,000 frames                   locked in 3,292 frames         never locked
1 Hz, 2^21 LSB at twelve phases                       locked at frame 15 or 16,      the same
                                                      lost 4 frames after a stop
10 and 100 Hz, 2^18 and 2^21 LSB at twelve phases     locked at frame 15 or 16,      the same
                                                      lost 4 frames after a stop
10 and 100 Hz, 2^17 LSB at twelve phases              locked late at 10 Hz and       the same
                                                      never at 100 Hz, because
                                                      2^17 is ``LOCK_MIN`` itself
====================================================  =============================  =============================

With the floor, lock was lost within four frames at all 48 stops at 1 Hz for
noise of up to 69.6 LSB rms. At 86.9 LSB rms it was kept past four frames at
4 of 48 stops, which is why the host raises ``LOCK_MIN`` for such a board.
The cases carry the noisy current at 10 Hz and at 1 Hz with the reset
registers, and the 1 Hz cases include a stop at the phase where release 1.0
kept lock longest, a chip run that release 1.0 regressed after the stop, and
a stretch of noise alone that release 1.0 locked on.

``KP`` and ``KI`` are the two fields of register ``PLL_GAIN`` (0 to 31, and
``rnd(a, 0)`` is ``a``). ``pb`` is the current's phase lead over ``theta``
times its amplitude, and the loop turns ``theta`` slowly toward it. The
regression does not need ``theta`` aligned with the current, only rotating at
its frequency, because every harmonic has both a sine and a cosine reference.
``STIM_FREQ`` is programmed to the stimulator's frequency, so the loop only has
to follow a slow drift, and the reset gains (``KP = 24``, ``KI = 30``) are weak
on purpose. A fit of two weights converges slowly at 1 to 100 Hz, because at
16 kSPS the sine and cosine references stay nearly collinear for many frames,
and stronger gains turn the reference frequency away by several percent while
the fit settles. ``rnd`` rather than a plain shift keeps a small negative
``pb`` from adding -1 to the integrator every frame. Losing lock clears the fit
and the integrator.

References for the frame being regressed (frame ``m-8``) come from the oldest
history entry ``theta_h``. For harmonic ``h`` from 1 to 8::

    x[2h-2] = SIN(h * theta_h)       x[2h-1] = COS(h * theta_h)

``active`` is the AND of all nine lock flags in the history. A frame is thus
regressed only if the stimulation was locked from its own time up to the
newest frame, which looks eight frames ahead of the sample.

Sine table
----------

``SIN(p)`` for a 32-bit phase ``p`` uses a quarter-wave table of 129 entries
with linear interpolation::

    q  = p[31:30];  a = p[29:16]
    t  = a if q[0] == 0 else 16384 - a         # 0 to 16384
    n  = t >> 7;    f = t & 127
    v  = T[n] + ((D[n] * f) >> 7)
    SIN(p) = -v if q[1] else v
    COS(p) = SIN(p + 2^30)

``T[n] = round(131071 * sin(2 pi n / 512))`` and ``D[n] = T[n+1] - T[n]``
(``D[128] = 0``). The table word at address ``n`` is ``{D[n][13:0], T[n][17:0]}``.
The values are held in ``sine_rom``, which ``model/sine_table.py`` generates, and
the initialization copies them into the shared SRAM.

Blanking
========

A sample is bad when it is either full-scale code (``0x7FFFFF`` or ``0x800000``)
or when bit 0 of slot 1 of ``ref_sd`` (the stimulator's flag word) is set for
that frame, which flags every EEG channel.

The delay line holds eight frames of 32 channels, 256 words. Frame ``m`` of
channel ``c`` lies at address ``32 (m mod 8) + c``. A word is ``{flag, 7'b0,
value[23:0]}``. Each channel keeps the last good value ``A`` (24 bits) and the
count ``run`` of bad samples since it (0 to 9, saturating at 9, where 9 means
"too long to bridge").

For each channel, in frame ``m``, in this order:

1. If the sample is good and ``1 <= run <= 8``, the gap of ``g = run`` words
   (frames ``m-g`` to ``m-1``) is rewritten. With ``B`` the new sample,
   ``diff = B - A`` and ``R[n] = floor(2^16 / n + 1/2)``, word ``j`` (frame
   ``m-g-1+j``, ``j = 1..g``) becomes ``{1, A + ((diff * j * R[g+1] + 2^15) >> 16)}``.
2. The word of frame ``m-8`` is read. Its value is the blanked sample ``d`` and
   its flag the freeze flag.
3. The word of frame ``m`` is written: ``{0, B}`` if good, with ``A = B`` and
   ``run = 0``; otherwise ``{1, A}`` with ``run = min(run + 1, 9)``.

A bad sample thus leaves as the last good value unless the gap closes within
eight samples, in which case it leaves interpolated. The rewrite comes before
the read, because a gap of exactly eight samples includes frame ``m-8``. Every
flagged word freezes its channel's update but still produces an output.

Frame schedule and latency
==========================

Input frame ``m`` is complete when bit 191 has been sampled (``frame_done``,
cycle 4,788 of the frame, 12 cycles before bit 192 starts). The receivers hold it through the 1,825 idle cycles that follow.

=========================  ==============================================  =================
cycles after frame_done    step                                            unit
=========================  ==============================================  =================
0 to about 330             blanking burst: rewrites, read of ``m-8``,      ``blanking``
                           write of ``m``, for channels 0 to 31
0 to about 80              PLL update for frame ``m``, references of       ``refgen``
                           frame ``m-8`` into the reference registers
after both                 channel updates 0 to 31, back to back           ``rls_ctrl``
each channel's end         notch, result into the transmit bank            ``notch``
before the next            all 32 results written                          ``serial_tx``
frame_done
=========================  ==============================================  =================

The 32 blanked samples of frame ``m-8`` and their freeze flags wait in the
staging buffer of ``blanking``, which the regressor drains channel by channel.
Results go into one of two 32-word transmit banks. The banks swap at bit 192,
when the last slot of the frame has been sent, so the results written from
cycle 4,800 of frame ``m`` to cycle 4,800 of frame ``m+1`` leave in frame
``m+2``. The sample of frame ``m-8`` therefore leaves in frame ``m+2``, exactly
ten frames after its input, within the limit of eleven (DR-6).

If the regressor has not finished when the next ``frame_done`` comes, the
sticky ``OVERRUN`` status bit is set. The bench measures 5,593 cycles from
``frame_done`` to the last result (``FRAME_CYCLES``), which leaves about 1,000
cycles of the 6,625 as margin, so this does not happen in operation.

Channel update schedule
=======================

A channel's full update must take at most ``512/L + 72`` cycles, so that all
32 channels fit in a frame. Lane ``l`` takes rows ``gL + l`` for groups
``g = 0 .. ceil(16/L) - 1``. Row ``i`` lies in bank ``i mod 8`` at address
``32c + 16 (i div 8) + j``, so the rows of one group always lie in distinct
banks. For ``L = 4`` lane ``l`` only ever reads banks ``l`` and ``l+4``; for
``L = 6`` a registered crossbar connects the eight banks to the six lanes.
Five lanes take four groups a pass, like four, and gain nothing.

======================================  ==========  ==========
step (cycles)                            L = 4       L = 6
======================================  ==========  ==========
control, first read command              1           1
pass 1, 16 words a group                 64          48
pass 1 drain, ``x' u32`` on the lanes    10          11
reduce across the lanes to ``gamma``     3           3
``reciprocal``, one result bit a cycle   17          17
``v``, ``k`` on the lanes                11          9
pass 2, 16 words a group                 64          48
pass 2 drain to the last write           4           6
total                                    174         143
limit ``512/L + 72``                     200         157
======================================  ==========  ==========

The counts were measured in the datapath's unit bench
(``tb/unit/rls_engine_unit_tb.sv``), from the first cycle of a channel to its
last covariance write, and the chip bench reports the same figure as
``FIGURE update_cycles``. Each lane registers both multiplier operands after
its operand select, because the bank word comes a few hundred um from the bank
edge and would otherwise share a cycle with the multiplier's first stage. Every
lane result therefore arrives one cycle later. The pass 1 drain pays for this
twice, since the ``x' u32`` products must wait for the last row of ``u``, and
pass 2 reads start one cycle later so that each word still meets its product.
With six lanes the read data and the write data each pass a registered
crossbar, which adds one cycle to the pass 1 drain and two to the pass 2 drain.
Three groups leave fewer ``v`` and ``k`` products there, but the ``k`` product
of a slot must wait for its ``v``, so one step between them stays empty. Five
lanes take 176 cycles, two over their limit of 174, and are not used. A channel
that is inactive or frozen skips both passes and takes 24 cycles (25 with the
crossbar) for ``y`` and ``e``. Every channel sends its notch request at step 23
(24 with the crossbar), as soon as ``e`` is known, so requests are at least 24
cycles apart. ``FRAME_CYCLES`` counts from ``frame_done`` to the write of
channel 31's result into the transmit bank, which the notch makes 9 cycles
after the request (``NOTCH_LATENCY`` in ``rls_ctrl``). Pass 2 reads a word on
port A and writes it on port B four cycles later (six with the crossbar), so no
bank is ever read and written at one address in one cycle, which the macro does
not handle. An assertion in ``cov_store`` checks this.

Initialization
==============

After ``rst_n``, after every soft reset and after every BIST run, the
initialization sequence runs before any frame is taken:

* every delay-line word is written ``0x80000000`` (flagged, value 0), every
  ``A`` is 0 and every ``run`` is 9;
* every covariance is set to ``P0 I`` (``P0 = 2^29``): the eight banks are written in parallel
  on port B, 1,024 cycles;
* the weights and notch weights are cleared and the sine table is written;
* ``refgen`` clears ``theta``, the fit, the integrator, ``ip``, the counters
  and the history, so no channel is active for at least 16 frames.

It ends exactly 1,027 cycles after the datapath's reset is released, less
than one frame. The receivers start at the next
frame boundary after it ends, and that frame is the first one processed. The
first eight output frames after it carry flagged, zero samples, because the
delay line holds no real samples yet (DR-5).

Resets
======

========================  ===========================================  =================
reset                     what it resets                               minimum length
========================  ===========================================  =================
``rst_n`` low             everything, asynchronously; release is       100 ns
                          synchronized to ``clk`` by ``reset_sync``
soft reset (``CTRL``)     the ``clk`` datapath, not the register       while the bit is 1
                          file, the SPI slave, ``mbist`` or the frame
                          timer
``spi_cs_n`` high         the SPI slave's shift logic only             100 ns
BIST run                  holds the datapath in soft reset             the run
========================  ===========================================  =================

``rst_n``'s 100 ns cover one ``spi_sclk`` period, so the SPI shift logic, the
armed flag and both handshake toggles are cleared whatever the SPI clock does.
The SPI shift logic is reset while ``rst_n`` is low or ``spi_cs_n`` is high, and
is released by the falling edge of ``spi_cs_n``. It has no synchronizer,
because ``spi_sclk`` runs only inside a transfer (DR-3). An armed flag, cleared
by ``rst_n`` and set while ``spi_cs_n`` is high, makes the slave ignore a
transfer that was already under way when ``rst_n`` rose. The least time from
the release of ``rst_n`` to the first fall of ``spi_cs_n`` is therefore 100 ns,
which sets the armed flag and also lets the ``clk`` domain's reset synchronizer
release (three core cycles) long before the first write lands.

In test mode the reset synchronizer and the soft reset are bypassed, so
``rst_n`` controls every flop's reset directly.

Memory BIST
===========

``mbist`` runs March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0``) on all eleven SRAMs at once through their BIST ports, with the data
backgrounds ``0x00000000`` and ``0xFFFFFFFF``. A two-port bank is written on
port B and read on port A. The run takes ``10 * 1024`` operations plus the
enable sequence, between 10,240 and 10,300 cycles. It is started by a write of
``CTRL.BIST_START`` or by a rising edge on the ``bist_start`` pin, which two
flops synchronize, so the pin must stay low and then high for at least three
``clk`` cycles each. The synchronizer and the flag that holds the pin's last
level reset to 1, so a pin that is high when ``rst_n`` ends starts nothing
until it has been low. ``bist_done`` rises at the end of the run, before the
initialization that follows it.

A BIST run holds the datapath in soft reset for its whole length (DR-4). It
keeps every SRAM's ``MEN`` and ``BIST_MEN`` low for one cycle on each side of
every ``BIST_EN`` change, as the SRAM datasheet asks, and each SRAM wrapper
drives ``*_CLK`` and ``*_BIST_CLK`` from one clock net, because ``BIST_EN``
switches the macro's internal clock between them. After the run the
initialization sequence runs again. The result stays in ``STATUS`` and
``BIST_RESULT`` and on ``bist_done`` and ``bist_fail`` until the next start.

Floorplan
=========

The floorplan follows the data flow from west to east. The receivers and the
blanking unit sit in the west strip beside the ADC pads. The eight covariance
banks form the central field as two columns of four rows, rows 1 and 3 in R0
with pins down and rows 2 and 4 in MX with pins up, so each pair of rows faces
one horizontal lane channel. Lanes 0 and 1 sit in the upper channel and lanes
2 and 3 in the lower one, each under its own two banks.

=====================  =============  =============  =============
row (top to bottom)    orientation    west column    east column
=====================  =============  =============  =============
1                      R0, pins down  bank 0         bank 1
upper lane channel                    lane 0         lane 1
2                      MX, pins up    bank 4         bank 5
3                      R0, pins down  bank 2         bank 3
lower lane channel                    lane 2         lane 3
4                      MX, pins up    bank 6         bank 7
=====================  =============  =============  =============

A vertical spine between the columns carries ``rls_ctrl``, ``reciprocal`` and
the broadcast root. ``refgen``, ``notch`` and the transmitters sit in the east
strip beside the host pads. The three small SRAMs lie along the north strip
with their pins facing south (DR-8): the delay line at the west end, the
weights at the north end of the spine, and the sine and notch states at the
east end. Their pins lie on the bottom edge of the macro, as those of the
banks do, so facing south means R0 for them, not the MX that the plan named.

SRAM read data is registered by a flop under each ``*_DOUT`` pin with no logic
before it, because the 1024-word access takes about 7.5 ns of the 9.434 ns
period at the slow corner.

The core is square and sized for 53% utilization at the scan netlist. The die
adds 362.88 um a side for the bond pads, the seal ring, the I/O cells and the
core ring (DR-9). The outline was fixed at RTL freeze (below). Rows fill a
square core only on a step of 30.24 um, and one step moves the utilization by
about 1.3 points, so the floorplan and tapeout checks take the target as met
when the core is square and no step larger or smaller would bring the scan
netlist nearer to 53%. The final layout may reach 57%.

Clock tree and final utilization
================================

``clk`` enters at its pad on the north side and reaches about 10,200 flops,
the 38 clock pins of the SRAMs (``*_CLK`` and ``*_BIST_CLK``) and the 52
clock gates. The top of the tree is our own (``flow/cts.tcl``). A root
buffer at the core's edge below the pad drives a trunk to the head of the
spine and down the spine to its centre between rows 2 and 3. From there one
branch buffer reaches each tap, so that every tap is the same number of
stages from the pad. The taps stand on the spine in the north strip and in
the upper and lower lane channels, and each takes the clock pins of its band
of the die, SRAM pins and clock gates included. Each clock gate is placed in
the middle of its own flops. The south strip's flops all sit behind clock
gates, so it needs no tap. The trunk's nets, from the root to the taps, are
routed on TopMetal1 and TopMetal2, and the buffers that the tree builder puts
behind the pad and between the trunk centre and the branches are taken out
again.

Below the taps the layout tool's tree builder takes the whole clock at once.
It balances the gated branches against the rest, its leaves drive eight pins
at most, and it holds the skew of its own estimate to 0.1 ns
(``tools/flow.mk``). The tree's nets above the leaves route on Metal4 and
Metal5. Once routed, the tree is balanced again on its extracted wires
(``flow/clock_balance.tcl``). ``spi_sclk`` reaches the 125 flops of the SPI
slave through the clock mux.

The final database is held to the figures below, in mode ``func`` on
extracted wires, at the libraries' own delays with no derate. The arrival is
the latest arrival of the clock's rising edge at a pin, counted from the
edge at the clock's port, and the spread is the latest minus the earliest
over all flop and SRAM clock pins of the clock.

=========================  ==================  ==================
figure                     slow corner         fast corner
=========================  ==================  ==================
``clk`` spread             at most 0.2 ns      at most 0.2 ns
``clk`` arrival            2.2 to 2.7 ns       reported
``spi_sclk`` spread        at most 0.2 ns      at most 0.2 ns
``spi_sclk`` arrival       reported            reported
clock gate pins            reported            reported
=========================  ==================  ==================

The builder's bound covers its estimate before routing, and the routed wires
add to the spread, so the routed tree is allowed as much again. The 0.2 ns
is a fifth of the 1.0 ns that the SRAM read path leaves for wire and skew
(``doc/constraints.rst``). The builder balances the tree at the slow corner
only, and at the fast corner the wires take a larger share of the delay.
Skew there only eats into hold, which the routed timing checks with the real
tree, so the fast corner has the same bound.

The port budgets in ``doc/constraints.rst`` assume that the clock reaches the
flops 2.2 to 2.7 ns after its pad at the slow corner. Up to run 018 the
range was 2.0 to 2.5 ns, but every arrival was read with the vias of the
platform's RC script, at 2 ohms a tenth of the kit's technology LEF, which
sign-off extracts with. At the LEF's 20 ohms run 018's tree reached its flops
at 2.399 to 2.598 ns, where the flow had read 2.212 to 2.345 ns. The range
was therefore moved up with the tree, at the same width, and the budgets were
looked at again for it (``doc/constraints.rst``). A clock gate's clock pin
lies above its own part of the tree, so it is reached 0.4 to 1.2 ns before
the flops, and these pins are only reported.

Release 2.0's tree has 109 gated branches, 25 of them under a second gate.
Its new gates took most of the north strip's registers off the north tap,
which then drove 173 clock pins directly where release 1.0's drove 918, and
its subtree came out of the router about 0.1 ns ahead of the others. The
balance stage therefore measures each tap's sinks on the extracted wires and
puts a delay cell in front of the tap whose sinks arrive earliest, trying a
``sg13g2_buf_1``, a ``sg13g2_buf_2``, a ``sg13g2_dlygate4sd1_1`` or none,
each followed by the balance rounds and taken back, and keeping the one with
the smallest spread at the slow corner (``CLOCK_TAP_DELAY``, release 2.0
only). A ``sg13g2_buf_1`` before the north tap took the slow spread from
0.228 to 0.173 ns (run 043), and the release layout has 2.377 to 2.572 ns,
a spread of 0.195 ns (run 047). The arrival stays inside 2.2 to 2.7 ns, so
the port budgets stand.

The constraints set no limit on clock-path slew (``set_max_transition
-clock_path``). The tree's slews are held by the libraries' own limits, which
sign-off checks. A limit added to a mode binds every pin of its clock nets,
the pad inputs included, so it must allow for the board edge there (1.35 ns
at the ``clk`` pad's input at the slow corner).

The final database also adds the clock tree, the hold buffers, the spare
groups and the ``scan_en`` buffers to the scan netlist, which took the
utilization from 53.45% to 55.8% in run 009 and 55.75% in run 010, with
fill and decap left out. Both routed with no violation, but the global route
of run 010 keeps every gcell within its capacity only with Metal2 cut to
0.4. The final figure is therefore held to 57%, about half that growth
again, and a layout above it needs its routing looked at before the bound is
raised.

Power grid
==========

The core ring is on TopMetal1 and TopMetal2, with straps on Metal5
(horizontal), TopMetal1 (vertical) and TopMetal2 (horizontal). Metal5 stripes
cross every SRAM's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4. Only the
twelve core supply pads feed the grid. The static drop limit is 2% per rail at
1.25 times the workload's power, which is 1.6% at the workload's power since
the drop is linear in current.

Test
====

Full scan with six chains balanced by length, stitched by location after
global placement. Clock gates are ``sg13g2_slgcp_1`` with their test enable on
``scan_en``. In test mode the reset synchronizer and the soft reset are
bypassed, and ``test_mode`` clocks the SPI domain from ``clk``.

A chain ends on a flop that the reset clears, so every ``scan_out`` is low
while ``rst_n`` is low, and never on a synchronizer's first stage.

From release 1.2 a gate on each chain's output passes the chain to its pad
only while ``test_mode`` is high. It sits at the spare group nearest to the
point where the pad's branch leaves the functional nets, which is the chain's
last flop or a buffer beside it. In operation the six pads therefore stand
still at 0, and so do the buffers between the gate and the pad. Up to release
1.1 each ``scan_out`` followed its chain's last flop in operation as well and
drove the board's 10 pF for no purpose (3.53 mW on the workload in run 040).

From release 2.0 the gate is part of the layout flow. Scan stitching ends
each chain on an AND gate (``u_scan_out_hold0`` to ``5``) of the chain's last
flop and ``test_mode``, placed beside that flop, and the pad's net starts
at the gate. The states in the table below are the same.

Release 2.0's stitching also puts the reset synchronizer's two stages and
the datapath hold flop at the head of their chains, the synchronizer's
output stage first. With ``test_mode`` low and ``scan_en`` high these flops
reset the chip from scan data, and the SPI slave's flops, which are held in
reset there while ``spi_cs_n`` is high, cut every chain that they lie in. A
reset flop behind them could then only be loaded with 0, which clears every
chain. Release 2.0's new clock gates moved the registers of the north strip,
and the chain that held the datapath hold flop came to pass through the SPI
slave first. The scan output run of release 1.2 (``make gate-scan-out``)
found this, because it loads the reset flops with ones and then shifts with
``test_mode`` low.

========================  =============  ===========  ====================================
state                     ``test_mode``  ``scan_en``  ``scan_out``
========================  =============  ===========  ====================================
``rst_n`` low             any            any          0
operation, BIST included  0              0            0
scan shift                1              1            the chain's last flop
scan capture              1              0            the chain's last flop
========================  =============  ===========  ====================================

The gate takes ``test_mode`` and not ``scan_en``, for these reasons:

* ``test_mode`` is static for a whole test, and is held by case analysis in
  every signed-off mode, so the gate adds no timed path. The shift mode's
  output budget sees one more gate on each chain's path to its pad.
* The first bit after capture is on ``scan_out`` as soon as the capture edge
  has passed, as before. Gated by ``scan_en``, it would appear only after
  ``scan_en`` had risen through its own buffer tree (several nanoseconds at
  the slow corner), a path that no signed-off mode times, and the tester
  would have to wait for it before the first strobe.
* BIST from the test pins (``bist_start``, ``bist_done`` and ``bist_fail``)
  runs with ``test_mode`` low, as in operation, so the scan outputs stay at
  0 with either gate. In test mode the soft reset is bypassed, so a BIST run
  there would not hold the datapath in reset, and it is not a supported
  state.

The price is wiring: ``test_mode`` feeds only the clock and reset bypass
multiplexers, so each gate takes it from the nearest net of that pin's buffer
tree, up to about 1.2 mm away. That wire never toggles in operation.

Cells by unit
=============

Synthesis of the frozen RTL gives 57,797 standard cells, of which 10,330 are
flip-flops (``sg13g2_dfrbp_1``, the only flop that synthesis may use). That is
about 1.9 times the plan's estimate of 31,000. The flops are 18% of the cells
but 55% of the cell area (543,540 of 987,803 um2).

=============================  ======  ======  ==============================================
unit                           cells   flops   largest registers
=============================  ======  ======  ==============================================
receivers (four and ``ref``)   802     793     a whole frame of each port
``blanking``                   5,749   2,017   ``A`` and ``run`` of every channel (896), the
                                               staging buffer (800)
``refgen``                     9,148   1,108   the 16 references (288), its multiplier, the
                                               lock test
``notch``                      1,920   218     weights, sum and sample of one channel
transmitters (four)            3,404   1,540   two 192-bit banks a port (1,536)
``frame_timer``                70      20      phase and bit counters
``rls_ctrl``                   8,032   645     its multiplier, ``y``, ``gamma`` and the lane
                                               partial sums
``reciprocal``                 1,601   185     the root, its square and the step terms
lane 0                         6,126   695     ``u``, ``x``, ``v`` and ``k`` of four rows, the
                                               operand stage, the multiplier
lane 1                         6,045   695     as lane 0
lane 2                         6,047   695     as lane 0
lane 3                         6,083   695     as lane 0
``cov_store``                  658     236     bank addresses and enables
SPI registers                  1,051   314     registers, their ``clk`` copies, the SPI slave
BIST (``mbist``, pin sync)     501     72      March C- sequencer
reset and clock wrappers       9       3       reset synchronizer and soft reset
SRAM wrappers (eleven)         369     352     read data capture, 32 bits a macro
the rest                       182     47      frame counter, initialization state
total                          57,797  10,330
=============================  ======  ======  ==============================================

The four lanes hold 42% of the cells. Each has its own 32x18 multiplier, the
operand registers added for timing before the freeze, and ``u``, ``x``, ``v``
and ``k`` of its rows in flops. Beside the lanes, the words that are kept in
flops rather than SRAM add up. The blanking unit's channel state and staging
buffer (1,696), both transmit banks of every port (1,536), the receivers'
frames (793) and the references (288) come to 4,313 flops, each with its load
and read multiplexers. Synthesis also keeps every register as written
(``tools/synth.tcl``), so none is merged or dropped.

The table was made by ``python3 flow/unit_cells.py`` on the netlist of ``make
synth`` at commit 62d8078, with the RTL as frozen. Registers, clock gates and
macros keep their hierarchy path in the netlist, but every other gate has a
made-up name. The script therefore counts a gate with the unit whose
registers or SRAM pins its output reaches. It counts a gate that reaches
several units with the unit that drives it (215 gates), and leaves 5 gates
that neither rule places in the rest. A multiplexer that selects one unit's
registers for another is thus counted with the reader, so the staging
buffer's read port and the references' select are counted with ``rls_ctrl``.

Release 2.0 adds 372 standard cells and 20 flops to release 1.2's netlist.
The table compares the synthesized netlist of release 1.2's RTL (which is
release 1.1's, from ``make eco-synth`` in run 042) with that of ``make
r2-synth`` on the RTL of commit 8081ce5, both counted by
``flow/unit_cells.py``. The new flops are the one-flop enables (eleven read
registers in the SRAM wrappers, five in ``rls_ctrl``, and ``settled``,
``notch_moved`` and the BIST unit's late busy), and the new cells are the 57
gates and their enable logic. ``rls_ctrl`` grows most (158 cells), because
its registers now each have one load wire.

=============================  ============  ============  ============  ============
unit                           cells, 1.2    flops, 1.2    cells, 2.0    flops, 2.0
=============================  ============  ============  ============  ============
receivers (four and ``ref``)   802           793           802           793
``blanking``                   5,724         2,017         5,736         2,018
``refgen``                     9,132         1,108         9,152         1,109
``notch``                      1,894         218           1,935         219
transmitters (four)            3,413         1,540         3,411         1,540
``frame_timer``                69            20            70            20
``rls_ctrl``                   8,016         645           8,174         650
``reciprocal``                 1,596         185           1,661         185
lane 0                         6,022         695           6,037         695
lane 1                         6,049         695           6,066         695
lane 2                         6,087         695           6,068         695
lane 3                         6,093         695           6,092         695
``cov_store``                  666           236           659           236
SPI registers                  1,056         314           1,066         314
BIST (``mbist``, pin sync)     507           72            504           72
reset and clock wrappers       9             3             18            3
SRAM wrappers (eleven)         354           352           405           363
the rest                       193           47            198           48
total                          57,682        10,330        58,054        10,350
=============================  ============  ============  ============  ============

RTL freeze
==========

The RTL was frozen with the lane operand stage (commit 4bc7be3) at four
lanes. Synthesis gives 57,797 standard cells, of which 10,330 are flip-flops
and 2,280 buffers, besides the eleven SRAMs and 56 pads. The scan netlist
holds 1,156,787 um2 of standard cells and 2,292,035 um2 of SRAM, so 53%
utilization asks for a core of 6,507,211 um2, or 2,550.92 um a side.

Rows fill a square core exactly only on a step of 30.24 um (63 sites of
0.48 um and 8 rows of 3.78 um). The nearest step is 2,540.16 um, which gives
53.45%, while 2,570.40 um would give 52.2%. The outline is therefore:

=======================  ==========================  ============
item                     size                        area (um2)
=======================  ==========================  ============
core                     2,540.16 x 2,540.16 um      6,452,413
die                      3,265.92 x 3,265.92 um      10,666,233
=======================  ==========================  ============

Any later change to the RTL needs a reason from a report, a review finding
or a failing test, and is listed here with it. Since the freeze only the frame
timer's three assertions have changed (commit 45692aa), because they fired before the first reset when the four-state simulator started the chip from random two-state values. They now wait for a simulation-only flag that the first reset sets. ``make synth`` gave the same netlist, byte for byte, as the frozen RTL (57,797 standard cells), and the equivalence job of ``make ci-equivalence``, run on the frozen RTL's netlist, proved it equal to the changed RTL (verification document, Random start states and netlists).

Release 1.1 changes the RTL once more, as an ECO on release 1.0's routed
database. The model's long checks showed that with the reset ``LOCK_MIN`` a
noisy 1 Hz current kept lock up to 67 frames after a stop, regressed five
frames with old weights and locked on noise alone (table above), so the
lock test got its floor. In ``refgen`` the operands of ``V^2`` now read
``max(least, 255)`` at step 17, where they read ``least`` before. The
frozen tree is left as it is, so that it still builds release 1.0. The
change to the RTL, the bench, the model and the cases is a patch in
``eco/``, which make applies to a copy of the tree. The new logic is built
from spare cells by metal changes alone (section Release 1.1 ECO).

Release 1.2 leaves the RTL as it is. The scan outputs are ports of the RTL
tied low, which the layout flow stitches to the chains' ends, so the gates
that now hold them low in operation change the scan netlist alone. They are
built on release 1.1's routed database (section Release 1.2 ECO). The reason
is power: in run 040 the six scan output pads took 3.53 mW of the workload's
43.09 mW, driving the board's 10 pF from chain ends that toggle with the
data.

Release 2.0 is a new RTL freeze for power. Run 042's power tables showed
that the flops and the clock tree take 27 of release 1.2's 39.55 mW, while
most registers load in a few percent of cycles (integration notes, Clock
gating). Its RTL adds 57 clock gates on the registers that seldom load
(section Release 2.0 clock gating), keeps every port and every register
name, and gives the pins release 1.2's function bit for bit. Release 1.1's
lock floor stands in ``refgen`` as it does in release 1.1's patched RTL, and
release 1.2's hold of the scan outputs is made by the scan stitching, which
ends each chain on an AND gate with ``test_mode`` (section Test). The change
list:

* a gate on each lane's four row registers, accumulator and pass 2
  registers, under the lane gate;
* gates on ``rls_ctrl``'s pair sums, reciprocal input, sequence registers,
  results, cycle counts, weight clear, weight SRAM data and command and its
  lane broadcast, and one on the whole reciprocal;
* a gate on the coefficient store's initialization, and one on the read
  register of each of the eleven SRAM wrappers;
* gates on the SPI port registers and their copies, on the whole BIST unit,
  on the frame counter, the front end's initialization, the frame timer's
  slot counters, the blanking and reference SRAMs' command registers and the
  notch's request registers;
* sixteen one-flop registers that give the enables of registers which
  loaded every cycle, and assertions that such a register's input never
  changes while its gate is shut;
* the notch's assertion waits for the first reset, as the frame timer's
  does, in place of its unknown-value guard.

The tree keeps release 1.0's RTL in ``rtl/``, from which releases 1.1 and
1.2 are patched, and release 2.0's in ``release2/rtl/``, whole. We kept both
as source files because releases 1.0 to 1.2 must still rebuild their
layouts byte for byte from the frozen RTL and scripts, while release 2.0's
RTL must read as plain source. Release 2.0 is built in a copy of release
1.2's patched tree whose RTL folder is replaced by ``release2/rtl``, so its
bench, cases, model and constraints are release 1.2's unchanged. ``make
r2-diff`` writes release 2.0's RTL as a diff against release 1.2's.

Release 1.1 ECO
===============

The ECO (``flow/eco_lock_floor.tcl``) starts from release 1.0's final
database, which make rebuilds from the frozen scripts and checks against run
039's DEF byte for byte (``make release-1.0-def``). It finds the 26 ``least``
registers by name. For each of the low eight bits it follows every load of
the register's output through the logic to the registers it reaches.
Synthesis holds ``least`` with a multiplexer from its own output, and that
one load keeps reading ``least``, as do the scan inputs. Every other load
reaches only ``wide_a`` and ``wide_b`` and moves to the new level bit. A load
that reached both would stop the script, since metal alone cannot split it.

The new logic is ``small = (least[25:8] == 0)``, made of nine NOR gates over
pairs of bits, four NAND gates, two NOR gates, a NAND gate, an inverter and a
NOR gate, and one OR of ``least[i]`` and ``small`` for each low bit. The spare
groups (``flow/spares.tcl``) hold two inverters, a buffer, two NAND2, two
NOR2, an A21OI, an O21AI, a MUX2 and an XNOR2 each, so the script also uses
an A21OI or O21AI with both A inputs joined as a NOR or NAND, an XNOR with
its other input on the group's tie-low as an inverter, and a MUX2 whose
select and upper input are both ``a`` as ``a | b``. An OR without a MUX2
within 200 um becomes a NOR and an inverter. Each gate takes the nearest free
spare to its drivers and loads. Every net that gained or lost a pin loses its
wires, and the incremental global route and the detailed router route those
nets again. No cell is added, moved or removed, and the base layers are
unchanged, which the ECO configuration's ``frozen`` check holds
(``signoff/hoylake_eco.toml``).

Run 040 gave these figures (``build/eco/layout/eco.log`` and the ECO
configuration's report).

==========================================  ==========================================================
figure                                      run 040
==========================================  ==========================================================
spare cells used                            31 in 6 of the 143 groups, the farthest connection 376.8 um
nets routed again by the script             63
router violations and antenna violations    0 and 0
cells added, removed, resized and moved     0, 0, 0 and 0
nets whose wires changed (``frozen``)       67
==========================================  ==========================================================

The slowest path through the new logic, from ``least[14]`` to ``wide_b[6]``,
has 4.574 ns of setup slack at the slow corner in the flow's routed timing of
run 040's database. The chip's worst slacks in sign-off are release 1.0's
(+0.884 ns setup and +0.088 ns hold), and the clock tree's cells are
untouched.

Release 1.2 ECO
===============

The ECO (``flow/eco_scan_out_hold.tcl``) starts from release 1.1's final
database, which make rebuilds and checks against run 040's DEF byte for byte
(``make release-1.1-def``). From each ``scan_out`` pad it walks back through
the buffers and inverters that repair put on the chain's output, to the
chain's last flop. The gate goes on the first net of that walk, seen from the
pad, that also has a functional load, so that only the pad's branch lies
behind it, and on the flop's output where the branch has no other load. The
script stops if anything but a repeater lies on the way, if an odd number of
inverters follows the gate (the pad would then be held high), or if the last
flop has no reset.

Each gate is the MUX2 of the nearest spare group, with its lower input left
on the group's tie-low, its upper input on the branch and its select on
``test_mode``, so that it gives ``test_mode ? branch : 0``. A NAND and an
inverter of one group would stand in where the nearest MUX2 is more than
200 um farther than the nearest NAND. ``test_mode`` reaches only the clock and
reset bypass multiplexers, through a tree of 23 buffer and delay cell nets,
and each gate takes the nearest net of that tree, a gate built before it
included. Every net that gained or lost a pin is routed again.

=========================================================  =====================================================
figure                                                      runs 041 and 042
=========================================================  =====================================================
gates                                                       6 MUX2 spares, one in each of 6 of the 143 groups
free cells left in each group that gave one                 10 of 11
gate to the driver of its branch                            43.6 to 151.1 um
``test_mode`` wire to a gate                                81.2 to 1,186.1 um
nets routed again by the script                             22
router violations and antenna violations                    0 and 0
cells added, removed, resized and moved                     0, 0, 0 and 0
nets whose wires changed (``frozen``)                       23
=========================================================  =====================================================

The ``frozen`` check's 23 nets are the 22 that the script routed again and
one neighbour that the router moved (``_039681_``), and no clock net. The
chip's worst setup and hold slacks in sign-off are release 1.1's (+0.884 ns
and +0.088 ns). In mode ``shift`` the slow corner's setup slack fell from
+21.587 ns to +21.262 ns, the gate on the chain's path to its pad.

The branches differ. Chain 0's last flop drives its pad through eight
inverters across 2.5 mm, and that whole string now stands still in
operation. Chains 2 and 4 drive their pads from the flop or its buffer
directly, so the gate's output takes over the existing wire to the pad.

Release 2.0 clock gating
========================

Release 2.0 has 109 clock gates, release 1.2's 52 and 57 new ones, all
``clock_gate`` instances of ``sg13g2_slgcp_1`` with their test enable on
``scan_en``. A gated register group has one load wire, the OR of every
condition that writes it, and the gate's enable is that wire ORed with the
group's reset, so no load can miss its gate. The registers keep their
``if (load)``, so a gate that is stuck open changes nothing at the pins.
Registers that loaded every cycle in release 1.2 (class B) keep no ``if``,
so that no multiplexer stands before an SRAM's read data. Their enables are
one-flop registers or wider conditions that are true whenever the
register's input can differ from it, and the first cycle after reset, and
an assertion in the RTL checks that in every simulation.

The duty is the share of ``clk`` cycles in which a gate passes a pulse over
the workload run on the RTL (``make r2-gate-duty``). The gate-duty check
fails when a group's duty is above its bound, the plan's duty plus 2%.

========================================  =====  =====  =======  =======
group                                     gates  flops  duty     bound
========================================  =====  =====  =======  =======
lane ``u`` rows, under the lane gates     4      512    1.58%    1.62%
lane ``x`` rows and ``below`` flags       4      304    2.77%    2.83%
lane ``v`` rows                           4      288    1.58%    1.62%
lane ``k`` rows                           4      288    1.58%    1.62%
lane accumulators                         4      216    26.90%   27.44%
lane pass 2 registers                     4      264    25.71%   26.22%
``rls_ctrl``, eleven groups               11     460    0.02 to  0.06 to
                                                        58.45%   60.18%
reciprocal                                1      185    6.72%    6.84%
coefficient store initialization          1      28     0.10%    0.21%
covariance bank read registers            8      256    25.31%   25.81%
weight, blanking and reference SRAM       3      96     13.98%,  14.28%,
read registers                                          0.48%,   0.49%,
                                                        1.26%    1.53%
SPI port registers and copies             2      181    0.00%,   0.01%,
                                                        0.02%    0.02%
BIST unit                                 1      70     0.00%    0.01%
frame counter, front end initialization   2      42     0.02%    0.02%,
                                                                 0.03%
frame timer slot counters                 1      9      4.00%    4.08%
blanking and reference SRAM commands      2      84     1.01%,   1.02%,
                                                        7.98%    8.67%
notch requests, under the notch gate      1      43     0.48%    0.49%
========================================  =====  =====  =======  =======

The enables come from flops of the gate's own module through at most about
ten gate levels (the cycle-count compare), except the reciprocal's, whose
``start`` is decoded in ``rls_ctrl``. A gate's clock pin lies above its own
part of the tree and is reached 0.4 to 1.2 ns before its flops, which the
enable paths' timing includes. None reads an SRAM output.

Release 2.0 keeps release 1.0's outline. Its scan netlist fills 53.52% of
the core, against the 53.45% that sized it. A step larger or smaller would
give 52.27% or 54.82%, so the core is still the square nearest to 53%.

Release 3.0 compact outline
===========================

Release 3.0 puts release 2.0's netlist into a smaller die for die cost. Its
RTL, bench, function, ports, pad sides and pad order are release 2.0's, and
synthesis gives release 2.0's netlist byte for byte. It has its own
floorplan, pad ring, grid, clock tree and routing, from the plan in
``doc/release_3_0_plan.rst`` and runs 050 and 051. It does not meet the
specification's floorplan target, a square core at 53% starting utilization
in the die fixed at RTL freeze, and is therefore not the signed-off release
(release 2.1 is).

=======================  ==========================  ============
item                     size                        area (um2)
=======================  ==========================  ============
core                     2,268.00 x 2,268.00 um      5,143,824
die                      2,993.76 x 2,993.76 um      8,962,599
=======================  ==========================  ============

The core is the 75th step of 30.24 um, the largest square that rows and
sites fill exactly inside the limit, and the die adds 362.88 um a side as
before. The height is what the macro stack needs. The cells of release 2.0
filled 29% of the room that the SRAMs leave, so the core shrinks by taking
the stack's slack out of its channels and the strips' slack out of the
width. The core stays square because both directions are short of room in
the same measure, and the trial of a taller core gave the north nothing more
(run 050).

================================  =============  =============
band or column                    release 2.0    release 3.0
================================  =============  =============
south strip                       159.45 um      29.85 um
lower lane channel                179.00 um      179.00 um
bank gap                          22.26 um       22.26 um
upper lane channel                179.00 um      186.20 um
north channel                     262.63 um      111.43 um
west strip                        499.20 um      362.40 um
spine                             166.03 um      173.23 um
east strip                        503.95 um      361.39 um
================================  =============  =============

The south strip held 2% of the cells and now keeps only the wires to the
south pads and the spine's foot. The north channel's cells moved down the
strips, which were a third full. The spine and the upper lane channel are
one gcell (7.2 um) wider than release 2.0's, because with the old sizes one
gcell edge overflowed where they meet (run 051). The three small SRAMs stay
in the north strip at the same places, and the rows, halos, pin edges and
read data flops follow the rules of section Floorplan.

The pads keep their order and are spread evenly over the shorter sides, at
a pitch of 214 um on the north and east sides, 196 um on the west side and
107 um on the south side (*Hoylake-ARF release 3.0 pin order and pad
placement*). The grid keeps its layers, widths and pitches.

The scan netlist fills 67.13% of the core, where the target is 53%, and the
final layout 70.00%, where the limit is 57%.

The clock tree keeps its trunk and taps. Its arrivals came out later, 2.608
to 2.786 ns at the slow corner with a spread of 0.178 ns, and the latest
path passes eleven cells below the trunk centre (run 051). Release 3.0's arrival range is therefore 2.4 to 2.9 ns, for
which the port budgets were derived again and stand (constraints document,
Port budgets).

Three flow steps are release 3.0's. The spare groups also cover every row,
not only the cells that exist at the spares stage, because later repairs put
buffers into the south strip where no group was (``SPARE_ROW_COVER``). And
the balance stage repairs hold on the balanced tree's extracted wires to
0.08 ns, with buffers put into runs of decap and fill, because the balance
rounds after routing took the blanking SRAM's data inputs from +0.115 ns at
global route to +0.001 ns (``ROUTED_HOLD_MARGIN``). And the GDS lays a
strip of GatPoly fill across each square of Activ fill, because with half
the filler room the decap cells no longer bring GatPoly to the kit's 15% of
the die (``GATPOLY_FILL``, run 052).

The scan chains are stitched as in release 2.0. Their ends then leave the
scan output run blind on chain 4, whose last 89 flops are transmitter
registers that hold one value through every capture (run 052). Chain ends on
datapath registers passed that run but gave no closed layout (run 053), so
this stays open.

Release 2.1 ECO
===============

Release 2.1 is release 2.0 with the start of a BIST run from the pin made to
ignore a level that is held across ``rst_n``: the start synchronizer's two
flops and ``mbist``'s ``pin_seen`` reset to 1 (section Memory BIST). Its RTL
change and the bench's runs of the pin across a reset are patches to a copy
of release 2.0's tree (``eco/bist_pin_rtl.patch``, ``eco/bist_pin_bench.patch``).
The layout is an ECO on release 2.0's final database, which make rebuilds and
checks against run 049's DEF byte for byte, so release 2.1 keeps the outline
fixed at RTL freeze and every figure of release 2.0's layout.

The kit's flops reset to 0 only. Synthesis therefore keeps a register that
resets to 1 as its complement in a flop that resets to 0, with an inverter
on the data input where the driver gives no complement, and names it
``$_DFF_PN1_``. The ECO (``flow/eco_bist_pin.tcl``) treats the three flops
the same way. The first stage takes the pin through the nearest spare
inverter. A load that reads a flop's value moves from ``Q`` to ``Q_N``, and
one that read ``Q_N`` moves to ``Q``, while the loads that want the
complement stay on ``Q``: the next flop of the three and the scan chain,
which shifts what the flop holds. The flops take the names that synthesis
gives them, which the scan capture map reads as held complements, and the
chain list is written again with those names. No cell is added, moved or
removed, which the configuration's ``frozen`` check holds with the three
renamed flops listed (``signoff/hoylake_2_1.toml``).

Run 055 gave these figures (``build/r21/layout/eco.log`` and the
configuration's report).

==========================================  ==========================================================
figure                                      run 055
==========================================  ==========================================================
spare cells used                            1 inverter (group 55), 68.0 um from the first stage
loads moved between ``Q`` and ``Q_N``       4
nets routed again by the script             7
router violations and antenna violations    0 and 0
cells moved and resized (``frozen``)        0 and 0, with the three flops renamed in place
==========================================  ==========================================================

The chip's worst slacks in sign-off are release 2.0's (+0.857 ns setup at the
slow corner and +0.032 ns hold at the fast one), and the clock tree's cells
are untouched.

