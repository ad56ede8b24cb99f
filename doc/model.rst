===============
Reference model
===============

The model in ``model/`` computes the cleaned host samples bit for bit from
what the chip receives on ``adc_sd`` and ``ref_sd``. It works one frame at a
time, in the order of the specification (*Hoylake-ARF design specification*,
sections Artifact regression, Notch, Reference generator and Blanking): the
blanking unit takes the new samples and hands back those of eight frames
earlier, ``refgen`` takes the current and hands back the references of that
older frame, and every channel runs its RLS update and notch. Every value is
an integer. The channel updates use numpy ``int64`` over all 32 channels at
once, which is exact because no intermediate value reaches 2^53.

It needs Python 3 and numpy, nothing else.

Running it
==========

===================================================  =============================================================
command                                              what it does
===================================================  =============================================================
``python3 model/sine_table.py``                      writes ``rtl/sine_rom.v`` from ``T[n]`` and ``D[n]``
``python3 model/gen_cases.py [NAME ...]``            writes ``tests/cases/NAME/`` for every case (or the named
                                                     ones), prints lock, saturation and residual figures, and
                                                     exits 1 if a case fails its own check
``python3 model/hoylake_model.py tests/cases/NAME``  runs a case from its files and compares with ``expect.hex``
``... --trace --channels 3 --frames 40:60``          also prints ``d``, ``frozen``, ``active``, ``y``, ``e``,
                                                     ``gamma``, ``r``, ``v[0]``, ``k[0]``, ``out`` and ``P[0][0]``
                                                     per frame and channel
``python3 model/test_model.py [--wrong CHECK]``      quick self-checks, last line ``N passed, N failed``
``python3 model/check_long.py [GROUP ...]``          long checks, run outside CI (about 2.5 minutes on four
                                                     processes)
===================================================  =============================================================

The generator uses fixed seeds, so running it again gives the same files.

Frame alignment
===============

Input frame 0 is the first frame taken in after reset. In frame ``m`` the
blanking unit writes input frame ``m`` into the delay line and reads frame
``m-8``, which the regressor and notch then process, and the result leaves in
output frame ``m+2``. Output frame ``n`` therefore carries input frame
``n-10``. Output frames 0 and 1 are zero (cleared transmit banks), and output
frames 2 to 9 carry the flagged zero words of the initialized delay line,
which pass unchanged because no channel is active yet. In a trace, ``frame m``
is the processing frame, so its sample is input frame ``m-8`` and it leaves in
output frame ``m+2``.

Register writes in ``regs.hex`` are made before frame 0 and apply from frame 0
on. A write of ``RLS_SHIFT`` is clamped to 8 to 14, as on the chip.

Case files
==========

Every case folder holds five files, all written by ``model/gen_cases.py``.
The hex files are read with ``$readmemh``.

==============  ==============================================================================
file            content
==============  ==============================================================================
``meta.hex``    three words: input frames ``N``, output frames to compare (``N``, output frames
                0 to ``N-1``), register writes ``W``
``regs.hex``    ``W`` lines of address and data; a single ``0 0`` line when ``W`` is 0
``stim.hex``    one line per input frame of 40 words of 6 hex digits: ``adc_sd[0]`` slots 0 to
                7, ``adc_sd[1]``, ``adc_sd[2]``, ``adc_sd[3]``, then ``ref_sd`` slots 0 to 7
                (current, flag word, six zeros)
``expect.hex``  one line per output frame of 32 words of 6 hex digits, channels 0 to 31
``README``      one line on what the case holds
==============  ==============================================================================

Cases
=====

=============  ======  ===============================  ==========================================================
case           frames  register writes                  content and model figures
=============  ======  ===============================  ==========================================================
``workload``   160     none                             All 32 channels: low-pass noise of 2,000 to 4,000 LSB rms
                                                        plus an artifact at 10 Hz and harmonics 2 to 8 (fundamental
                                                        150,000 to 600,000 LSB), a 10 Hz current of 2^21 LSB at
                                                        exactly ``STIM_FREQ``, four flagged frames and four runs of
                                                        full-scale codes. Locked at frame 33, active from frame 41.
                                                        Residual artifact -7.7 dB over every active sample and
                                                        -12.4 dB over the last 40 output frames.
``blanking``   60      none                             No current, so every sample leaves as blanked. Gaps of 1 to
                                                        9 samples, a start-up gap on every channel, gaps of 8
                                                        between the extreme good codes, both full-scale codes,
                                                        flagged frames, a channel gap joined to flagged frames, and
                                                        flag words with bit 0 clear.
``stimstop``   170     none                             The workload's kind of input with the current and the
                                                        artifact stopped at input frame 80. The loop unlocks at
                                                        frame 83 and relocks on the zero current at frame 116, and
                                                        the channels subtract again from frame 124 (see below). This
                                                        case fails its own check.
``accfull``    440     ``STIM_FREQ`` 0, ``PLL_GAIN``    A positive direct current holds ``theta`` at 0, so every
                       0x1F1F, ``RLS_SHIFT`` 8          cosine reference is 131071 and every sine 0. The
                                                        diagonals of the unexcited rows climb from ``P0`` and the
                                                        first reaches ``CEIL`` after frame 395. Largest ``P`` word
                                                        537,741,870, largest pass-1 partial sum 2^46.0.
``shift8``     120     ``RLS_SHIFT`` 8                  As ``workload`` with other seeds. Residual -13.3 dB over
                                                        every active sample and -21.1 dB over the last 40 output
                                                        frames.
=============  ======  ===============================  ==========================================================

No saturation or clamp is reached in any case.

The workload is kept at 160 frames so that the bench stays short. That is
long enough to lock and to regress 117 frames, but not to reach steady state.
The regressor forgets over ``2^s`` frames and starts from ``P0``, so at
``s = 12`` it needs thousands of frames, as the long checks below show.

Self-checks
===========

``python3 model/test_model.py`` runs six checks and prints ``6 passed, 0
failed``. With ``--wrong CHECK`` the named check is given one wrong input, and
each such run printed ``5 passed, 1 failed`` with only that check failing.

=================  =====================================================  ====================================
check              what it compares                                       wrong input
=================  =====================================================  ====================================
``rounding``       ``rnd`` of negative halves and ``sat`` at both ends    ``rnd(3, 1)`` in place of
                                                                          ``rnd(-3, 1)``
``isqrt``          ``r^2 gamma <= 2^52 < (r+1)^2 gamma`` for 2,002        one ``gamma`` moved by 4,096 after
                   values of ``gamma``, and ``r`` at both clamp limits    its ``r`` was computed
``sine``           table entries, ``SIN`` and ``COS`` at the quadrant     ``SIN(2^29)`` expected to be 0
                   points, and ``rtl/sine_rom.v`` equal to the
                   generator's output
``symmetry``       ``P`` exactly symmetric after 50 updates at ``s = 8``  one off-diagonal word of the initial
                   with one diagonal at ``CEIL``                          ``P`` raised by 1
``interpolation``  the eight words bridged by a gap of 8 from 5,000 to    a gap of 9, which is not bridged
                   -7,001 (3,667, 2,333, 1,000, -334, -1,667,
                   -3,001, -4,334, -5,668), read out with their flags
                   set
``update``         one full channel update against the specification's    one expected ``P`` word raised by 1
                   lines written out in plain Python integers
=================  =====================================================  ====================================

Long checks
===========

The results below come from one run of ``python3 model/check_long.py``, which
took 2 minutes 20 seconds of wall time on four processes and printed ``13
passed, 5 failed``. Each regressor run took 47 to 51 s of one process, each
chip run 64 to 75 s and each long workload run 11 to 21 s. The regressor runs
take the references from an ideal phase ``n * STIM_FREQ`` on 8 channels, and
the chip runs take them from ``refgen`` locked to a current of 2^21 LSB on 32
channels. Every channel carries noise plus artifact. The bound on a diagonal is ``CEIL + (CEIL >> s)``, which is 538,968,064 at
``s = 8``.

Covariance symmetry and bounds (DR-1, DR-2)
-------------------------------------------

=================================================  ======  ==========  ===========  ==============  =========
run                                                result  asymmetric  largest      saturations     residual
                                                           updates     diagonal
=================================================  ======  ==========  ===========  ==============  =========
regressor, ``s = 8``, 1 Hz, 100,000 updates        pass    0           538,967,914  none            -39.0 dB
regressor, ``s = 8``, 10 Hz, 100,000 updates       pass    0           538,967,673  none            -37.5 dB
regressor, ``s = 8``, 100 Hz, 100,000 updates      pass    0           139,866,439  none            -42.6 dB
regressor, ``s = 12``, 10 Hz, 100,000 updates      pass    0           137,127,795  none            -41.6 dB
regressor, ``s = 14``, 10 Hz, 100,000 updates      pass    0           134,777,532  none            -42.3 dB
chip, 1 Hz current, ``s = 8``, 100,000 frames      pass    0           538,967,912  none
chip, 100 Hz current, ``s = 8``, 100,000 frames    pass    0           142,348,479  none
chip, 10 Hz current stopped at frame 2,000,        fail    0           538,968,011  832 of ``v``
``s = 8``, 102,000 frames
=================================================  ======  ==========  ===========  ==============  =========

The residual is over the last 10,000 updates, against the artifact power. At
``s = 8`` and 1 or 10 Hz the references barely turn within the memory of 256
frames, so the unexcited diagonals sit at the ceiling. They never pass the
bound and no ``P`` write saturates. In the stopped run ``P`` also stays bounded
and symmetric, but it does not stay put. The loop relocks on the zero current,
the channels are active again in 57,213 frames after the stop, and those
outputs differ from the blanked input by up to 628,013 LSB. They only go
inactive after frame 60,311, when the fit's amplitude has decayed below
``LOCK_MIN``.

What the rules prevent
----------------------

We ran ``s = 4``, which the register does not allow, at 10 Hz on 8 channels
for 2,000 updates. Without the ceiling the first ``P`` write saturates at
update 45 and ``P`` stays at 2^31, and ``u32``, ``v``, ``k``, ``w``, ``y``,
``e`` and ``out`` all saturate from then on. With the ceiling the largest word
stays at 2^29.1 and nothing saturates. The same updates in floating point with
no bound give ``|P|`` of 2.1e2 at update 100, 1.3e6 at 250, 5.0e8 at 500 and
5.9e8 at 1,000 in real units, which is 2^57 in the 2^-28 unit of ``P`` at
``s = 4``. The design review quotes 2.4e10 by frame 1,000 for its own
formats. We do not reach that figure, but both are far beyond the 32-bit word.

With references that stop turning and the channel kept active at ``s = 12``,
the largest diagonal doubles every 2,839 updates without the ceiling (2.00,
4.00, 8.00 and 15.99 times ``P0``), as the design review states, and stops at 4 times
``P0``, which is ``CEIL``, with it.

Accumulator width (DR-7)
------------------------

The ports cannot drive ``P`` to full scale. A diagonal only grows while it is
below ``CEIL``, so it never exceeds ``CEIL + (CEIL >> s)``, and the ``accfull``
case reaches a largest pass-1 partial sum of 2^46.0, below even a 48-bit
register. The unit-level vectors below, with ``s = 8``, ``d = 100000`` and
``w = 0``, reach the full range instead.

=================================  ============================  ===========================================
vector                             pass-1 sum ``u[1]``           rest of the update
=================================  ============================  ===========================================
``P = (2^31-1) I``, cosine         281,472,829,095,937 (2^48.0)  ``u32[1]`` 2,147,467,263, ``g``
references 131071, sines 0         48 bits would hold            2,251,765,453,029,384, ``gamma`` 5,238,736,
                                   -2,147,614,719                ``r`` 29,320, ``v[1]`` 131,071 (saturated),
                                                                 ``k[1]`` 58,640, ``P[1][1]`` 2,080,375,807,
                                                                 ``P[1][3]`` -67,107,840
every ``P`` word 2^31-1, every     4,503,565,265,534,992         ``u32[1]`` 2,147,483,647 (saturated),
``x`` 131071                       (2^52.0)                      ``gamma`` 9,433,040, ``r`` 21,850, ``v[1]``
                                                                 131,071, ``k[1]`` 43,700
every ``P`` word -2^31, every      4,503,565,267,632,128         ``g`` negative, so ``gamma`` clamps to 2^19
``x`` -131071                      (2^52.0)                      and ``r`` is 92,681; ``v[1]`` and ``k[1]``
                                                                 131,071, ``P`` words stay at -2^31
=================================  ============================  ===========================================

Every partial sum fits 54 bits, whose limit is 2^53.

Reference generator
-------------------

With default registers a 10 Hz current locks at frame 31 to 33 from six of
eight start phases, and at frame 80 when it starts at a zero crossing (0 and
180 degrees). From 0 degrees the loop then drops lock in 488 frames of the
next 20,000. The phase step of ``theta`` departs from ``STIM_FREQ`` by up to
11.4% in those 20,000 frames. The cause is the two-weight fit: with a step of
1/8 and references that turn by only 2 pi / 1600 a frame, its error settles
within about 16 frames, but ``pa`` and ``pb`` settle only with a time constant
of about ``mu / omega^2``, which is 8,100 frames, so ``pb`` is not yet a
phase error.

That wander limits the regression. On the workload's input over 32,000 frames
the residual is as follows.

========================  =============  ================  ==================
output frames             default gains  ``KP`` 24,        ideal references
                                         ``KI`` 30
========================  =============  ================  ==================
52 to 159                 -9.3 dB        -9.3 dB           -9.3 dB
160 to 1,599              -13.4 dB       -13.9 dB          -13.9 dB
1,600 to 3,999            -11.6 dB       -22.0 dB          -22.0 dB
4,000 to 7,999            -11.7 dB       -31.7 dB          -31.7 dB
8,000 to 15,999           -16.7 dB       -40.9 dB          -40.9 dB
16,000 to 31,999          -18.0 dB       -43.4 dB          -43.4 dB
========================  =============  ================  ==================

Large shifts have their own fault. Because ``>>`` is a floor, ``pb >> KI``
is -1 for every negative ``pb``, so at ``KI`` 30 or 31 the integrator falls
by one each frame (-20,000 after 20,000 frames from three start phases), and
the phase step ends 0.75% low.

When the current stops, the residual test unlocks three frames later
(frame 403 for a stop at frame 400) at ten of twelve stop phases. At all ten
it relocks 18 to 32 frames later on the zero current, because the fit's error
decays within a few frames while its amplitude decays only slowly. A stop at a
zero crossing (0 or 180 degrees) never unlocks within 3,000 frames.

Open points in the specification
================================

These are rules the model follows as written, where we think the
specification needs a decision.

#. **Relock after the stimulation stops.** The specification expects the
   residual test to unlock within four frames and the amplitude test to keep
   the loop unlocked once the fit has decayed. In the model the fit's
   amplitude takes tens of thousands of frames to decay, so the loop relocks
   18 to 33 frames after the unlock, and a channel that becomes active
   again subtracts its old artifact model (263,564 LSB in ``stimstop``, up
   to 628,013 LSB in the long run). This is the fault that the second review
   case was meant to remove. One candidate rule is to clear ``pa``, ``pb`` and
   ``integ`` whenever ``locked`` falls, so that the amplitude test holds the
   loop unlocked until a real current is fitted again. A stop at a zero
   crossing also needs a test that notices a fit whose prediction stays near
   zero for longer than a crossing lasts.
#. **Loop gains.** The default ``KP`` 12 and ``KI`` 24 let the fit's slow
   settling pull the references up to 11% off frequency, and the residual
   stays near -12 to -18 dB for two seconds. Larger shifts track as well as
   ideal references on this input, but the floor bias above makes a plain
   ``>>`` unsuitable there. ``rnd`` in place of ``>>`` for both loop terms
   would remove the bias.
#. **Range of ``r``.** ``isqrt(2^52 // 2^19)`` is 92,681, not 92,682 as the
   number formats table gives.
#. **Full-scale covariance.** DR-7's condition cannot be reached from the
   ports (see above), so its test must be at unit level.
#. **Order in** ``refgen``. The model follows the listing line by line: the
   history takes the ``theta`` used for this frame's ``SIN`` and ``COS``, and
   ``integ`` and ``theta`` use the ``pb`` and ``integ`` just updated.
