=============================
Hoylake-ARF interface
=============================

This document gives what is seen at the chip's pins and registers, fully
enough to verify from. The arithmetic behind the cleaned samples is in the
specification (``doc/specification.rst``), whose reference model
(``model/``) gives the expected samples bit for bit. Releases 1.2 and 2.0
are the same at the pins and in the registers. Release 2.0 changes only the
chip's clocking inside and its power.

Pins
====

All signal pins pass through the kit's I/O cells (``sg13g2_IOPadIn``
inputs, ``sg13g2_IOPadOut16mA`` outputs, 10 pF board load), which swing
between ``IOVSS`` and ``IOVDD`` (3.3 V typical), not at the 1.2 V of the core.
The integration notes give the levels and the power-up order.

===================  ====  =========  =====================================================
pin                  dir   side       function
===================  ====  =========  =====================================================
``clk``              in    north      core clock, 106 MHz
``rst_n``            in    north      reset, active low, asynchronous
``spi_sclk``         in    north      SPI clock, up to 10 MHz, only inside a transfer
``spi_cs_n``         in    north      SPI chip select, active low
``spi_mosi``         in    north      SPI data in
``spi_miso``         out   north      SPI data out, low outside read data
``adc_bclk``         out   west       ADC bit clock, ``clk`` / 25
``adc_fs``           out   west       ADC frame sync
``adc_sd[3:0]``      in    west       ADC data, port ``p`` carries channels ``8p`` to ``8p+7``
``ref_sd``           in    west       reference port: slot 0 current, slot 1 flag word
``host_bclk``        out   east       host bit clock, same waveform as ``adc_bclk``
``host_fs``          out   east       host frame sync, same waveform as ``adc_fs``
``host_sd[3:0]``     out   east       cleaned samples, port ``p`` carries channels ``8p`` to ``8p+7``
``test_mode``        in    south      1 for scan; 0 in operation
``scan_en``          in    south      scan shift enable; 0 in operation
``scan_in[5:0]``     in    south      scan chain inputs
``scan_out[5:0]``    out   south      scan chain outputs, held low while ``test_mode`` is low
``bist_start``       in    south      a rising edge starts memory BIST; a level held across
                                      ``rst_n`` starts nothing
``bist_done``        out   south      high once a BIST run has finished, until the next start
``bist_fail``        out   south      high if that run found a fault
===================  ====  =========  =====================================================

There are also six core VDD, six core VSS and four pairs of I/O supply pads.

Test pins
---------

The board ties ``test_mode`` and ``scan_en`` low in operation. A tester sets
``test_mode`` high for a whole scan session and changes it only while
``rst_n`` is low. Memory BIST, from SPI or from ``bist_start``, runs with
``test_mode`` low. Each ``scan_out`` then depends on the test pins as below
(release 1.2 on, release 2.0 included; up to release 1.1 a scan output
followed its chain in operation as well).

=====================  =============  ===========  =========================================
state                  ``test_mode``  ``scan_en``  ``scan_out[k]``
=====================  =============  ===========  =========================================
``rst_n`` low          any            any          0
operation              0              0            0, BIST runs included
scan shift             1              1            last flop of chain ``k``
scan capture           1              0            last flop of chain ``k``
=====================  =============  ===========  =========================================

In test mode the chain's first bit after capture is on ``scan_out`` once the
capture edge has passed, so no wait for ``scan_en`` is needed before the
first strobe. In scan shift at 20 MHz a tester may drive ``scan_in`` up to
20 ns after a rising ``clk`` edge, and each ``scan_out`` is valid from 30 ns
after the edge to the next one.

Serial ports
============

The chip is the master of all nine serial ports. The bit clocks and frame
syncs of the ADC side and the host side are identical.

* The bit clock is ``clk`` divided by 25: high for 13 ``clk`` periods, then low
  for 12 (235.85 ns, 4.24 MHz).
* A frame is 265 bit periods. A bit period starts at a rising edge of the bit
  clock. Frame sync is high for exactly the last bit period (bit 264) of each
  frame, so the bit period after it is bit 0 of the next frame.
* Slot ``s`` (0 to 7) is bits ``24s`` to ``24s+23``, MSB first, 24-bit two's
  complement. Bits 192 to 264 carry nothing.
* The chip changes ``adc_fs``, ``host_fs`` and ``host_sd`` only just after a
  rising edge of the bit clock, and holds ``host_sd`` low in bits 192 to 264.
  The ADCs and the host sample frame sync and ``host_sd`` on the falling edge,
  and the outputs are valid there with 40% of the bit period to spare.
* The chip samples ``adc_sd`` and ``ref_sd`` at the falling edge of the bit
  clock, 13 ``clk`` periods after the rising edge. Data must be valid from 45%
  of the bit period after the rising edge to the falling edge.

While ``rst_n`` is low every output pin is low. The bit clocks first rise on
the third rising ``clk`` edge after ``rst_n`` rises, and that first bit period
is bit 264 (frame sync high), so the frame after it is the first whole frame.
``spi_sclk`` must be low whenever ``spi_cs_n`` changes.

``ref_sd`` slot 0 carries the stimulation current. Slot 1 is a flag word from
the stimulator's controller: bit 0 set marks every EEG sample of that frame as
bad. Slots 2 to 7 are ignored.

Sample flow and latency
-----------------------

The cleaned sample of channel ``c`` (ADC port ``c div 8``, slot ``c mod 8``)
leaves on ``host_sd[c div 8]`` in slot ``c mod 8`` exactly ten frames after the
frame in which it came in.

After any reset or BIST run, the first frame taken in is the first frame that
starts after the initialization ends. The initialization ends exactly 1,027
``clk`` cycles after the datapath's reset is released, which happens on the
third rising ``clk`` edge after ``rst_n`` rises, on the ``clk`` edge after a
write that clears ``SOFT_RESET`` takes effect, and on the ``clk`` edge after
``bist_done`` rises while ``SOFT_RESET`` is 0. From the first rising bit-clock
edge after a soft reset or a BIST start takes effect, ``host_sd`` carries
zeros. After ``rst_n`` the first whole frame starts only 25 cycles after the
release, so the first frame taken in is the second whole frame. Frames that
start before the initialization ends, or on the ``clk`` edge on which it ends,
are ignored. Counting from the first frame taken in as frame 0, output frames
0 and 1 carry zeros from the cleared transmit banks and output frames 2 to 9
carry the flagged, zero samples of the initialized delay line.

SPI
===

The SPI slave uses clock polarity 0. The slave samples ``spi_mosi`` on rising
edges of ``spi_sclk`` and changes ``spi_miso`` just after rising edges, and the
master samples ``spi_miso`` on rising edges. Bits go MSB first. Edges are
counted from 1 after the fall of ``spi_cs_n``.

================  ==============================================================
transfer          bits on ``spi_mosi``
================  ==============================================================
write             ``0``, address[6:0], data[31:0]: 40 bits
read              ``1``, address[6:0], 8 bits ignored, then 32 bits ignored
================  ==============================================================

A write takes effect once the 40th rising edge has been seen, within six
``clk`` cycles. A transfer that ends before 40 edges writes nothing, and bits
after the 40th are ignored. For a read, the register is sampled in the
``clk`` domain between edges 8 and 16, and its bit ``31-k`` is on
``spi_miso`` after edge ``16+k`` for the master to sample at edge ``17+k``
(``k = 0..31``). ``spi_cs_n`` must stay high for at least 100 ns between
transfers.

Resets and the first transfer
-----------------------------

* While ``rst_n`` is low, the slave is held in reset and no transfer is taken.
* A transfer whose ``spi_cs_n`` fell before ``rst_n`` rose is ignored whole,
  however it ends.
* ``spi_cs_n`` may first fall 100 ns after ``rst_n`` rises. A transfer that
  starts then is taken.
* A soft reset or a BIST run does not touch the slave or the read-write
  registers, so transfers go on during them.

Registers
=========

All registers are 32 bits. Unlisted addresses read 0 and ignore writes. Writes
to read-only registers are ignored, except where noted. Bits outside a
register's fields read 0.

=======  =================  ======  ============  ===================================================
addr     name               access  reset         fields
=======  =================  ======  ============  ===================================================
0x00     ``ID``             RO      0x484C4131    constant
0x01     ``CONFIG``         RO      ``LANES``     [3:0] number of MAC lanes
0x02     ``CTRL``           RW      0             [0] ``SOFT_RESET``: 1 holds the datapath in reset;
                                                  [1] ``BIST_START``: writing 1 starts BIST, reads 0
0x03     ``STATUS``         RO      0             [0] ``INIT_DONE``, [1] ``LOCKED``, [2] ``BIST_BUSY``,
                                                  [3] ``BIST_DONE``, [4] ``BIST_FAIL``, [5] ``OVERRUN``
                                                  (sticky, cleared by any reset of the datapath)
0x04     ``RLS_SHIFT``      RW      12            [3:0] ``s``; the whole written word is taken as an
                                                  unsigned number and clamped to 8 to 14
0x05     ``STIM_FREQ``      RW      2684355       [31:0] phase step per frame, ``f * 2^32 / 16000``
                                                  (reset value: 10 Hz)
0x06     ``PLL_GAIN``       RW      0x00001E18    [4:0] ``KP``, [12:8] ``KI``
0x07     ``LOCK_MIN``       RW      131072        [23:0] least current amplitude for lock, unsigned,
                                                  ADC LSB
0x08     ``NOTCH_MU``       RW      6             [3:0] notch step shift
0x09     ``BIST_RESULT``    RO      0             [10:0] one fail bit per SRAM: banks 0 to 7, then the
                                                  delay line, the weights, the sine and notch states
0x0A     ``UPDATE_CYCLES``  RO/W0   0             longest full channel update since cleared, cycles;
                                                  a write or any reset of the datapath clears it
0x0B     ``FRAME_CYCLES``   RO/W0   0             longest time from ``frame_done`` to the last channel's
                                                  result since cleared, cycles; a write or any
                                                  reset of the datapath clears it
0x0C     ``FRAME_COUNT``    RO      0             frames taken in since the last datapath reset,
                                                  counted at each ``frame_done``
=======  =================  ======  ============  ===================================================

``PLL_GAIN``'s reset value is ``KP = 24`` and ``KI = 30``. ``STATUS.LOCKED`` is
the lock flag of the newest frame, which changes about 30 cycles after each
``frame_done``. ``INIT_DONE`` and ``LOCKED`` read 0 while the datapath is in
reset, which includes a BIST run.

The lock test compares the current with a sine of amplitude ``LOCK_MIN``
through ``V = rnd(LOCK_MIN sh, 16)``, where ``sh = SIN(STIM_FREQ >> 1)`` is
read from the sine table (about ``2^17 sin(w/2)`` with
``w = 2 pi STIM_FREQ / 2^32``), but ``V`` is never below 255. This floor
keeps lock from outlasting a stop for a current with up to 72.9 LSB rms of
noise at any frequency, so the reset value of ``LOCK_MIN`` serves from 1 to
100 Hz. Only for a noisier current must the host write
``LOCK_MIN >= (ceil(3.5 sigma) 2^16 - 2^15) / sh`` at the lowest
``STIM_FREQ`` that it uses, where ``sigma`` is the rms noise on the recorded
current in ADC LSB. Otherwise noise can hold the lock past the eight frames
of look-ahead after the stimulation stops, and the channels then subtract an
artifact that has gone. At 1 Hz the floor asks for a current of about
650,000 LSB to gain lock and about 667,000 LSB without noise to hold it.
Release 1.0 had no floor, and its host had to write ``LOCK_MIN`` at low
frequencies. The specification derives the rule and the floor under
Reference generator.

A write to ``STIM_FREQ`` or ``LOCK_MIN`` takes effect from the reference
generator's next run, which starts at the next ``frame_done``, and clears
neither the lock flag nor its counts. A ``LOCK_MIN`` of 0 no longer locks a
zero current, as it did in release 1.0, because ``V`` stays at 255 or more.
``STIM_FREQ`` is meant for 1 to 100 Hz. Values of 2^31 and above are half a
turn per frame or more, where ``SIN(STIM_FREQ >> 1)`` leaves the table's
first half and the lock test is not specified.

Configuration timing
--------------------

The datapath takes a copy of ``RLS_SHIFT``, ``STIM_FREQ``, ``PLL_GAIN``,
``LOCK_MIN`` and ``NOTCH_MU`` at each ``frame_done``. A write that lands in
the same ``clk`` cycle as ``frame_done`` takes effect one frame later. Writes
that land before the first ``frame_done`` after a reset apply from the first
frame taken in. A
change of ``RLS_SHIFT`` changes the unit of the covariance (see the
specification), so it should be followed by a soft reset.

Where requests meet
===================

=======================================  ======================================================
case                                     outcome
=======================================  ======================================================
SPI write to a register that the core    the core's copy is taken at ``frame_done``; a write in
reads in that cycle                      that cycle is seen one frame later
BIST start in mid-frame                  the datapath is held in reset at once; the channel
                                         being updated is dropped; the host ports carry zeros
                                         from the next bit period on until ten frames after
                                         the initialization that follows the run
BIST start while BIST runs               ignored
soft reset in mid-frame                  as a BIST start, without the test; the read-write
                                         registers keep their values
covariance bank read and write in one    never happens: the schedule reads a word on port A
cycle                                    and writes it on port B later; an assertion checks it
shared sine and notch SRAM               ``refgen`` uses it in the first 80 cycles after
                                         ``frame_done``, the notch only after the first
                                         channel's update; the notch waits if both ask
SPI access during initialization         taken as at any other time; ``STATUS.INIT_DONE``
                                         reads 0; configuration is copied at the first
                                         ``frame_done`` after it
``bist_start`` pin and                   one run; the second request is ignored
``CTRL.BIST_START`` in one run
SPI transfer during ``rst_n`` low        ignored, also after ``rst_n`` rises, until
                                         ``spi_cs_n`` has been high
=======================================  ======================================================
