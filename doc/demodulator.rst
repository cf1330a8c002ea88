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
     - NCO, quarter-wave sine table, complex multiply, phase error and PI loop filter,
       frequency estimate over the preamble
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
assembler releases the channel. The timing loop switches at the same moment. A loaded frequency
estimate also puts the carrier loop on its tracking shifts, ahead of the timing loop (see
Frequency estimate below).

Between the first preamble hit and the second, the carrier loop uses the acquisition integral
shift minus one (8 at reset, and 0 stays 0). ``rxb_sync`` marks this with its ``acquire`` output,
one bit per channel, next to ``track``. A third output, ``refine``, marks the symbol after the
second hit, for the frequency estimate. Halving the integral gain there lets less noise into
the frequency word while the run of preamble symbols is being confirmed. The proportional
shift, the leak and the timing loop are unchanged in this phase. An integral shift of 8 for the
whole search loses frames at 15 dB, and so does a shift of 7 after the first hit.

With the acquisition shifts the loop integrates mostly noise between frames, and without a
counterweight the frequency word would wander by tens of kHz within a few hundred samples. A
frame arriving then would start far from its own frequency. We therefore let the word leak
toward zero while the acquisition shifts are in use. At every strobe the loop filter adds
``(e << I) - (f >> 8)`` to the frequency word f, before the limit. In the search this bounds the
walk, and once a preamble pulls the loop the leak is balanced by a mean phase error of about 3
LSB at 100 kHz. ``rxb_carrier`` reads the word for the leak at the strobe, two cycles before the
new word is written, which is safe because strobes of one channel are at least 24 cycles apart.

The loop closes in 5 cycles, from the error of channel c to a derotated sample of channel c
whose phase includes it. The schedule, with the error registered in cycle t:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register written at the end of the cycle
   * - t
     - Loop filter, phase correction ``e << P`` and the unlimited sum for the frequency word
   * - t + 1
     - NCO, phase of channel c plus the correction (and plus the frequency word if a sample of
       c passes). Frequency word of channel c, the limited sum or a loaded estimate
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

The frequency word is only needed by the next sample of the channel, which comes 12 or more
cycles after the strobe even in ``dsp_tight``. We therefore limit the sum and write the word one
cycle after the phase correction. That keeps the 28-bit sum and its limit in separate cycles,
and it leaves room for the multiplexer that loads an estimate.

Frequency estimate
------------------

The PI loop alone pulls in a large offset slowly, and at 10 to 15 dB its acquisition gain lets
noise move the word by tens of kHz within a symbol. A frame whose first hit comes while the word
is still 50 kHz off can then lose its run of preamble symbols. We therefore measure the carrier
frequency directly over the two preamble symbols that follow the first hit, and let each
symbol's estimate replace the word when the measurement is coherent.

There are two estimate windows. The first is the symbol during which ``rxb_sync`` reports
``acquire`` for the channel, from the chip after a hit to the next symbol boundary. The second is
the symbol during which it reports ``refine``, which follows when that boundary extends the run
to two hits. ``rxb_sync`` also gives ``rxb_carrier`` each channel's chip count (``chip_count``,
5 bits per channel, the chip's place in the symbol) and its mask bit (``preamble_mask``). A hit
that restarts the run also restarts the first window. At each strobe k of a window the
interpolant z is despread with chip k of the preamble sequence (0, or 8 for mask 1) and turned
back by the NCO phase of that moment, so the result follows the carrier as received, not as
derotated:

.. code-block:: text

   index = (phase >> 19) + 16 (chip k negative) - 8 (Q-rail strobe)     modulo 32
   a, b  = z_i >> 5, z_q >> 5, each limited to +-7
   v     = ((a cos - b sin) >> 2, (b cos + a sin) >> 2)     cos, sin = 7 cos, 7 sin of index

The chip sign and the Q rail's quarter turn are folded into the 5-bit table index, so a strobe
costs a lookup in a 32-entry table (``round(7 sin(2 pi (k + 0.5) / 32))``, kept as one quadrant)
and four 4-bit products. An earlier version with 8-bit inputs, the full 256-entry table and
wider blocks received 160, 209, 237 and 252 frames in the check under Performance, against 153,
209, 237 and 252 for this one (both without the magnitude rule of the preamble search), at more
than twice the cells.

The 32 values of v in a window form four blocks of 8 chips, B0 to B3 in the first window and
B4 to B7 in the second. Over one block (4 us) a 100 kHz offset turns the carrier by 144 degrees,
so a block still adds up coherently. The phase step between neighbouring blocks gives the
frequency, and we weight the steps by the block sizes with the sums

.. code-block:: text

   D = sum over m = 1..3 of (B_m >> 3) x conj(B_m-1 >> 3)     first window
   D = sum over m = 4..7 of (B_m >> 3) x conj(B_m-1 >> 3)     second window

whose angle, divided by 2 pi and multiplied by 2^24 / 20, is the frequency word (a block is 20
samples). The step is unambiguous up to +-125 kHz. A short CORDIC finds the angle, in units of
128 word LSBs (a frequency word of 2^24 / 20 is one turn per block). Two true CORDIC steps bring
the vector within 26.6 degrees of the x axis. After that x is held and y is kept scaled by 2^i,
so each of the remaining seven steps is ``y = 2 (y -+ x)`` and needs no variable shift. Against
an exact arctangent the result is off by 0.2 degrees typically and 1.9 at most, which is 1.3 kHz.
The angle is limited to +-3072 units, which is the word's own limit of +-0x60000.

The second window's sum starts with the step from the first window's last block, so it has four
steps. Noise and data also produce hits, and their windows give a random angle. The estimate is
only loaded when the window is coherent, that is when its own blocks keep more than 0.6 of its
own chips' magnitude:

.. code-block:: text

   5 x sum over blocks of (|B_i| + |B_q|)  >  3 x sum over chips of (|v_i| + |v_q|)

In the model a clean preamble window gives a ratio of 0.97 at 0 kHz, 0.89 at 50 kHz and 0.71 at
100 kHz, and noise gives 0.35 (median), with 0.4% of the noise windows above 0.6. A lower bar lets
more false estimates through, each of which puts the loop on its narrow gains far from the
carrier.

The estimate of a window is loaded at the second strobe of the channel after the window's last
chip, whatever happened at the boundary. If it passed the test it replaces the frequency word,
and from then on the carrier loop uses the tracking shifts and no leak, even before the run is
confirmed. Otherwise the channel returns to the acquisition shifts. A channel whose run is
confirmed (``track`` high) drops the estimated state, so that after a frame or a broken run it
starts with the acquisition shifts again. The timing loop is not affected. The second window
runs while ``track`` is already high, so its estimate only replaces the word, and the loop
stays on the tracking shifts either way.

The second estimate is there because the tracking shifts cannot pull in much. For interpolants of
100 to 200, the tracking shifts would give a lock-in range of 24 to 48 kHz with a detector whose
period is a full turn. Ours repeats every quarter turn, so we expect the loop to slip from about 6
to 12 kHz of error on. A single window is off by 3 to 5 kHz (median) and by more than 15 kHz in 4 to
7% of the windows (see Performance). When such a word is loaded, the loop slips within the next
symbol, the boundary hit comes with the other sign or mask, and the run restarts or breaks. The
second window measures the carrier again, with the timing loop already on its tracking shifts, and
its word is loaded a symbol later even when the boundary restarts the run.

The slip in the ``bist`` run (see Sampling phase below) shows the mechanism. The first window
measured -49.7 kHz against a carrier of -59.9 kHz. At the boundary the acquisition loop's word
was still 26 kHz off and its phase 50 to 110 degrees from the decision point, because the
acquisition proportional shift lets each strobe move the phase by tens of degrees at 15 dB. On
the tracking shifts with the 10 kHz error, the phase went on to 180 degrees within eight chips
and stayed there, and the word drifted further off, to -42 kHz. The next boundary gave a hit
with the other sign (magnitude 166 against 202) and restarted the run, and the run broke a symbol
later. With the second window the hit at the third boundary still comes with the other sign and
restarts the run. But the second window measured -63.8 kHz, 4 kHz from the carrier, and that word
is loaded two strobes later, so the restarted run finds its hits with the loop near the carrier.
It reaches the SFD with the frequency word within 3 kHz of the carrier, and the frame is
received at this start.

The hardware works in three parts. A pipeline of three stages (table and rotation, block sum
and magnitudes, balance) follows each strobe of a channel in its windows, and per-channel
registers hold the block sum, the coherence balance, the last two reduced blocks and the block
number (0 to 7 over both windows). The rotation shares its cycle with the table because its
products are only 4 x 4 bits. At each block end except that of B0, the channel asks for its block
product, and one 6 x 6 multiplier serves all channels, one real product a cycle, added into the
channel's sum a cycle later. The products of B1 and B4 start a new sum. At a window end a
coherent channel asks for the angle, and one vectoring unit of nine steps serves all channels.
The finished word takes the place of the channel's I sum. That is safe in the first window too,
because the next product (B4) comes 8 strobes after the window end, well after the load.

.. list-table:: Estimate formats
   :header-rows: 1

   * - Point
     - Width
     - Notes
   * - Despread and rotated chip v
     - 6
     - +-24
   * - Block sum B
     - 9
     - +-200
   * - Reduced block
     - 6
     - B >> 3
   * - Coherence balance
     - 14
     - 5 x block magnitudes - 3 x chip magnitudes
   * - Product sum D
     - 14
     - Three or four complex products of reduced blocks
   * - Vectoring x and y
     - 16
     - y scaled by 2^i after the second step
   * - Angle and loaded word
     - 13
     - 128 word LSBs each, limited to +-3072

A channel asks for at most one block product every 8 strobes and for at most one angle every
32, so a request waits behind at most three others. The last block product of a window is done
at most 20 cycles after the last strobe and the angle at most 40 cycles later. The load comes
two strobes later, at least 64 cycles at the partition's sample spacing of 16 cycles or more,
and an assertion in ``rxb_carrier`` checks that the word is ready. In ``dsp_tight`` a single
channel has the units to itself and its word is ready 18 cycles after the last strobe.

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
mask bit that is 1 for sequence 8), the sign of the correlation, its magnitude and the chip
position.

From then on the channel counts chips, and every 32nd chip after the hit is a symbol boundary.
A boundary result extends the run when it is another hit with the same mask and sign. While the
run is one symbol long, a hit elsewhere restarts it only when its magnitude is larger than the
recorded one, and a hit on a boundary that does not extend the run always restarts it. The chip
count and the mask bit of each channel also go to ``rxb_carrier`` for the frequency estimate, so
a restart also restarts the estimate window. A boundary without a hit ends the run, unless the
run has reached the minimum length and the result, with the mask applied (sequence XOR 8 x
mask), is 7 with the recorded sign. The next boundary must then be A with the same sign, and
``sfd_valid`` is asserted for one cycle. Any other symbol at either step sends the channel back
to the search.

The magnitude comparison keeps the run on the preamble's own peak. Inside the preamble the window
a chip or a few chips away from the peak holds a shifted copy of sequence 0, and with soft chips
and a loop that is still settling some of these windows correlate with sequence 0 or 8 just above
the threshold. In the workload case, for example, peaks of about 300 had neighbours of 114 to 138
against the threshold of 112. When every such hit restarted the run, the count was moved off the
peak several times a symbol and the run never reached its first boundary, so a channel with its
loops already locked stayed at one hit through the whole preamble. Whether this happened depended
on the sampling phase of the channel, so the same frame was received or lost depending on how
the ADC samples fell against the channelizer's commutator. The price of the rule is that a false
first hit stronger than the real peak holds the run until its boundary, which costs one symbol.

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
     - Phase, frequency word, and for the estimate the block sum, coherence balance, last two
       reduced blocks and block number, product sums, load count and flags
     - 137
   * - ``rxb_timing``
     - eta, step, last three derotated samples, rail bit, last two interpolants, integrator
     - 182
   * - ``rxb_sync``
     - Window of 32 soft chips, state, run length, mask, sign, peak magnitude, chip count,
       request flags
     - 182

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
     - Unused, but stored. They read back what was written and have no effect.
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

The inputs also cover the frequency estimate. In the model ``dsp_spread`` ends 18 first
windows and loads 8 of their estimates, ``dsp_burst`` 8 and 5, and ``dsp_tight`` 2 and 1, so
both outcomes of the coherence test occur, and a loaded word changes every later phase. The
second window ends 8, 4 and 1 times and every one of its estimates is loaded, so its refused
case is not covered by these inputs. Faulty copies of ``rxb_carrier`` that skip the second
window, or that carry the first window's sum on into the second instead of starting a new one,
fail all three inputs. With the one-window estimate, copies with no load, with the coherence
weight 4 instead of 5 or with the arctangent entry 484 changed to 485 failed all three inputs,
and a copy with one more register between loop filter and NCO passed ``dsp_spread`` and
``dsp_burst`` but failed the loop assertion on ``dsp_tight``. We have not repeated those four
since the second window was added.

Performance
-----------

``model/check_demod.py`` sends frames of 5 to 20 bytes through the model at the four corners of
+-100 kHz and +-40 ppm, four frames for each length and corner, with random phase, timing and
amplitude. A frame counts as received when the SFD is found and every PHR and PSDU symbol is
right. The table below comes from ``python3 model/check_demod.py`` with its defaults (four seeds,
10, 12, 15 and 20 dB). The next column gives the frames received with the estimate over the
first window only. The last three columns give the frames received with neither the frequency
estimate nor the magnitude rule of the preamble search, with the one-window estimate alone and
with the rule alone.

.. list-table::
   :header-rows: 1

   * - Eb/N0
     - Frames
     - Received
     - No SFD
     - Symbol errors
     - One window
     - Neither
     - Estimate alone
     - Rule alone
   * - 10 dB
     - 256
     - 151
     - 96
     - 9
     - 152
     - 149
     - 153
     - 142
   * - 12 dB
     - 256
     - 215
     - 39
     - 2
     - 213
     - 205
     - 209
     - 210
   * - 15 dB
     - 256
     - 238
     - 18
     - 0
     - 238
     - 236
     - 237
     - 234
   * - 20 dB
     - 256
     - 248
     - 8
     - 0
     - 248
     - 252
     - 252
     - 248

With a strong signal the loss does not go to zero. On 20,000 frames of 5 to 20 bytes at each of
30 and 40 dB, with the carrier offset drawn uniformly within +-30 kHz, the drift within +-40 ppm,
and phase, timing, amplitude and noise lead drawn as above, the model missed 20 and 18 frames
(``model/check_demod.py --random-offsets 20000 --ebn0 30 40``). About 0.1% of frames should
therefore be expected to be lost at any high SNR. Every loss was a missed SFD, and no frame had a
symbol error.

With 12 seeds (``--seeds 12``) the model receives 443, 650, 734 and 756 of 768 frames at 10, 12, 15
and 20 dB, against 446, 648, 734 and 756 with one window, 418, 633, 721 and 760 with neither, 441,
645, 723 and 759 with the one-window estimate alone and 420, 637, 726 and 756 with the rule alone.
The second window loses one frame at 10 dB in the table above and three of 768 with 12 seeds, which
is within the spread between seeds but is not a gain. The four frames lost at 20 dB come with the
rule. It changes when a channel leaves the acquisition gains, and that reshuffles which frames the
wandering loop loses. Note that this difference is no larger than the spread between seeds.

A harder check starts each frame after 100 to 400 us of noise, with an offset drawn between -96 and
96 kHz and a drift between -40 and 40 ppm (256 frames of 5 to 20 bytes). There the model receives
188, 227 and 252 frames at 10, 12 and 15 dB, against 181, 227 and 252 with one window, 146, 220 and
246 with neither and 176, 228 and 252 with the one-window estimate alone. The long noise leads are
where the PI loop wanders furthest, so this is where the estimate helps most.

The demodulator still does not meet the goal of 10 dB at +-100 kHz. Almost every loss is still
an acquisition that does not finish within the preamble. The estimate needs a hit first, and
the further the word is from the carrier, the more the carrier turns within a symbol and the
rarer the hits become. At 10 dB the acquisition loop can wander for the whole preamble without
one. At 100 kHz the coherence ratio of a clean preamble window (0.71) is also close to the bar of
0.6, so in noise part of the good estimates are refused. Of the windows that end inside the
preamble (offsets within +-96 kHz, 150 frames for each SNR), 59% pass the test at 10 dB, 81% at
15 dB and 88% at 20 dB. A passed estimate is off by 5.2 kHz (median) at 10 dB and 3.2 kHz at
20 dB, and by more than 15 kHz in 7% and 4% of the windows, which the narrow gains then have to
pull in.

Sampling phase
^^^^^^^^^^^^^^

The top-level stimulus cases (15 dB, carrier offsets up to 96 kHz) start frames after longer
noise. Which frames a run loses also depends on how the ADC samples fall against the
channelizer's commutator, because that decides the samples each partition sees.
``tb/run_feed_sweep.sh`` runs the ``workload`` case at feed delays of 0 to 25 ADC cycles. A delay
that misses frames still passes if the models, fed the same samples, miss exactly the same frames.
The testbench prints the ``adc_clk`` edge of the case's first sample, and
``model/check_feed_misses.py`` runs the channelizer and demodulator models from that edge under
the 512 alignments that the LQI tables also allow (8 capture delays and 64 enable items). It also
requires the channel counters of a missed frame to read zero, because a missed SFD counts nowhere.
Any other miss fails the sweep.

On the RTL of commit 9c9a6a2 delays 14 and 18 each lose one 9-byte frame (channel 6 from edge 80
and channel 9 from edge 84), and the models lose the same frame at 8 and 9 of the 512 alignments.
We traced both runs with temporary probes in the testbench. The samples that reached every channel
equalled the channelizer model's, the soft chips of channels 4 to 11 equalled the demodulator
model's bit for bit, and the model found no SFD for either frame. In both, a noise hit before the
preamble started the acquisition loop, and the coherence test then refused the estimates close to
the carrier (+62.9 kHz and -90.7 kHz) until too late. With 0 to 479 zero samples ahead of the case
the models miss 27 of 7,680 frames (0.35%), every one a missed SFD and none with a symbol error.
This case loses more than the 0.1% above because of its 15 dB, its offsets of up to 96 kHz and the
30 us of noise ahead of each preamble. To see the spread on a larger scale, we fed the first 16 frames of the ``ring``
case (its first 32,233 ADC samples) to the channelizer model after 0 to 79 zero samples and each
channel's output to the demodulator model.

.. list-table::
   :header-rows: 1

   * - Demodulator model
     - Frames missed of 1,280
     - Starts with a miss, of 80
   * - Neither
     - 34
     - 30
   * - One-window estimate alone
     - 18
     - 17
   * - Rule alone
     - 30
     - 25
   * - Both, one window
     - 7
     - 7
   * - Both, two windows
     - 3
     - 3

The three frames still missed are channel 15 of record 6 (delays 7 and 56) and channel 8 of
record 4 (delay 58). At delay 56 the one-window model found its first hit of channel 15 only in
the last preamble symbol, so the estimate came too late. We did not trace the other two.

We tried other changes on the same sweep before the second window, and none helped. Counting
a boundary hit with the other sign as part of the run, with the recorded sign flipped, missed
11 frames. It saves the ``bist`` frame only for two more symbols, because the loop is still
10 kHz off and slips again. A proportional shift larger by one or two after the first hit
missed 56 and 126 frames, since the loop then cannot follow the carrier before the estimate is
loaded. Tracking shifts changed by one in either direction while the channel searches missed 6
to 19 frames, the best being a proportional shift larger by one.

Before the second window the top-level testbench passed nine of its ten runs. ``bist`` missed the
frame of channel 6 after BIST (record 3 of the ``ring`` case, 5 bytes, carrier offset -59.9 kHz).
After BIST the channelizer restarts from reset and takes 47 zero samples before the case begins,
against 42 after the power-on reset of ``ring_full``, so partition 1 sees the same frames at another
sampling phase. Up to the end of the pass, the samples that reach partition 1 in that run are
exactly the channelizer model's output for this start. The demodulator model, started from reset on
them, gives every despread result of the channel exactly as the RTL does, so nothing left over from
BIST plays a part. At this start all four one-window models of the table above lose the frame. The
run reaches two hits and loads an estimate of -49.7 kHz, but before the third boundary the carrier
slips by half a turn (see Frequency estimate). The hit there comes with the other sign and restarts
the run, and the run breaks a symbol later. The RTL without the estimate and the rule misses the
same frame in the same run. With the second window all ten runs pass, ``bist`` included.
``reset_adc`` passes. Without the estimate it lost the first frames of channels 8 and 12 after the
ADC reset, whose first hits came with the frequency word still 45 to 85 kHz from the carrier.

With noise alone at three levels (60, 300 and 1000 rms per rail), 50 ms each, the model reported
no SFD, so false frames from noise should be rare.

Size and timing
---------------

Yosys with the typical-corner IHP library gives these rough counts, without scan and before any
buffering. The carrier loop assertion, if it is not stripped before synthesis, adds about 210 cells
and 108 flops to ``rxb_carrier``. With 8 correlators the datapath comes to about 18,700 cells, more
than the 16,000 planned for the whole partition. The two leaks account for about 320 of them and the
halved gain after the first hit for about 30. The frequency estimate with one window added about
3,040 cells and 517 flops to ``rxb_carrier``, and ``rxb_sync`` only passes on its chip counts and
masks. We have not repeated this count for the second window. The peak magnitudes of the preamble
search (36 flops and a 9-bit comparison) add about 230 cells to ``rxb_sync``, which the table below
does not include.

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
     - 7,861
     - 931
     - 1.07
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
or clock uncertainty. These are estimates only. In ``rxb_carrier`` the worst path is still one
of the carrier loop, the sum in the loop filter. The estimate's worst stage, the block sum with
the magnitudes, has 1.39 ns, because every product there is 4 x 4 or 6 x 6 bits.

The ORFS synthesis of the whole partition (``make synth-demod``, 4 correlators) gives 31,724 cells
(31,723 without the SRAM, as the size check counts them) and 539,647 um², against 27,524 cells and
477,127 um² with neither the estimate nor the magnitude rule, and the limit of 32,000 cells. The
one-window estimate gave 31,800 cells and 538,380 um². The count moves by about 100 cells between
runs even in units that did not change (``rxb_timing`` went from 7,497 to 7,409 cells with this
change), so the margin of 276 cells is smaller than it looks, and further demodulator logic needs
room made elsewhere first. The floorplan sizes
the partition from this area at 56% starting utilization, so its side grows by about 6%.
