Busiaro-RXB demodulator
=======================

The demodulator datapath of a partition turns the 5 MS/s complex samples of its four local
channels into SFD events and 4-bit data symbols for the frame assembler. One pipeline serves
all four channels. Each sample carries its channel number, and every unit keeps the state of
each channel in its own register bank, so the pipeline takes a sample of any channel in any
cycle. Samples of one channel are at least 16 cycles apart, and every read-modify-write of a
channel's state finishes within that time.

The chain is coherent. A carrier loop derotates the samples, a timing loop interpolates them
at the chip instants, and the soft chips are despread against the 16 sequences of IEEE
802.15.4. The bit-accurate model is ``model/rxb_model/demod.py``, and the RTL matches it bit for
bit on the unit test inputs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``rxb_demod_in``
     - Input registers, three-sample smoothing, scaling by a power of two from the channel's level
   * - ``rxb_carrier``
     - NCO, quarter-wave sine table, complex multiply, phase error and PI loop filter
   * - ``rxb_timing``
     - Timing counter, piecewise-parabolic Farrow interpolator, Gardner detector, PI loop
       filter, soft chips
   * - ``rxb_corr_bank``
     - ``CORRELATORS`` correlators against the 16 chip sequences, tournament
   * - ``rxb_sync``
     - 32-chip windows, despread requests, preamble and SFD search, symbol output

Signal formats
--------------

All values are two's complement unless marked unsigned. Shifts to the right are arithmetic and
round toward minus infinity, except in the derotator, which adds half an LSB first.

.. list-table::
   :header-rows: 1

   * - Point
     - Width
     - Notes
   * - Partition input ``smp_i``, ``smp_q``
     - 12
     - Full scale about +-1500
   * - Three-sample sum
     - 14
     - x[n] + x[n-1] + x[n-2] of the channel
   * - Scaled sample
     - 10
     - Sum shifted right by 0 to 6, saturated
   * - Sine and cosine
     - 9
     - Magnitude 3 to 255, 255 is unity
   * - Derotated sample
     - 11
     - (x c + y s + 128) >> 8 and (y c - x s + 128) >> 8
   * - Farrow fraction
     - 8, unsigned
     - mu = 1/256 x fraction
   * - Interpolant
     - 12
     - Both rails
   * - Soft chip
     - 5
     - Rail value >> 4, limited to +-15
   * - Correlation
     - 10
     - Sum of 32 soft chips, +-480
   * - Quality
     - 8, unsigned
     - Correlation magnitude >> 1

The smoothing sum is a short matched filter. The half-sine pulse of one rail lasts five samples,
and the sum of three gives 3.6 dB more SNR at the chip instants than a single sample, against
4.0 dB for the full matched filter.

The scale follows the channel's level, a running mean of ``|I| + |Q|`` of the sums
(``level += |I| + |Q| - level / 32``, 19 bits unsigned). The shift is the number of bits by which
``level / 32`` exceeds 8 bits, so the scaled samples have a mean magnitude between 128 and 256 at
any channelizer gain from 1/8 to 1/2 of full scale. It keeps the loop gains within a factor of
two of their design values, and it replaces an AGC. Note that at low SNR the level is mostly
noise, so the signal itself comes out smaller.

Carrier loop
------------

Each channel has a 24-bit phase (2^24 is one turn) and a frequency word in the same units per
sample. The top 8 bits of the phase address the table. The table holds the first quadrant
``round(255 sin(2 pi (k + 0.5) / 256))`` for k from 0 to 63, and the quadrant bits select the
entry, its mirror (63 - k) and the signs. Because the entries sit half a step off the axes, no
quadrant needs the value 256 and the magnitude fits 8 bits. The frequency word is limited to
+-0x60000, which is +-117 kHz at 5 MS/s (1 LSB is 0.298 Hz). A channel received 100 kHz
above its nominal frequency, for example, settles at a frequency word near 335,500.

At every strobe the timing unit returns the complex interpolant and its rail. With the rail
value d and the other rail value o, the phase error is:

* I-chip strobe: ``e = o`` if d >= 0, else ``-o`` (the ideal Q is zero)
* Q-chip strobe: ``e = -o`` if d >= 0, else ``o`` (the ideal I is zero)

The loop filter adds ``e << P`` to the phase at once and ``e << I`` to the frequency word, where
P and I are shift amounts from ``CARRIER_GAIN``. The detector has a 180 degree ambiguity. With
the rails also unlabelled at start, the loops can settle at 0, 90, 180 or 270 degrees, and
``rxb_sync`` resolves all four, as described below.

While a channel searches, the loop runs with the acquisition shifts, which are chosen to pull
in 100 kHz within the preamble. It switches to the tracking shifts once the channel has found
two preamble symbols in a row, and keeps them through the SFD and the frame until the frame
assembler releases the channel. The timing loop switches at the same moment.

Between the first preamble hit and the second, the carrier loop uses the acquisition integral
shift minus one (8 at reset, and 0 stays 0). ``rxb_sync`` marks this with its ``acquire`` output,
one bit per channel, next to ``track``. Halving the integral gain there lets less noise into
the frequency word while the run of preamble symbols is being confirmed. The proportional
shift, the leak and the timing loop are unchanged in this phase. An integral shift of 8 for the
whole search loses frames at 15 dB, and so does a shift of 7 after the first hit.

With the acquisition shifts the loop integrates mostly noise between frames, and without a
counterweight the frequency word would wander by tens of kHz within a few hundred samples. A
frame arriving then would start far from its own frequency. We therefore let the word leak
toward zero while the acquisition shifts are in use. At every strobe the loop filter adds
``(e << I) - (f >> 8)`` to the frequency word f, before the limit. In the search this bounds the
walk, and once a preamble pulls the loop the leak is balanced by a mean phase error of about 3
LSB at 100 kHz. ``rxb_carrier`` reads the word for the leak at the strobe, one cycle before the
loop filter, which is safe because strobes of one channel are at least 24 cycles apart.

The loop closes in 5 cycles, from the error of channel c to a derotated sample of channel c
whose phase includes it. The schedule, with the error registered in cycle t:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register written at the end of the cycle
   * - t
     - Loop filter, frequency word of channel c and phase correction ``e << P``
   * - t + 1
     - NCO, phase of channel c plus the correction (and plus the frequency word if a sample of
       c passes)
   * - t + 2
     - Table, sine and cosine for the phase of the sample's channel
   * - t + 3
     - Complex multiply, four products
   * - t + 4
     - Complex multiply, sums (derotated sample valid in cycle t + 5)

A sample of channel c that reads the NCO in cycle t + 2 or later uses the corrected phase.
An assertion inside ``rxb_carrier`` checks this for every channel. Each channel counts its
errors and the corrections its phase has taken, every derotated sample carries the correction
count of the phase it used, and the count must cover every error that was valid 5 or more
cycles earlier. At the partition's own sample spacing the next sample of a channel reads the
NCO 6 or more cycles after the error, so only the test input ``dsp_tight``, one channel at 12
cycles a sample, makes the bound tight. A copy of ``rxb_carrier`` with one more register
between loop filter and NCO fails the assertion on that input.

Timing loop
-----------

Each channel has a 24-bit counter eta that is decremented by the step W on every sample, modulo
2^24. The nominal step is 0x666666, 0.4 of the counter range, so a strobe falls every 2.5 samples
(2 MHz). A sample whose eta is below W is a strobe, and its interpolant lies between the two
middle samples of the last four (x[n-2] and x[n-1]) at mu = eta / W. We take mu as 2.5 eta, which
is exact at the nominal step, and limit the 8-bit fraction to 255.

The Farrow interpolator is the piecewise-parabolic one with alpha = 1/2, computed by Horner's rule
on both rails with the 8-bit fraction f:

.. code-block:: text

   u2 = x[n] - x[n-1] - x[n-2] + x[n-3]
   u1 = -x[n] + 3 x[n-1] - x[n-2] - x[n-3]
   y  = x[n-2] + (((u1 + ((u2 f) >> 8)) f) >> 9)

Strobes alternate between I-chip and Q-chip instants, and a per-channel rail bit says which.
The Gardner detector works on the rail of the current strobe k, using the same rail of the two
strobes before it. Strobe k - 1 falls at the midpoint of this rail's chips. With the sign form
of the detector the error is ``e = y[k-1]`` when ``y[k] >= y[k-2]``, else ``-y[k-1]``, which is
positive when the strobes come late. The loop filter adds ``e << I`` to a 19-bit saturating
integrator, and the step becomes ``0x666666 + integrator + (e << P)``, with the sum of integrator
and proportional term limited to +-2^20. The limit keeps strobes of one channel at least two
samples apart, which the despreader relies on.

The integrator leaks like the frequency word while the acquisition shifts are in use, and the
loop filter adds ``(e << I) - (integrator >> 8)``. A chip rate 40 ppm off needs an integrator
of only about 270, so nearly all that the acquisition loop gathers from noise is error. Without
the leak the integrator wanders far beyond that, and frames are then found but lose symbols.

The soft chip is the interpolant's rail value shifted right by 4 and limited to +-15. Five bits
receive as many frames in the model as six did (109 against 108 of 256 at 10 dB, 188 and 244 at
12 and 15 dB for both), and they make the correlator bank and the windows about a sixth smaller.

Despreading
-----------

``rxb_sync`` shifts every soft chip into its channel's 32-chip window and sets the channel's
request flag when the chip needs a despread. The lowest pending channel is started when the
correlator bank is ready, and the window of that channel stays unchanged until the bank has
read it, because the next chip of the channel comes at least 32 cycles later.

Sequence b + 8 of IEEE 802.15.4 is sequence b with its odd chips inverted. The bank uses this to
pair its correlators. A pair first adds the even and the odd chips of each half of the window,
with the signs of sequence b, in four groups of eight. In the second adder stage one correlator
takes even plus odd (sequence b) and the other even minus odd (sequence b + 8). With N
correlators a pass covers N/2 base sequences, and 16/N passes of one cycle cover all 16. Each
pass feeds a tournament on the correlation magnitude, and the result is the sequence with the
largest magnitude, the lowest index on a tie, with the sign of its correlation.

.. list-table::
   :header-rows: 1

   * - Bank stage
     - Cycle after start
   * - Passes (first adder stage)
     - 0 to 16/N - 1
   * - Second adder stage, magnitude, tournament in groups of four, final tournament and merge
       across passes
     - 1 to 4 after each pass
   * - Result valid
     - 16/N + 4

With N = 4 and all four channels asking at once, a result comes at most 22 cycles after its
chip, well before the channel's next chip 32 or more cycles later. The model relies on that,
because the result can change the loop gains of the next strobe.

Preamble and SFD search
-----------------------

A channel searches while it has no frame. Every chip is despread, and a result is a preamble hit
when its magnitude reaches the threshold and its sequence is 0 or 8. Sequence 8 shows up when
the loops settled a quarter turn off, because a quarter turn swaps the rails, which shifts the
chip stream by one chip and inverts every other chip. The first hit records the sequence (as a
mask bit that is 1 for sequence 8), the sign of the correlation and the chip position.

From then on the channel counts chips, and every 32nd chip after the hit is a symbol boundary.
A boundary result extends the run when it is another hit with the same mask and sign. A hit
elsewhere restarts the run while the run is at most one symbol long. A boundary without a hit
ends the run, unless the run has reached the minimum length and the result, with the mask
applied (sequence XOR 8 x mask), is 7 with the recorded sign. The next boundary must then be A
with the same sign, and ``sfd_valid`` is asserted for one cycle. Any other symbol at either
step sends the channel back to the search.

After the SFD only boundary chips are despread. Each result goes out on ``sym_valid`` with the
mask applied and ``sym_quality`` set to the magnitude divided by 2. The frame assembler takes the
PHR and the PSDU from these symbols and sends ``frame_done_valid`` for the channel when it wants
no more, which returns the channel to the search. It should do so within about 30 cycles of
the last symbol, before the channel's next chip, to behave exactly like the model.

.. list-table:: ``rxb_sync`` ports toward the frame assembler
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sfd_valid``, ``sfd_chan``
     - out
     - 1, 2
     - SFD found on the channel, whose next symbols are the PHR (low nibble first) and then the
       PSDU
   * - ``sym_valid``, ``sym_chan``, ``sym_value``, ``sym_quality``
     - out
     - 1, 2, 4, 8
     - One data symbol, in order within the channel
   * - ``frame_done_valid``, ``frame_done_chan``
     - in
     - 1, 2
     - The assembler wants no more symbols of the channel

At most one of ``sfd_valid`` and ``sym_valid`` is high in a cycle, and there is no back-pressure.

Per-channel context
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - State of one channel
     - Flops
   * - ``rxb_demod_in``
     - Last two input samples, level
     - 67
   * - ``rxb_carrier``
     - Phase, frequency word
     - 44
   * - ``rxb_timing``
     - eta, step, last three derotated samples, rail bit, last two interpolants, integrator
     - 182
   * - ``rxb_sync``
     - Window of 32 soft chips, state, run length, mask, sign, chip count, request flags
     - 173

The larger banks are written through ``rxb_clock_gate`` cells enabled by the channel number of
the writing stage, with ``scan_en`` as test enable.

Registers
---------

The three registers come from ``rxb_demod_regs``. Their reset values are in ``rxb_demod_pkg`` and
work without software tuning.

.. list-table:: ``CARRIER_GAIN`` (reset ``0x5B9D``) and ``TIMING_GAIN`` (reset ``0x2829``)
   :header-rows: 1

   * - Bits
     - Field
     - Carrier reset
     - Timing reset
   * - 3:0
     - Acquisition proportional shift P
     - 13
     - 9
   * - 7:4
     - Acquisition integral shift I
     - 9
     - 2
   * - 11:8
     - Tracking proportional shift P
     - 11
     - 8
   * - 15:12
     - Tracking integral shift I
     - 5
     - 2

.. list-table:: ``SYNC_THRESHOLD`` (reset ``0x0870``)
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - 9:0
     - Correlation magnitude threshold for preamble and SFD symbols (full correlation is 480)
     - 112
   * - 11:10
     - Preamble symbols in a row before the SFD may follow (1 to 3, 0 acts as 1)
     - 2
   * - 15:12
     - Unused
     - 0

Verification
------------

``tb/unit/run_dsp.sh``, run from the repository root, builds ``tb/unit/rxb_dsp_tb.sv`` with
Verilator for 4, 8 and 16 correlators and runs three inputs. ``model/gen_dsp_cases.py`` writes
them to ``tests/cases`` together with the model's events, and checks that the model receives
every frame in them. The testbench compares every SFD and symbol of every channel with the
model, stands in for the frame assembler, and fails on any difference, on a missing event or
on the carrier loop assertion.

.. list-table::
   :header-rows: 1

   * - Input
     - Channels
     - Spacing
     - Frames
   * - ``dsp_spread``
     - 4, staggered by 6 cycles
     - 23 or 24 cycles
     - 8
   * - ``dsp_burst``
     - 4 in consecutive cycles
     - 23 or 24 cycles
     - 4
   * - ``dsp_tight``
     - 1
     - 12 cycles
     - 1

The channels of the first two inputs run at 100 kHz and 40 ppm (20 dB), -100 kHz and
-40 ppm (20 dB), 60 kHz and -40 ppm (25 dB) and -30 kHz and 40 ppm (15 dB), with random phase,
timing and amplitude. All nine runs pass, with every SFD and symbol equal to the model's.

Performance
-----------

``model/check_demod.py`` sends frames of 5 to 20 bytes through the model at the four corners of
+-100 kHz and +-40 ppm, four frames for each length and corner, with random phase, timing and
amplitude. A frame counts as received when the SFD is found and every PHR and PSDU symbol is
right. The table below comes from ``python3 model/check_demod.py`` with its defaults (four seeds,
10, 12, 15 and 20 dB).

.. list-table::
   :header-rows: 1

   * - Eb/N0
     - Frames
     - Received
     - No SFD
     - Symbol errors
   * - 10 dB
     - 256
     - 149
     - 101
     - 6
   * - 12 dB
     - 256
     - 205
     - 49
     - 2
   * - 15 dB
     - 256
     - 236
     - 20
     - 0
   * - 20 dB
     - 256
     - 252
     - 4
     - 0

The demodulator does not meet the goal of 10 dB at +-100 kHz. Almost every loss is an
acquisition that does not finish within the preamble. The acquisition integral shift that pulls
in 100 kHz fast enough at 15 dB moves the frequency word by up to about 15 kHz per strobe at
10 dB, where the phase error is mostly noise. The leaks keep the loops near their nominal values
while a channel waits for a frame, but once a preamble arrives the frequency can still wander
tens of kHz within a symbol, and the run of preamble symbols then breaks before the SFD. A
smaller shift helps at 10 dB but loses frames at 15 and 20 dB, and the reset values favour the
higher SNR. The halved integral gain after the first hit raised the 10 dB count from 114 to 149
and the 12 dB count from 204 to 205, while 15 dB went from 241 to 236. With 12 seeds
(``--seeds 12 --ebn0 12 15 20``) the model receives 633, 721 and 760 of 768 frames, against 592,
718 and 760 without the halved gain, so the loss at 15 dB in the table is within the spread of
the check. Reaching 10 dB needs a frequency estimate that averages over many chips, for example
from the known preamble, rather than a wider loop.

The check above starts every frame after only 20 to 60 us of noise, which hides most of the
wandering between frames. The top-level stimulus cases (15 dB, carrier offsets up to 96 kHz)
show it better. Fed with the channelizer model's output for these cases, the demodulator model
receives all 16 frames of ``workload``, 63 of the 64 of ``errors`` and all 112 of ``ring``. The
top-level testbench passes ``workload``, ``errors``, ``ring_full``, ``collisions`` and
``registers``, but ``reset_adc`` loses the first frames of channels 8 and 12 after the ADC reset
(the ``ring`` case restarted after 30 us of noise). The model, fed with the samples that reach
the partitions in that run, misses the same two frames. In both the first hit comes while the
frequency word is still 45 to 85 kHz from the carrier, and the halved gain does not pull it in
before the run breaks. Before the change that run passed, and ``workload``, ``errors``,
``ring_full`` and ``registers`` lost 1 to 3 frames each. A missed frame is either never found
or found with a wrong PHR.

With noise alone at three levels (60, 300 and 1000 rms per rail), 50 ms each, the model reported
no SFD, so false frames from noise should be rare.

Size and timing
---------------

Yosys with the typical-corner IHP library gives these rough counts, without scan and before
any buffering. The carrier loop assertion, if it is not stripped before synthesis, adds about
210 cells and 108 flops to ``rxb_carrier``. With 8 correlators the datapath comes to about
18,700 cells, more than the 16,000 planned for the whole partition. The two leaks account for
about 320 of them and the halved gain after the first hit for about 30.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Slack (ns)
   * - ``rxb_demod_in``
     - 1,218
     - 352
     - 2.36
   * - ``rxb_carrier`` (assertion stripped)
     - 4,823
     - 414
     - 1.26
   * - ``rxb_timing``
     - 6,247
     - 1,277
     - 1.07
   * - ``rxb_corr_bank``, N = 4
     - 3,229
     - 208
     - 2.09
   * - ``rxb_corr_bank``, N = 8
     - 5,208
     - 339
     - 2.17
   * - ``rxb_corr_bank``, N = 16
     - 9,051
     - 618
     - 2.11
   * - ``rxb_sync``
     - 1,198
     - 711
     - 6.07

The slack is that of each unit alone at the slow corner (1.08 V, 125 C) against the 8.5106 ns
clock with ideal clocks, after OpenROAD buffered the high-fanout nets, without wire parasitics
or clock uncertainty. These are estimates only.
