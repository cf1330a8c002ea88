Channelizer
===========

The channelizer splits the 80 MS/s band from the ADC into the sixteen 5 MS/s channels and
hands four channels to each demodulator partition. It is a critically sampled polyphase
filter bank built like the one in "Specification of APERTIF Polyphase Filter Bank in CλaSH"
(sections "Polyphase Filter" and "FFT pipeline"): a commutated polyphase FIR with 16
branches of 4 taps feeds a radix-2² single-path delay-feedback FFT of 16 points. It runs on
``clk`` and takes at most one ADC sample per cycle from the crossing FIFO, on average 80 in
117.5 cycles.

Three modules make up ``rxb_channelizer``:

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``rxb_pfb``
     - Half-bin rotation, 48-sample delay line, 64 x 12-bit coefficient table, branch sums
   * - ``rxb_fft16``
     - FFT with ``rxb_fft_bf2i``, ``rxb_fft_bf2ii``, ``rxb_fft_twiddle`` and ``rxb_fft_cmul``
   * - ``rxb_chan_dist``
     - Rounding and saturation to 12 bits, bin-to-channel map, partition output registers

The bit-accurate model is ``model/rxb_model/channelizer.py``. Its ``run(adc_i, adc_q)``
returns the 5 MS/s samples of every channel as two integer arrays of shape (16, blocks),
indexed by channel index ``g``, and ``stream()`` returns the samples in the order in which
the RTL sends them.

Algorithm
---------

Channel k (11 to 26) sits at (k - 18.5) x 5 MHz in the sampled band, because the LO at
2442.5 MHz falls halfway between channels 18 and 19. We first rotate sample n by
exp(-j pi n / 16), a shift of -2.5 MHz, which moves every channel centre onto a multiple of
5 MHz and so onto an FFT bin. The rotation table holds 32 entries indexed by the count of
accepted samples since reset, modulo 32.

The polyphase FIR computes, for input sample n with branch q = n mod 16,

   u[n] = h[15 - q] x[n] + h[31 - q] x[n - 16] + h[47 - q] x[n - 32] + h[63 - q] x[n - 48]

where x is the rotated signal and h the 64-tap prototype. Each branch keeps its last three
samples. Because the branches are visited in turn, those 48 samples form a single shift
register with taps at 16, 32 and 48 samples, and it moves only on a valid sample. The FFT
then transforms each block of 16 consecutive branch outputs u[16r] to u[16r + 15]. With
this ordering, bin m of the forward FFT is the band around m x 5 MHz after the rotation
(bins 8 to 15 holding the negative frequencies), filtered by h and decimated by 16. Each bin
carries a fixed phase offset of its own, which the demodulator's carrier loop absorbs.

The prototype is a Kaiser-windowed sinc with a cutoff of 2.25 MHz and beta = 4, normalized
to a DC gain of 1 and rounded to 12 bits at a scale of 2^15 (largest coefficient 1826).
The cutoff and window were chosen with the O-QPSK spectrum in mind. The wanted signal lies
within ±1.5 MHz, and with critical sampling everything that passes the filter between 3.5
and 6.5 MHz off the channel centre aliases onto the neighbouring channel's main lobe. With 64 taps the
transition band is too short for deep rejection, so the adjacent
channel is only about 28 dB down (see Results), which is ample for the 0 dB adjacent and
30 dB alternate channel rejection that IEEE 802.15.4 asks of a receiver.

The FFT follows the radix-2² decimation-in-frequency split of a 16-point DFT. Writing the
input index as n = 8 n1 + 4 n2 + n3 and the bin as k = k1 + 2 k2 + 4 k3, the stages are:

#. ``rxb_fft_bf2i``, delay 8: butterfly over n1.
#. ``rxb_fft_bf2ii``, delay 4: butterfly over n2, with the input multiplied by -j when
   k1 = 1.
#. ``rxb_fft_cmul``: multiply by W16^(n3 (k1 + 2 k2)) from ``rxb_fft_twiddle``.
#. ``rxb_fft_bf2i``, delay 2, and ``rxb_fft_bf2ii``, delay 1: the remaining 4-point DFT.

Each stage counts its own input items. In a stage with delay D, the first D items of each
period of 2D are stored and the previous period's differences are sent, and during the
second D items the stage sends the sums and stores the differences. ``rxb_fft_bf2ii``
applies -j by swapping the rails and choosing add or subtract per rail, so no negation sits
in front of the adder. Every delay line, counter and output register of a stage moves only
on an input item, and runs on a clock gated by that item's valid. Bins leave in
bit-reversed order, so block position t carries bin bitrev(t).

Channel map
-----------

After the rotation, channel index g = k - 11 lies in bin b = (g + 8) mod 16, so channels 11
to 18 fill bins 8 to 15 and channels 19 to 26 fill bins 0 to 7. ``rxb_chan_dist`` finds the
channel as ``{~bin[3], bin[2:0]}``. The model's tone check confirms the map for every
channel.

.. list-table::
   :header-rows: 1

   * - Position t in block
     - Bin
     - Channel index g
     - IEEE channel
     - Partition
     - Local channel
   * - 0
     - 0
     - 8
     - 19
     - 2
     - 0
   * - 1
     - 8
     - 0
     - 11
     - 0
     - 0
   * - 2
     - 4
     - 12
     - 23
     - 3
     - 0
   * - 3
     - 12
     - 4
     - 15
     - 1
     - 0
   * - 4
     - 2
     - 10
     - 21
     - 2
     - 2
   * - 5
     - 10
     - 2
     - 13
     - 0
     - 2
   * - 6
     - 6
     - 14
     - 25
     - 3
     - 2
   * - 7
     - 14
     - 6
     - 17
     - 1
     - 2
   * - 8
     - 1
     - 9
     - 20
     - 2
     - 1
   * - 9
     - 9
     - 1
     - 12
     - 0
     - 1
   * - 10
     - 5
     - 13
     - 24
     - 3
     - 1
   * - 11
     - 13
     - 5
     - 16
     - 1
     - 1
   * - 12
     - 3
     - 11
     - 22
     - 2
     - 3
   * - 13
     - 11
     - 3
     - 14
     - 0
     - 3
   * - 14
     - 7
     - 15
     - 26
     - 3
     - 3
   * - 15
     - 15
     - 7
     - 18
     - 1
     - 3

The partitions come in the fixed order 2, 0, 3, 1, so each one gets at most one sample in
four cycles. There is no back-pressure from the partitions, so one output register per
partition carries the samples and no deeper buffer is needed.

Fixed-point formats
-------------------

All values are two's complement integers. A scale of 2^s means that the integer is the
real value times 2^s. Rounding is half up (add half an LSB, then shift right arithmetically).

.. list-table::
   :header-rows: 1

   * - Point
     - Bits
     - Format and rule
   * - ADC sample
     - 10
     - From the FIFO
   * - Rotation table
     - 12
     - cos and sin of pi n / 16 at scale 2^10
   * - Rotated sample
     - 11
     - Sum of two 21-bit products, rounded by 10 bits
   * - Coefficient
     - 12
     - Prototype at scale 2^15
   * - Branch output
     - 12
     - Sum of four 22-bit products in 22 bits, rounded by 10 bits, ADC units at scale 2^5
   * - After first stage pair
     - 13, 14
     - One bit of growth per butterfly, exact
   * - Twiddle
     - 12
     - W16^e at scale 2^10
   * - After twiddle
     - 14
     - Sum of two 24-bit products, rounded by 10 bits
   * - FFT output
     - 16
     - One bit of growth per butterfly, exact
   * - Channel sample
     - 12
     - FFT output rounded by one bit and saturated to -2048 to 2047

No internal point saturates. ``magnitude_bounds()`` in the model works out the worst-case
magnitude of every product, sum and register from the tables, and the check script holds
each against its width. The tightest are the branch sum (1,826,787 against 2,097,151 in 22
bits) and the branch output (1785 against 2047), so every truncation after a rounding shift
is exact.

A tone of amplitude A (ADC units) at a channel centre comes out of its channel with
amplitude 16 A. In the stimulus below every channel has amplitude 30, so a channel carries
about 480 of signal (a quarter of full scale) plus its share of the noise, and the largest
channel sample seen over all three cases is 1570. A single strong signal above amplitude
128 saturates at the output rather than wrapping, so every rail keeps its sign.

Timing
------

Every multiply has a stage of its own and every sum of products the next stage, with no
more than one wide adder per stage. The rotation and the FIR coefficients come from tables
that are registered every cycle for the next sample to arrive, so the table look-up never
sits in front of a multiplier.

.. list-table:: Register stages from the channelizer input
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - Input sample and rotation entry
   * - 2
     - Rotation products
   * - 3
     - Rotated sample, FIR coefficients
   * - 4
     - Tap partial products (coefficient halves)
   * - 5
     - Tap products
   * - 6
     - Pair sums
   * - 7
     - Branch output
   * - 8, 9
     - First stage pair
   * - 10, 11, 12
     - Twiddle partial products, products, rounded sums
   * - 13, 14
     - Second stage pair
   * - 15
     - Rounded and saturated sample, channel number
   * - 16
     - Partition output registers

A delay-feedback FFT sends the item at stream position p (slot p mod 16 of block p / 16)
only when input item p + 15 arrives. The channel sample for position p therefore appears on ``smp_valid`` 16 cycles after
the cycle in which input sample p + 15 was accepted, and the last 15 positions of a stream
wait for more input. Outputs of one channel are 16 input samples apart, and at most one
sample enters per cycle, so samples of one channel are at least 16 cycles apart on the
partition ports. The first 15 items after reset belong to no block and are suppressed.
Whatever the FFT delay lines hold when a reset ends only reaches that partial block, while
the filter's delay line is cleared because its contents form the first three blocks.

Ports
-----

.. list-table:: ``rxb_channelizer``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock and synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates
   * - ``in_valid``, ``in_i``, ``in_q``
     - in
     - 1, 10, 10
     - ADC sample from the FIFO read side, at most one per cycle
   * - ``enable``
     - in
     - 1
     - ``CONTROL.ENABLE``. While low, no sample is sent
   * - ``channel_enable``
     - in
     - 16
     - ``CHANNEL_ENABLE``. Samples of a disabled channel index are not sent
   * - ``smp_valid``
     - out
     - [3:0]
     - Sample valid, index is the partition
   * - ``smp_chan``
     - out
     - [3:0][1:0]
     - Local channel g % 4
   * - ``smp_i``, ``smp_q``
     - out
     - [3:0][11:0] each
     - Channel sample
   * - ``restart``
     - in
     - 1
     - The ADC FIFO holds its read side (``read_hold``)
   * - ``smp_restart``
     - out
     - [3:0]
     - ``restart`` registered for each partition

The filter and FFT keep running while ``enable`` is low, so the channels come back without a
fresh start-up when it is set again. The outputs come from registers and hold their last
sample while ``smp_valid`` is low. The 48-sample delay line and each FFT stage sit behind
their own ``rxb_clock_gate``, enabled by the valid at their input and opened by ``scan_en``.

Every clock gate is also open while ``rst_n`` is low. The reset is asynchronous and needs no
clock in silicon, but a simulation in which ``rst_n`` is low from time zero produces no reset
edge, and without clock edges the gated flops would keep their initial values, which is
wrong for the FFT stage counters because they reset to non-zero positions. The unit testbench holds ``rst_n`` low from time zero to
cover this.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Bit-exact RTL against the model with random input gaps, for all channels and for mask
       ``0xA5C3``, before and after a reset in mid-traffic
     - ``tb/unit/run_chan.sh``
     - 15985 and 7993 samples in each pass, no mismatch, nothing sent with ``enable`` low or
       during reset
   * - FFT against numpy, tone in every channel, bounds, rejection, stimulus frames found
     - ``python3 model/check_channelizer.py``
     - 0 failures
   * - Rejection of an O-QPSK frame, adjacent channels
     - same
     - 27.8 dB
   * - Rejection of an O-QPSK frame, alternate channels
     - same
     - 42.9 to 43.6 dB
   * - Synthesis estimate (yosys, generic mapping to the slow-corner library)
     - yosys run outside the flow
     - 17,165 cells, 2,366 flops, 0.268 mm² (43% in flops)
   * - Setup at the slow corner on that netlist, ideal clock, no wires
     - OpenSTA
     - worst slack 1.23 ns at 8.5106 ns

The last two rows are estimates without placement, wires or clock tree. Sixteen 10- to
14-bit multipliers make up most of the area, which is large against the top-level budget.

Test stimulus
-------------

``model/gen_cases.py`` writes the top-level cases into ``tests/cases/`` with fixed seeds, so
the files can be regenerated exactly. ``model/rxb_model/composite.py`` builds the composite.
Each frame is modulated with ``phy.modulate`` at 80 MS/s and shifted to its channel's
frequency. Every channel gets its own carrier offset (uniform within ±96 kHz, about ±40 ppm
at 2.4 GHz) and chip-rate offset (uniform within ±40 ppm), and every frame a random start
phase. All channels have amplitude 30 (ADC units). Complex Gaussian noise is added so that
Eb/N0 is 15 dB, taking N0 as the noise density over the full 80 MHz, which gives a noise
RMS of 95 (complex). The sum is rounded and clipped to 10 bits. No value was clipped in
any case, and the largest rail RMS is 106.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Samples
     - Frames
     - Content
   * - ``workload``
     - 64,000 (800 us)
     - 16
     - One good frame per channel, PSDU 5 to 14 bytes, starts 30 to 35 us
   * - ``ring``
     - 212,193
     - 112
     - Seven good frames per channel with PSDU length 5, 20 us apart
   * - ``errors``
     - 161,816
     - 64
     - Per channel two good frames, one with a flipped PSDU bit after the FCS was computed,
       and one with PHR length g mod 5, in an order rotated by channel

A frame with a PHR length below 5 sends exactly that many random PSDU bytes.

``<case>_adc.hex`` has one line per ADC sample, five hex digits, with I in bits 19:10 and Q in
bits 9:0, both two's complement. The first line is sample 0.

``<case>_frames.hex`` has one 32-bit word per line, eight hex digits. Word 0 is the number
of frames N. A record of 40 words follows for every frame, sorted by word 1:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Descriptor word 0 as on the stream: bits 3:0 channel index g, bits 10:4 PHR length L,
       bits 18:11 zero (the LQI is in the tables below), bit 19 set when L is at least 5 and the
       FCS is good
   * - 1
     - Index of the first ADC sample at or after the end of the SFD's last chip
       (``ceil(80e6 * phy.sfd_end_s(start, chip_rate))``)
   * - 2 to 33
     - PSDU as sent, FCS included, four bytes a word with the first byte in bits 7:0, zero
       beyond L
   * - 34 to 39
     - Zero

Word 1 follows ``phy.sfd_end_s``, which ends the SFD after its 320th chip period. The
Q rail's last half-sine ends half a chip (20 samples) later, and the demodulator will see
the SFD later still by its own latency, so a testbench should compare timestamps with a
tolerance.

The LQI of a frame depends on where the channelizer's commutator stands against the ADC stream,
which the specification leaves open. ``workload_lqi.hex``, ``errors_lqi.hex`` and
``ring_lqi.hex`` therefore give the LQI of each frame of the first pass under 512 alignments
(8 capture delays times 64 enable points), from the bit-accurate channelizer and demodulator
models. A testbench starts the pass on a fixed ADC edge after the reset and requires every
frame's LQI to fit an alignment that all earlier frames also fit.

``model/check_channelizer.py`` regenerates every case, runs the bit-accurate channelizer on
it and correlates each frame's own waveform with its channel's output. All 192 frames are
found in their channels with a correlation of at least 0.81, which matches the expected
in-channel SNR of about 3 dB. No demodulator has decoded the cases yet.

The unit test vectors ``chan_adc.hex``, ``chan_expect_all.hex`` and ``chan_expect_mask.hex``
hold the first 9,600 samples of ``workload``, 2,400 of full-scale noise, a tone of
amplitude 600 in channel 14 that saturates the output, and 1,600 samples at the most
negative I and most positive Q. An expected file starts with the sample count, then one line
per sample, seven hex digits with the partition in bits 27:26, the local channel in bits
25:24, I in bits 23:12 and Q in bits 11:0, in the order the RTL sends them.
