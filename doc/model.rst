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
``... --folder DIR``                                 writes the case folders under ``DIR`` instead, to compare
                                                     them with the committed ones
``... --floor 0 --dry-run``                          runs the cases with release 1.0's lock test, which the 1 Hz
                                                     lock cases must fail
``python3 model/gen_cases.py --search``              prints the seeds, phases and stops of the 1 Hz lock cases,
                                                     searched with release 1.0's lock test
``python3 model/hoylake_model.py tests/cases/NAME``  runs a case from its files and compares with ``expect.hex``
``... --trace --channels 3 --frames 40:60``          also prints ``d``, ``frozen``, ``active``, ``y``, ``e``,
                                                     ``gamma``, ``r``, ``v[0]``, ``k[0]``, ``out`` and ``P[0][0]``
                                                     per frame and channel
``python3 model/test_model.py [--wrong CHECK]``      quick self-checks, last line ``N passed, N failed``
``python3 model/check_long.py [GROUP ...]``          long checks, run outside CI (about 3 minutes on four
                                                     processes), last line ``N passed, N failed, N reports
                                                     only``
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
on. A write of ``RLS_SHIFT`` is clamped to 8 to 14 (see Open points for a
difference from the chip).

Case files
==========

Every case folder holds five files, and the 1 Hz lock cases hold a sixth,
all written by ``model/gen_cases.py``. The hex files are read with
``$readmemh``.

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
``lock.hex``    three words: the first input frame without stimulation, the frame in which lock
                comes and the frame in which it is lost after the stop, ``ffffffff`` where there
                is none (1 Hz lock cases only)
``README``      what the case holds, and for the 1 Hz lock cases what the chip does with the
                floor of ``V`` and what release 1.0 does
==============  ==============================================================================

Cases
=====

The figures below are printed by ``python3 model/gen_cases.py``. The
currents of ``workload``, ``stimstop``, ``stimstop1hz``, ``stoplock1hz``,
``regress1hz`` and ``shift8`` are sines of 2^21 LSB at exactly ``STIM_FREQ``
plus uniform noise of up to 100 LSB either way. Every case with such a current
locks at frame 15 and has its channels active from frame 23, so the first
regressed sample leaves in output frame 25.

===============  ======  ===============================  ==========================================================
case             frames  register writes                  content and model figures
===============  ======  ===============================  ==========================================================
``workload``     160     none                             All 32 channels carry low-pass noise of 2,000 to 4,000 LSB
                                                          rms plus an artifact at 10 Hz and harmonics 2 to 8
                                                          (fundamental 150,000 to 600,000 LSB), with four flagged
                                                          frames and four runs of full-scale codes. Residual
                                                          artifact -11.4 dB over every active sample and -16.8 dB
                                                          over the last 40 output frames.
``blanking``     60      none                             No current, so every sample leaves as blanked. Gaps of 1 to
                                                          9 samples, a start-up gap on every channel, gaps of 8
                                                          between the extreme good codes, both full-scale codes,
                                                          flagged frames, a channel gap joined to flagged frames, and
                                                          flag words with bit 0 clear.
``stimstop``     170     none                             The workload's kind of input with the current and the
                                                          artifact stopped at input frame 80, after which the current
                                                          carries the noise alone. The loop unlocks at frame 84 and
                                                          never locks again, and every sample from frame 80 on leaves
                                                          unchanged.
``stimstop1hz``  60      ``STIM_FREQ`` 268435             As ``stimstop`` with seed 63 and a 1 Hz current and
                                                          artifact, stopped at input frame 32. The loop unlocks at
                                                          frame 36 and never locks again, and every sample from
                                                          frame 28 on leaves unchanged. Release 1.0 unlocks at frame
                                                          46, and 10 output frames differ.
``stoplock1hz``  70      ``STIM_FREQ`` 268435             As ``stimstop1hz`` with seed 37, stopped at input frame 28
                                                          at a zero crossing. The loop unlocks at frame 32. Release
                                                          1.0 keeps lock to frame 65 and regresses samples 28 to 56
                                                          with old weights, and 33 output frames differ.
``regress1hz``   56      ``STIM_FREQ`` 268435,            As ``stimstop1hz`` with seed 6, stopped at input frame 24,
                         ``RLS_SHIFT`` 12                 the frame after the channels first become active. The loop
                                                          unlocks at frame 28, so only samples 15 to 19 are
                                                          regressed. Release 1.0 regresses samples 24 to 34 with the
                                                          weights of nine updates, up to 304,767 LSB off, and 15
                                                          output frames differ.
``noise1hz``     60      ``STIM_FREQ`` 268435             No stimulation and no artifact. The current is frames 4,211
                                                          to 4,270 of the 1 Hz noise that the long checks run alone.
                                                          The loop never locks. Release 1.0 locks at frame 20, its
                                                          channels are active in frames 28 to 48 and subtract up to
                                                          15,338 LSB, and 20 output frames differ.
``accfull``      440     ``STIM_FREQ`` 0, ``PLL_GAIN``    A positive direct current that steps by 256 LSB every
                         0x1F1F, ``RLS_SHIFT`` 8          frame holds ``theta`` at 0, so every cosine reference is
                                                          131071 and every sine 0. The diagonals
                                                          start at ``CEIL``. Largest ``P`` word 538,963,569, largest
                                                          pass-1 partial sum 2^46.0.
``shift8``       120     ``RLS_SHIFT`` 8                  As ``workload`` with other seeds. Residual -17.4 dB over
                                                          every active sample and -24.0 dB over the last 40 output
                                                          frames.
===============  ======  ===============================  ==========================================================

No saturation or clamp is reached in any case. Running the generator again
leaves every case file as committed.

In ``stimstop`` the last four samples with artifact (input frames 76 to 79)
also leave unregressed, because their look-ahead of eight frames reaches the
unlock at frame 84. In release 1.0 ``accfull`` locks although its current is
not a sine, because with ``STIM_FREQ`` 0 the threshold ``V`` of the lock test
is 0 and every frame counts as good. With the floor of ``V`` a plain direct
current would never lock, so the current steps by 256 LSB every frame and
``S`` is 256^2 (Open points).

The four 1 Hz lock cases use the reset ``LOCK_MIN``, which release 1.0 needed
the host to raise at 1 Hz, and each is one that release 1.0 fails. Their
seeds, phases and stops come from ``gen_cases.py --search``, which runs
release 1.0's lock test. ``stimstop1hz`` takes the first seed from 61 on at
which release 1.0 keeps lock more than four frames after the stop.
``stoplock1hz`` is the stop, out of stops at frames 28, 30 and 32, seeds 0 to
63 and twelve phases, at which release 1.0 keeps lock longest while still
losing it inside 70 frames. Its release 1.0 run already regresses samples after
the stop with old weights, so ``regress1hz`` stops the current one frame after
the channels first become active. Release 1.0 then regresses with the barely
trained weights of the first nine updates. Its ``RLS_SHIFT`` write of 12 is
the reset value, written as in the long chip run at 1 Hz.
``noise1hz`` starts 20 frames before release 1.0's first lock in the long
check's noise run (frame 4,231). The lock test reads only ``i`` and ``ip``,
so the window replays that lock from reset. Each README gives both
behaviours, and ``--floor 0 --dry-run`` fails all four cases' own checks.

The cases were also run through the chip in Verilator 5.046, with release
1.0's testbench from commit 2c4c621 and plain behavioural models of the pads,
the clock gate, the latch and the multiplexer cell. On the ECO's ``refgen``
all four passed, as did ``workload``, ``blanking``, ``stimstop`` and
``shift8``. On release 1.0's ``refgen`` they failed with 10, 33, 15 and 20
output frames wrong, exactly the frames that the model gives. A case took 1.1
to 2.2 s there, against 3.8 s for the old ``stimstop1hz`` of 170 frames.

The workload is kept at 160 frames so that the bench stays short. That is
long enough to lock and to regress 137 frames, but not to reach steady state.
The regressor forgets over ``2^s`` frames, so at ``s = 12`` it needs thousands
of frames, as the long checks below show.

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

The self-checks do not cover ``refgen``. Its lock rule is covered by the long
checks and by the cases.

Long checks
===========

The results below come from one run of ``python3 model/check_long.py`` on four
processes at commit a247626. It took 2 minutes 5 seconds of wall time and
ended with ``21 passed, 3 failed, 5 reports only, 124 s``. All three failures
are 1 Hz runs with a noisy current and the reset ``LOCK_MIN``, and the same
runs pass with ``LOCK_MIN`` written from the specification's rule (see Noise
on the current). These are release 1.0's figures, without the floor of ``V``,
and Noise floor of the lock test below gives the rows that the floor changes.
A report prints figures and has no pass condition. Each regressor run took 40
to 41 s of one process, each chip run of about 100,000 frames 41 to 59 s and
each long workload 11 to 18 s. The ``refgen`` group took 31 s in all in a
separate run on one process.

The regressor runs take the references from an ideal phase ``n * STIM_FREQ``
on 8 channels. The chip runs take them from ``refgen`` on 32 channels, with a
current of 2^21 LSB plus 100 LSB of uniform noise, as in the cases. Every
channel carries noise plus artifact.

Covariance symmetry and bounds (DR-1, DR-2)
-------------------------------------------

The bound on a diagonal is ``CEIL + (CEIL >> s)``, which is 538,968,064 at
``s = 8``. The residual is over the last 10,000 updates, against the artifact
power.

===================================================  ======  ==========  ===========  ===========  =========
run                                                  result  asymmetric  largest      saturations  residual
                                                             updates     diagonal
===================================================  ======  ==========  ===========  ===========  =========
regressor, ``s = 8``, 1 Hz, 100,000 updates          pass    0           538,968,036  none         -39.0 dB
regressor, ``s = 8``, 10 Hz, 100,000 updates         pass    0           538,967,644  none         -37.5 dB
regressor, ``s = 8``, 100 Hz, 100,000 updates        pass    0           538,695,772  none         -42.6 dB
regressor, ``s = 12``, 10 Hz, 100,000 updates        pass    0           537,001,699  none         -41.6 dB
regressor, ``s = 14``, 10 Hz, 100,000 updates        pass    0           536,903,603  none         -42.3 dB
chip, 1 Hz, ``s = 8``, 100,000 frames                pass    0           538,967,960  none
chip, 100 Hz, ``s = 8``, 100,000 frames              pass    0           538,308,748  none
chip, 10 Hz stopped at frame 2,000, ``s = 8``,       pass    0           538,959,807  none
102,000 frames
chip, 1 Hz stopped at frame 16,000, ``s = 12``,      fail    0           537,001,741  none
20,000 frames
chip, as above with ``LOCK_MIN`` 517,141             pass    0           537,001,741  none
===================================================  ======  ==========  ===========  ===========  =========

``P`` starts at ``CEIL``, and at ``s = 8`` and 1 or 10 Hz the references
barely turn within the memory of 256 frames, so the unexcited diagonals stay
at the ceiling. They never pass the bound and no ``P`` write saturates.

In the stopped runs the current carries the noise alone after the stop. At
10 Hz the channels were last active at frame 2,003, ``P`` never changed after
the stop, and every output from the stop on equals the blanked input. At
1 Hz the lock outlasts the look-ahead. The channels stay active up to frame
16,012, so samples 16,000 to 16,004 are regressed with the old weights and
leave up to 1,052,715 LSB away from the blanked input. This is the failure
explained under Noise on the current. With ``LOCK_MIN`` at 517,141 the same
run was last active at frame 16,003, ``P`` never changed after the stop, and
every output from the stop on equals the blanked input.

What the rules prevent
----------------------

We ran ``s = 4``, which the register does not allow, at 10 Hz on 8 channels
for 2,000 updates. Without the ceiling the 23rd update saturates a ``P``
write, ``P`` stays at 2^31, and ``u32``, ``v``, ``k``, ``w``, ``y``, ``e`` and
``out`` all saturate from then on. With the ceiling the largest word stays at
2^29.1 and no ``P`` write saturates, although ``gamma`` clamps at 2^24-1
eight times. The same updates in floating point with no bound give ``|P|`` of
8.2e2 at update 100, 5.1e6 at 250, 5.0e8 at 500 and 5.9e8 at 1,000 in real
units, which is 2^57.1 in the unit of ``P`` at ``s = 4``. The design review
quotes 2.4e10 by frame 1,000 for its own formats. We do not reach that figure,
but both are far beyond the 32-bit word.

With references that stop turning and the channel kept active at ``s = 12``,
the largest diagonal doubles every 2,839 updates without the ceiling (2.00
and 4.00 times ``P0``), as the design review states. A ``P`` write first
saturates in update 5,680, after which ``P`` falls apart. Every diagonal
ends at -2^31, and ``u32``, ``v``, ``k``, ``w``, ``y`` and ``e`` saturate.
With the ceiling the diagonals never grow past ``P0``, which is ``CEIL``, and
nothing saturates.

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
``x`` -131071                      (2^52.0)                      and ``r`` is 92,681. ``v[1]`` and ``k[1]``
                                                                 are 131,071, and the ``P`` words stay at
                                                                 -2^31.
=================================  ============================  ===========================================

Every partial sum fits 54 bits, whose limit is 2^53.

Reference generator
-------------------

A 10 Hz current without noise was started at eight phases and run for 20,000
frames, with the reset gains and with the stronger gains of ``PLL_GAIN``
0x180C. Lock comes at frame 15, or at frame 16 for a start at a zero crossing,
and is never lost afterwards. The gains only change how far the phase step of
``theta`` strays from ``STIM_FREQ``.

=================================  ==================  =========================  ===========================
gains                              locked at frame     largest phase step error   ``integ`` at the end
=================================  ==================  =========================  ===========================
reset, ``KP`` 24, ``KI`` 30        15 or 16            0.00% to 0.28%             -6,800 to 7,456
0x180C, ``KP`` 12, ``KI`` 24       15 or 16            4.89% to 11.35%            -115,218 to 21,840
=================================  ==================  =========================  ===========================

The stop sweeps stop the current at frame 400 at twelve phases and run 3,000
frames more. A sweep passes if the loop was locked when the current stopped,
and lock is then lost within four frames at every phase and never comes back.
``LOCK_MIN`` is the reset value unless the table names another.

==========================================  =========================  ==========================================  ======
current                                     lock lost at frame         locked again                                result
==========================================  =========================  ==========================================  ======
10 Hz, no noise                             404 at every phase         never                                       pass
1 Hz, 100 LSB noise                         404 to 467                 once, at frame 2,592 (stop at 30 degrees)   fail
10 Hz, 100 LSB noise                        404 at every phase         never                                       pass
100 Hz, 100 LSB noise                       404 at every phase         never                                       pass
1 Hz, 100 LSB noise, ``LOCK_MIN`` 517,141   404 at every phase         never                                       pass
==========================================  =========================  ==========================================  ======

A current of noise alone with the reset ``LOCK_MIN`` and ``STIM_FREQ`` at
10 Hz never locked in 1,000,000 frames. With 100 LSB of noise no frame passed
the test, and with 300 LSB the longest run of good frames was 5 of the 16 that
lock. At 1 Hz the same 100 LSB of noise locked the loop in 3,292 of the
1,000,000 frames, first at frame 4,231, with runs of up to 25 good frames.
This check fails. With ``LOCK_MIN`` at 517,141 no run was longer than 2 good
frames, and the loop never locked.

Noise on the current
--------------------

At 1 Hz ``sh`` is 25 and the threshold ``V`` is 50 LSB with the reset
``LOCK_MIN``. Once the current
stops, ``S`` is about the square of the difference of two noise samples, so a
frame counts as bad only while two successive samples differ by less than
50 LSB, and lock falls only after four bad frames in a row. With the cases'
100 LSB of noise that takes up to 67 frames, and a run of 16 good frames
sometimes locks the loop again. The report below repeats the 1 Hz stop at
12 phases with 4 noise seeds for each level of uniform noise, with the reset
``LOCK_MIN`` of 131,072 and with 517,141, which is ``3.5 sigma / sin(w)`` for
the cases' 58.0 LSB rms. The loop was locked at every stop.

===========  =============  ========  ==========================  ==========================  ============  =======
LOCK_MIN     noise (LSB)    rms       lock kept past 4 frames     lock kept past 8 frames     slowest loss  relocks
                                                                                              (frames)
===========  =============  ========  ==========================  ==========================  ============  =======
131,072      ±10            6.1       0 of 48                     0 of 48                     4             0
131,072      ±20            11.8      0 of 48                     0 of 48                     4             0
131,072      ±25            14.7      0 of 48                     0 of 48                     4             0
131,072      ±30            17.6      5 of 48                     1 of 48                     9             0
131,072      ±40            23.4      20 of 48                    6 of 48                     17            0
131,072      ±50            29.2      33 of 48                    14 of 48                    21            0
131,072      ±60            34.9      39 of 48                    26 of 48                    39            0
131,072      ±80            46.5      45 of 48                    41 of 48                    75            0
131,072      ±100           58.0      48 of 48                    48 of 48                    142           7
131,072      ±150           86.9      48 of 48                    48 of 48                    656           112
517,141      ±40            23.4      0 of 48                     0 of 48                     4             0
517,141      ±60            34.9      0 of 48                     0 of 48                     4             0
517,141      ±80            46.5      0 of 48                     0 of 48                     4             0
517,141      ±100           58.0      0 of 48                     0 of 48                     4             0
517,141      ±120           69.6      5 of 48                     1 of 48                     9             0
517,141      ±150           86.9      15 of 48                    3 of 48                     15            0
517,141      ±200           115.8     33 of 48                    14 of 48                    21            0
===========  =============  ========  ==========================  ==========================  ============  =======

With either value, lock was lost within four frames at every stop up to
``0.29 LOCK_MIN sin(w)`` rms (14.7 LSB at 131,072 and 58.0 LSB at 517,141),
which is where the specification's rule of ``3.5 sigma / sin(w)`` comes from.
Above that, the share of stops that keep the lock grows in the same way for
both values, so the rule has no margin beyond the ``sigma`` it is given. At
10 Hz and 100 Hz the same 100 LSB of noise stays well inside the rule with the
reset value.

One LOCK_MIN for the whole band
-------------------------------

Raising the reset ``LOCK_MIN`` to the 1 Hz figure would fix the 1 Hz
failures without a host write, so we ran the lock test with 517,141 as if it
were the reset value, and with 131,072 beside it. Every current carries the
cases' 100 LSB of uniform noise (58.0 LSB rms) and starts at twelve phases.
It is stopped at frame 2,000, after which the noise alone runs for 3,000
frames. The figures come from ``python3 model/check_long.py band --jobs 4``
at commit 7ed162a, which took 2 s. The full ``python3 model/check_long.py
--jobs 4`` at the same commit ended with ``26 passed, 3 failed, 6 reports
only, 123 s``, with the same three failures as above.

Each cell gives the frames at which lock came over the twelve phases and,
after the slash, how many frames after the stop it was lost. "Never" means
that lock did not come at any phase in 2,000 frames.

========  =========  ==================  ==================  ==================  ================  ======
LOCK_MIN  frequency  2^17 LSB            2^18 LSB            2^19 LSB            2^21 LSB          result
========  =========  ==================  ==================  ==================  ================  ======
517,141   1 Hz       never               never               15 to 851 at 4      15 to 16 / 4      pass
                                                             phases, held to
                                                             the stop at 1 / 4
517,141   10 Hz      never               never               15 to 621 / 3 to 4  15 to 16 / 4      pass
517,141   100 Hz     never               never               15 to 16 / 4        15 to 16 / 4      pass
131,072   1 Hz       15 to 2,485, held   15 to 336 / 4 to    15 / 4 to 86,       15 / 4 to 86,     report
                     to the stop at 5 /  86, 5 relocks       5 relocks           5 relocks
                     16 to 74, 1 relock
131,072   10 Hz      130 to 804, held    15 to 16 / 4        15 to 16 / 4        15 to 16 / 4      pass
                     to the stop at 7 /
                     3 to 4
131,072   100 Hz     never               15 to 16 / 4        15 to 16 / 4        15 to 16 / 4      pass
========  =========  ==================  ==================  ==================  ================  ======

A claimed cell passes if the current never locks, or if it locks by frame 16
at every phase, holds the lock to the stop, loses it within four frames and
never locks again. Every cell is claimed except these, which are reported
only:

* the amplitudes within 1.4% of ``LOCK_MIN`` (2^17 at 131,072 and 2^19 at
  517,141), because there the noise decides,
* the 1 Hz row at 131,072, on which the stop sweep above already fails.

With ``--wrong`` the run claims lock by frame 14 for 2^21 at 10 Hz and
131,072. That run printed ``4 passed, 1 failed, 1 reports only``, and only
that sweep failed.

At 10 and 100 Hz, 517,141 refuses currents that the test sees far above the
noise. Noise adds about 82 LSB rms to ``i - ip``, while the sine part
``A sin(w)`` of a 2^18 LSB current is 1,029 LSB at 10 Hz and 10,292 LSB at
100 Hz. With 131,072 the same currents lock at frame 15 or 16 and lose lock
four frames after the stop. At 1 Hz, 517,141 refuses 2^17 and 2^18 as well,
but there their ``A sin(w)`` of 51 and 103 LSB is close to the noise. The
runs therefore confirm the specification's argument for a host-written
value. A current of 2^19 lies 1.4% above 517,141 and locks late at some
phases at 1 and 10 Hz.

The losses at 131,072 and 1 Hz do not depend on the amplitude, because every
amplitude sees the same noise after the stop. They reach 86 frames here,
against 67 in the stop sweep above, which uses other seeds and stops at
frame 400.

Noise floor of the lock test
----------------------------

Release 1.1 gives the threshold a floor, ``V = max(rnd(LOCK_MIN * sh, 16),
255)``, which is ``LOCK_FLOOR`` in the model. After a stop ``S`` is about the
square of the difference of two noise samples at any frequency, so the rule
``LOCK_MIN >= 3.5 sigma / sin(w)`` is really the bound ``V >= 3.5 sigma`` on
``V`` alone. ``rnd(LOCK_MIN * sh, 16)`` falls with the frequency while the
bound does not, and a floor of 255 meets it everywhere for noise of up to
72.9 LSB rms. With the reset ``LOCK_MIN``, ``V`` is ``2 sh``, which is below
the floor for ``STIM_FREQ`` under 1,441,792 (5.37 Hz). At 10 Hz ``V`` is 502
and at 100 Hz 5,126, so there the floor never acts. At 1 Hz the reset value
(``V`` 50) and the host's 517,141 (``V`` 197) both give 255 now, and their rows
print the same figures.

The RTL applies the floor where ``refgen`` reads ``least`` for ``V^2`` at step
17, and the model applies it to ``least`` itself, which gives the same value.
``Refgen``, ``Chip`` and ``run`` take a ``floor`` argument, and 0 gives release
1.0's test. The checks below and the case generator use it to run both.

The figures come from ``python3 model/check_long.py --jobs 4``, once on the
release tree at commit 2c4c621, which took 2 minutes 27 seconds of wall time,
and once on the ECO's working copy on top of it. The working copy's run that
gave the right-hand column already holds the stop at a coarse ``sh`` and the
hold checks described below, and it took 3 minutes 19 seconds. The rows that
the table held before those checks came out the same in it. Every current
carries the cases' 100 LSB of uniform noise, and ``LOCK_MIN`` is the reset
value, unless the row names other values.

=================================================  ===============================  ===============================
1 Hz unless named                                  release 1.0, commit 2c4c621      floor of 255, ECO working copy
=================================================  ===============================  ===============================
stop at twelve phases, frames to lose lock         4 to 67, one relock (fail)       4 at every phase (pass)
stops kept past four frames, 48 at ±100 LSB        48                               0
stops kept past four frames, 48 at ±150 LSB        48                               4
chip run at ``s = 12`` stopped at frame 16,000     last active 16,012, 5 output     last active 16,003, none
                                                   frames off by up to 1,052,715    (pass)
                                                   LSB (fail)
noise alone, 1,000,000 frames                      locked in 3,292 frames (fail)    no good frame, never locked
                                                                                    (pass)
2^21 LSB at twelve phases, stopped at 2,000        lock at 15, lost 4 to 86         lock at 15 or 16, lost after
                                                   frames after the stop, 5         4, no relock (pass)
                                                   relocks (report)
2^17 and 2^18 LSB at twelve phases                 lock at every phase (report)     never (pass)
10 and 100 Hz, lock and unlock frames compared     no check                         equal at every phase (pass)
1.4648 Hz, ±139 LSB, 48 stops, ``sh`` rule         no check                         none kept past four frames at
                                                                                    737,936 (pass)
as above, 480 stops, ``sin(w)`` rule               no check                         15 kept past four frames and
                                                                                    one past eight at 490,037
                                                                                    (report)
800,000 LSB, 96 runs of four cycles after lock     no check                         lock at 15 to 3,299, by frame
                                                                                    16 in 48, never lost (pass)
1,200,000 LSB, as above                            no check                         lock at 15 or 16, never lost
                                                                                    (pass)
losses at 650,000, 700,000 and 750,000 LSB         no check                         3 (2 runs locked), 723 and 3
                                                                                    (report)
whole run                                          26 passed, 3 failed, 6 reports   35 passed, 0 failed, 9 reports
                                                   only, 147 s                      only, 198 s
=================================================  ===============================  ===============================

The 1 Hz row of the band group is now a check. 2^17 and 2^18 LSB, whose
``A sin(w)`` of 51 and 103 LSB lies well below 255, must never lock. 2^19 LSB
(206 LSB) is left unclaimed and did not lock either. The comparison runs
2^17, 2^18, 2^19 and 2^21 LSB at twelve phases with the floor and with 0, and
it found every lock and unlock frame equal. Over the twelve phases at
10 Hz, 2^17 LSB locked 28 times and the other currents 12 times each. 2^17 is
the reset ``LOCK_MIN`` itself, so at 100 Hz it never locks with the floor or
without it, and that row only shows that both agree on it.

The noise report now prints ``V`` and ``V / 3.5`` and also runs ±120 and
±200 LSB. With the floor, lock was lost within four frames at every stop up
to ±120 LSB (69.6 LSB rms). Above 72.9 LSB rms the host must still raise
``LOCK_MIN``.

With ``--wrong`` the band group (``python3 model/check_long.py band --jobs 4
--wrong``) also compares the floor with 0 at 1 Hz instead of 10 Hz. That run
printed ``6 passed, 2 failed, 0 reports only``. The claim of frame 14 failed,
and so did the comparison, with the frames differing at all twelve phases of
every current.

The host's rule for a noisier current has to be taken on ``sh`` rather than
on ``sin(w)``. The table gives ``sh = SIN(STIM_FREQ >> 1)`` in steps of 2^17
of ``STIM_FREQ``, so ``sh`` stays at 25 from ``STIM_FREQ`` 262,144 (0.977 Hz)
to 393,215 (1.4648 Hz), where ``2^17 sin(w/2)`` has grown to 37.7. The bound
``V >= 3.5 sigma`` then needs::

    LOCK_MIN >= (ceil(3.5 sigma) * 2^16 - 2^15) / sh

which ``sh_rule_lock_min`` in ``check_long.py`` computes. At ``STIM_FREQ``
393,215 with uniform noise of ±139 LSB (80.54 LSB rms, so ``3.5 sigma`` is
281.9) it gives 737,936 and ``V`` = 282. The ``sin(w)`` rule gives 490,037,
for which ``rnd(LOCK_MIN * sh, 16)`` is only 187, so ``V`` stays on the floor
at 255. The check stops the current at twelve phases with four seeds at
737,936, and lock was lost exactly four frames after every stop. This does not
depend on the seeds, because after a stop ``|i - ip|`` is at most 278 and the
product term is 0, so no frame can clear a ``V`` of 279 or more. The report
runs 490,037 over 40 seeds. There 15 of 480 stops kept lock past four frames
(one of them within the check's four seeds), and one kept it past the eight
frames of look-ahead. Note that the model takes the rms of the discrete
uniform noise, ``sqrt(a (a + 1) / 3)``. With ``139 / sqrt(3)`` = 80.25 LSB the
rule gives 735,314 and ``V`` = 281, which loses lock in the same way.

The specification's figure of about 650,000 LSB for a 1 Hz current is
``255 / sin(w)``, the level at which ``S`` clears ``V^2`` near the zero
crossings. At the peaks ``S`` is ``rnd(i sh, 16) rnd(ip sh, 16)`` with ``sh``
25 rather than 25.7, so holding lock without noise needs about
``255 * 2^16 / 25`` = 668,467 LSB. A current in between locks and then drops
lock near the peaks, and every drop clears the fit and the integrator. The
hold checks (group ``hold``) run 1 Hz currents with the cases' noise and the
reset registers at twelve phases with eight seeds, and follow each run for
four cycles (64,000 frames) after its own first lock.

============  ==================  ==========================  ================  ======
current       runs locked         first lock (frame)          losses of lock    result
(LSB)         (by frame 16)
============  ==================  ==========================  ================  ======
650,000       2 of 96 (0)         4,107 to 8,948              3 in 2 runs       report
700,000       96 of 96 (16)       15 to 5,899                 723 in 96 runs    report
750,000       96 of 96 (17)       15 to 5,432                 3 in 3 runs       report
800,000       96 of 96 (48)       15 to 3,299                 none              pass
1,200,000     96 of 96 (96)       15 to 16                    none              pass
============  ==================  ==========================  ================  ======

We also called ``lock_hold`` at 755,000, 760,000 and 775,000 LSB from Python
on the same working copy, and none of the three lost lock in its 96 runs, so
755,000 LSB is the smallest current that we saw hold lock. The check is made at 800,000 LSB, which leaves
some margin over that. Near the minimum lock also comes late. At 800,000 LSB
only half the runs locked by frame 16, and a start near a zero crossing waited
up to 3,299 frames. There the difference term is about 314 LSB against a
``V`` of 255, and ``i - ip`` carries 82 LSB rms of noise, so 16 good frames in
a row seldom come before the phase moves towards a peak. The 800,000 LSB check
therefore asks for lock within a quarter cycle (frame 4,000). Lock by frame 16
in every run needed 1,200,000 LSB, which the second check claims.

The full run with ``--wrong`` (``python3 model/check_long.py --jobs 4
--wrong``) on the same working copy printed ``30 passed, 5 failed, 9 reports
only, 186 s``. Besides the two band checks above, three checks failed as
meant. The stop at 1.4648 Hz with the ``sin(w)`` rule's 490,037 kept lock for
7 frames at one of its 48 stops. The hold claim of 800,000 LSB, made for
750,000 LSB, saw three losses and a first lock at frame 5,432. The claim of
frame 16, made for 1,100,000 LSB, saw four runs lock later, the last at
frame 31.

Long workload
-------------

The workload's input was run for 32,000 frames with the reset gains, with
``PLL_GAIN`` 0x180C, and with ideal references. In the ideal run ``refgen``
still decides lock and ``active``, but the references come from the exact
phase. The residual is against the artifact power.

========================  =============  =====================  ==================
output frames             reset gains    ``PLL_GAIN`` 0x180C    ideal references
========================  =============  =====================  ==================
25 to 159                 -11.4 dB       -11.4 dB               -11.4 dB
160 to 1,599              -17.9 dB       -16.7 dB               -17.8 dB
1,600 to 3,999            -28.8 dB       -11.4 dB               -28.8 dB
4,000 to 7,999            -37.4 dB       -11.7 dB               -40.2 dB
8,000 to 15,999           -32.5 dB       -16.6 dB               -43.2 dB
16,000 to 31,999          -30.4 dB       -17.9 dB               -43.4 dB
========================  =============  =====================  ==================

With the reset gains ``integ`` ends at 3,186, which runs the references 0.119%
fast although the current is exactly at ``STIM_FREQ``. ``rnd(pb, 30)`` is 0
while ``|pb|`` is below 2^29, that is while the fit's cosine weight is below
2^21 LSB, the whole current amplitude. The integrator therefore keeps what it
gathered while the fit settled, and the residual gets worse again after frame
8,000 instead of following the ideal references.

Points settled by the specification
===================================

The first version of this document listed points where the model showed a
fault or the specification needed a decision. The specification has since
settled them as follows.

#. **Relock after the stimulation stops.** The old lock test read the fit's
   amplitude and residual. The fit decayed over tens of thousands of frames,
   so after a stop the loop relocked on the zero current within about 30
   frames and the channels subtracted their old artifact model again. A stop
   at a zero crossing did not unlock within 3,000 frames. Lock is now decided
   from the two-frame sine identity ``S >= V^2``, which measures the amplitude
   in every frame at any phase, and losing lock clears ``pa``, ``pb`` and
   ``integ``. ``stimstop`` now passes.
#. **Loop gains.** The old reset gains (``KP`` 12, ``KI`` 24) let the fit's
   slow settling pull the references several percent off frequency, and a
   plain ``>>`` added -1 to the integrator every frame for any negative
   ``pb``. Both loop terms now use ``rnd``, and the reset gains are ``KP`` 24
   and ``KI`` 30 (``PLL_GAIN`` 0x1E18).
#. **LOCK_MIN.** Its reset value was raised from 4,096 to 131,072. The
   identity differences the current, and with 4,096 the threshold ``V`` at
   10 Hz is only 16 LSB, so noise of about 11 LSB rms would hold the lock
   after a stop.
#. **P0.** ``P`` now starts at ``CEIL`` (2^29), which is as large as ``v``
   allows and shortens convergence.
#. **Range of r.** The number formats now give 92,681, which is
   ``isqrt(2^52 // 2^19)``.
#. **Full-scale covariance.** DR-7's condition cannot be reached from the
   ports, so its test is the unit-level vectors above and the datapath unit
   bench.
#. **Order in refgen.** The listing now fixes the order that the model
   follows. The history takes the ``theta`` used for this frame's ``SIN`` and
   ``COS``, and ``integ`` and ``theta`` use the ``pb`` and ``integ`` just
   updated.
#. **Noise at low frequencies.** With the reset ``LOCK_MIN`` and the cases'
   current noise, a 1 Hz stop kept the lock past the look-ahead, and the
   channels subtracted a false artifact of up to 1,052,715 LSB. The
   specification now asks the host to write ``LOCK_MIN`` of at least
   ``3.5 sigma / sin(w)`` along with ``STIM_FREQ``, which is 517,141 at 1 Hz,
   and keeps the reset value and the lock test as they were. The long checks
   at the reset value stay in and fail, and the same checks at 517,141 pass.
   A reset value of 517,141 was run too, and it never locked currents of
   2^17 and 2^18 LSB at 10 and 100 Hz (see One LOCK_MIN for the whole band).
   Release 1.1 puts a floor of 255 under ``V`` instead, and the checks at the
   reset value now pass (see Noise floor of the lock test).
#. **sh at 1 Hz.** The specification gives ``sh`` as 25 at 1 Hz, which is
   ``SIN(134217)`` in the model.

Open points
===========

#. **Frequency offset with the reset gains.** The integrator keeps an offset
   of 0.119% on the workload, and the residual over frames 16,000 to 31,999
   is -30.4 dB against -43.4 dB with ideal references.
#. **RLS_SHIFT writes.** The model clamps bits [3:0] of the written word, while
   the interface clamps the whole word (0x10 gives 14 on the chip and 8 in the
   model). No case writes a value above 15.
#. **accfull with the floor.** A direct current gives ``S`` = 0 after the
   first frame, which fails the test once ``V`` is 255, so with release 1.0's
   current the case never locks. Its current of 2^21 LSB now steps by 256 LSB
   every frame, which keeps ``|i - ip|`` at 256 and ``theta`` at 0. The case
   locks at frame 15 as before, with the same largest ``P`` word
   (538,963,569), partial sum (2^46.01) and ``expect.hex``. Only its
   ``stim.hex`` changed.
