Busiaro-RXB specification
=========================

Busiaro-RXB receives all sixteen IEEE 802.15.4 channels of the 2.4 GHz band at once. The RF front
end, outside the block, delivers the band as 10-bit complex samples at 80 MS/s with its LO at
2442.5 MHz. The top level (``rxb_top``) splits the band into sixteen channels with a polyphase
filter bank, four identical demodulator partitions (``rxb_demod``, instances ``u_demod0`` to
``u_demod3``) recover the frames, and the top stores the good frames and sends them out on a
32-bit AXI4-Stream. Control and status use AXI4-Lite. The block is built for IHP SG13G2 at 117.5
MHz.

Ports, registers, the stream and upload formats and the outcome of each collision are defined in
*Busiaro-RXB interface*, which the testbench is built from. The channelizer's algorithm and
fixed-point formats are in *Channelizer*, and the demodulator's in *Busiaro-RXB demodulator*,
whose section "Carrier loop" gives the loop's cycle schedule. This document covers how the parts
fit together, the clocks, resets and test.

Signal path
-----------

.. list-table::
   :header-rows: 1

   * - Point
     - Clock
     - Rate
   * - ADC pins and capture registers
     - ``adc_clk``
     - 80 MS/s complex, 10-bit I and Q
   * - Crossing FIFO read side, channelizer input
     - ``clk``
     - 80 MS/s, a sample in about 68% of ``clk`` cycles
   * - Channelizer output
     - ``clk``
     - 16 channels of 5 MS/s, 12-bit I and Q
   * - Link to one partition
     - ``clk``
     - 4 channels, 20 MS/s, at most one sample in four cycles
   * - One channel inside a partition
     - ``clk``
     - 5 MS/s, a sample every 23.5 cycles on average
   * - Soft chips after the timing loop
     - ``clk``
     - 2 Mchip/s per channel
   * - Symbols after despreading
     - ``clk``
     - 62.5 ksymbol/s (250 kb/s) per channel
   * - Frame stream
     - ``clk``
     - one 32-bit beat a cycle within a frame while ``m_axis_tready`` is high, and 9 idle
       cycles between two stored frames

The ADC side has no valid and no back-pressure. Captured samples are written into an 8-entry
asynchronous FIFO with Gray pointers, and the ``clk`` side pops one whenever the FIFO is not
empty. Because ``clk`` is faster than ``adc_clk``, the FIFO only fills when ``clk`` is stopped or
slow. A sample that finds it full is lost and counted in ``ADC_OVERFLOW``.

The channelizer (``rxb_pfb``, ``rxb_fft16``, ``rxb_chan_dist``) is a critically sampled 16-branch
polyphase FIR followed by a radix-2² delay-feedback FFT that takes one sample per cycle. The front
end's LO puts channel k at (k - 18.5) x 5 MHz in the sampled band. The channels therefore sit on
an odd-stacked grid, and the channelizer first removes the half-bin offset. ``rxb_chan_dist``
sends each partition its four channels. The FFT's bit-reversed output order visits the partitions
in turn, so a partition gets at most one sample in four cycles and a single output register per
partition is enough. Samples of one channel reach a partition at least 16 cycles apart, which the
partition's shared datapath relies on.

The adjacent channel is only about 28 dB down (see *Channelizer*, section "Results"). A frame
whose leak still stands above an idle neighbour's sensitivity is therefore also received on that
neighbour, and the stream carries it again as a frame with the neighbour's channel index. For
example, a frame at ADC amplitude 400 with noise of 3 rms per rail is also received with a good
FCS on an idle adjacent channel. This meets the 0 dB adjacent channel rejection of 802.15.4.

Channel numbering
-----------------

The channels are numbered by the index g = k - 11 (0 to 15) everywhere in the design. Channel
index g is demodulated by partition g / 4 as its local channel g % 4. For example channel 11 (g =
0, at -37.5 MHz) goes to ``u_demod0`` as local channel 0, and channel 18 (g = 7, at -2.5 MHz) to
``u_demod1`` as local channel 3. The partitions only know local channels. The arbiter turns a
partition number p and local channel c into g = 4p + c for the descriptor and the counters.

Demodulator partition
---------------------

One datapath in each partition serves its four channels in turn. Each channel has its own context
(carrier loop NCO and integrator, timing loop interpolator state and integrator, despreader window
of the last 32 soft chips, sync and frame state), and the channel number that travels with each
sample selects it. At 23.5 cycles per channel sample the datapath has spare cycles but can't stall
for long.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``rxb_demod_in``
     - Input registers and context select
   * - ``rxb_carrier``
     - NCO, sine and cosine table, derotator, PI loop filter, frequency estimate over the
       two preamble symbols after a hit
   * - ``rxb_timing``
     - Farrow interpolator, Gardner detector on the offset I and Q rails, PI loop filter,
       soft chips at 2 Mchip/s
   * - ``rxb_corr_bank``
     - ``CORRELATORS`` sequence correlators (4 in this design, 4 to 16 accepted), a symbol
       in 16 / ``CORRELATORS`` cycles
   * - ``rxb_sync``
     - Preamble and SFD search per channel, then symbol-aligned despreading
   * - ``rxb_frame_asm``
     - Slot allocation at SFD, PHR check, PSDU assembly into words, CRC-16, LQI
   * - ``rxb_psdu_store``
     - 256x32 SRAM with two 32-word slots per channel, slot headers in flops
   * - ``rxb_frame_up``
     - Upload of every completed frame to the top
   * - ``rxb_demod_regs``
     - Partition registers on the register bus
   * - ``rxb_demod_mbist``
     - March C- on the partition's SRAM

The carrier loop must close in at most 5 cycles, from a phase error of a channel to the next
derotated sample of the same channel (see *Busiaro-RXB demodulator*, section "Carrier loop"). An
assertion inside ``rxb_carrier`` checks this bound for each channel in all simulations. The
frequency word is written one cycle after the phase correction, which is still before the
channel's next sample reads it.

The PI loop alone pulls in a large carrier offset too slowly at low SNR, so ``rxb_carrier`` also
measures the carrier frequency over the preamble symbol that follows the first hit, and again
over the next symbol when the run goes on. When a measurement is coherent, it replaces the
frequency word two strobes after its symbol, and the loop keeps its tracking gains from then on (see *Busiaro-RXB demodulator*, section "Frequency
estimate"). Each channel has its own estimate state, and one block multiplier and one vectoring
unit serve all four channels.

The preamble search keeps the magnitude of the hit that started a run. While the run is one
symbol long, a weaker hit between boundaries does not restart it, so the windows beside the
preamble's peak cannot move the symbol boundary off it (see *Busiaro-RXB demodulator*, section
"Preamble and SFD search").

During the preamble search the correlators despread on every chip. With four channels at 2 Mchip/s
and 4 correlators, a despread takes 4 cycles and the search takes 32 M of the 117.5 M cycles a
second. Even the smallest bank leaves most cycles free. The smallest bank also keeps the partition
nearest its planned size (see *Busiaro-RXB demodulator*, section "Size and timing").

Frame assembly
--------------

When ``rxb_sync`` reports an SFD, ``rxb_frame_asm`` takes a free slot of that channel and stamps
it with the partition's timestamp counter. Each channel has two slots of 32 words, enough for the
longest PSDU of 127 bytes. If both slots of the channel are still full, the frame is dropped at
once and counted in ``FRAMES_DROPPED``, and the channel returns to the preamble search.

The PHR's bits 6:0 give the PSDU length, and bit 7, reserved in 802.15.4, is ignored. A length
below 5 is shorter than the smallest 802.15.4 frame (an acknowledgment), so the frame is
discarded, counted in ``FRAMES_SHORT`` and its slot freed.
Otherwise the PSDU bytes are packed into whole words (first byte in bits 7:0) and written to the
slot while the CRC-16 of 802.15.4 runs over them. The LQI is the smallest symbol quality
(correlation magnitude halved) over the PSDU symbols, without the PHR, so it is at most 240.
After the last symbol the slot header (length, LQI, FCS status, timestamp) is
complete, the frame is counted in ``FRAMES_OK`` or ``FRAMES_BAD_FCS``, and the slot is queued for
upload.

The four channels' frames interleave symbol by symbol, which is why the byte buffer, the word
buffer and the CRC are kept per channel.

Frame upload
------------

``rxb_frame_up`` uploads each completed frame, good or not, in the order of completion. A frame
goes up as two header words and then its PSDU words, with ``frm_last`` on the last word (see
*Busiaro-RXB interface*, section "Frame upload"). The slot is freed when its last word has been
sent.

``frm_ready`` is a credit, not a handshake. Because the partition's inputs and outputs are
registered and the SRAM read data is registered in the wrapper, the partition has up to 3 more
words on the way by the time it sees ``frm_ready`` low. It sends at most those 3 and then waits.
The arbiter keeps a 4-word skid buffer for each partition and lowers ``frm_ready`` early enough
that these words always fit.

Frame arbiter and ring
----------------------

``rxb_arbiter`` takes whole frames from the four partitions in round-robin order. A frame with a
bad FCS is read out of the skid buffer, discarded and counted in ``FCS_ERRORS``, unless
``CONTROL.KEEP_BAD_FCS`` is set (below). A good frame is written into the next slot of a ring of
64 slots of 32 words, which lives in four 512x32 banks (``rxb_frame_buf``). Slot s is in bank
s / 16 at word address (s % 16) x 32 + w. When the frame's last word is written, its 64-bit
descriptor goes into entry s of the descriptor queue (``rxb_desc_queue``, a 64x64 SRAM), and
``FRAMES_STORED`` counts it.

``CONTROL.KEEP_BAD_FCS`` keeps the frames that fail their FCS, for a receiver that captures
traffic for diagnostics. The arbiter reads the bit once a frame, in the cycle in which it takes
the frame's first upload header word, and applies that value to the whole frame, so a change of
the bit takes effect at the next frame that the arbiter starts and never within a frame. A frame
with a bad FCS that the arbiter takes with the bit set is stored and delivered like a good one,
with its PSDU, both FCS bytes included, and its timestamp, and with the descriptor's FCS-good bit
0. It is counted in ``FRAMES_STORED`` and in ``FCS_ERRORS`` in the cycle in which its descriptor
is written, and in ``FRAMES_DELIVERED`` when its last beat transfers. With the bit clear the
block behaves exactly as without it: bad frames are discarded, counted in ``FCS_ERRORS`` when
their last word is read out, and never reach the ring or the stream. In both settings
``FCS_ERRORS`` counts every frame with a bad FCS that the arbiter takes, ``FRAMES_STORED`` every
frame that it writes into the ring, and a bad frame takes a ring slot only when it is kept.

.. list-table:: Descriptor queue entry
   :header-rows: 1

   * - Field
     - Bits
   * - Channel index g
     - 4
   * - PSDU length L
     - 7
   * - LQI
     - 8
   * - FCS good
     - 1
   * - Timestamp from the upload header
     - 32

The ring has a 7-bit write pointer and a 7-bit release pointer. The write pointer names the next
slot to fill. The release pointer advances only when a slot's last beat has transferred on the
stream, so a slot is never refilled while the reader still needs it. The ring is empty when the
pointers are equal and full when the write pointer is 64 ahead. ``RING_LEVEL`` is their
difference.

When the ring is full the arbiter takes no new frame. The partitions keep theirs in their slots,
and once a channel's two slots are both full, further frames on that channel are dropped at SFD.
With the stream stalled the block can hold 64 frames in the ring, two per channel in the
partitions, and one short frame (up to four words) per partition in the arbiter's skid buffers.

Frame stream
------------

``rxb_axis_out`` pops descriptors in ring order and sends each frame as two descriptor beats
followed by the PSDU words, as defined in *Busiaro-RXB interface*, section "Frame stream". The
SRAM read data arrives two edges after the request. The reader therefore runs ahead into a small
output FIFO and can send a beat every cycle of a frame while ``m_axis_tready`` is high. The next
descriptor is fetched only after the last beat has transferred, so 9 idle cycles separate the
last beat of one stored frame from the first beat of the next, even with ``m_axis_tready`` held
high. ``FRAMES_DELIVERED`` counts a frame when its last beat transfers.

The banks and the descriptor queue are single-port SRAMs. When the reader and the arbiter meet on
one, the reader is served and the arbiter's write waits, which is what the skid buffers are for.
This and the other collisions are listed in *Busiaro-RXB interface*, section "Collisions and
ordering".

Registers and counters
----------------------

The register map is in *Busiaro-RXB interface*, section "Register map". The AXI4-Lite slave
(``rxb_axil_slave`` inside ``rxb_axil_regs``) runs on ``axil_clk`` and serves one transaction at a
time. ``ID``, ``STATUS`` and ``ADC_OVERFLOW`` are answered in ``axil_clk``. An access to any other
register is passed to ``clk`` as a request that stays high until ``clk`` acknowledges it, and the
``clk`` side acts on it exactly once, because an ``axil_clk`` cycle spans two ``clk`` cycles. The
partition registers are reached over each partition's register bus.

Each counter counts in the clock domain of its event and is read across. This way no event is
missed.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts in
     - Event
   * - ``ADC_OVERFLOW``
     - ``adc_clk``
     - Sample lost at a full FIFO. The count crosses into ``axil_clk`` Gray-coded, bit by bit
       through two flops, which is safe because it changes by one step at most per ``adc_clk``
       edge.
   * - ``FRAMES_STORED``, ``FCS_ERRORS``
     - ``clk``, arbiter
     - Frame written into the ring (a good one, or a bad one kept by ``KEEP_BAD_FCS``); frame
       with a bad FCS taken by the arbiter, discarded or kept
   * - ``FRAMES_DELIVERED``
     - ``clk``, stream
     - Last beat transferred
   * - ``TIMESTAMP``
     - ``clk``
     - Every cycle since the core reset ended
   * - ``FRAMES_OK``, ``FRAMES_BAD_FCS``, ``FRAMES_SHORT``, ``FRAMES_DROPPED``
     - ``clk``, each partition
     - Per local channel, 16 bits

Timestamps
----------

A timestamp is the number of ``clk`` cycles since the core reset ended. Each partition and the top
run their own 32-bit counter (``rxb_timestamp``), and all five are cleared by the same
synchronized core reset, so they hold the same value in every cycle without a timestamp bus. A
frame's timestamp is taken by its partition when the SFD is detected. It therefore lags the last
SFD chip at the ADC pins by the latency of the FIFO, the channelizer and the demodulator.

The lockstep holds only if the partitions and the top leave reset in the same ``clk`` cycle. The
partitions' ``rst_n`` is the top's synchronized core reset, and it must never be registered again
on its way to the counter. For the same reason the counters do not use the functional reset that
BIST asserts, and BIST does not clear them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Used by
   * - ``clk``
     - 8.5106 ns (117.5 MHz)
     - 
     - Channelizer, partitions, arbiter, buffer, stream, ``clk``-side registers, BIST
   * - ``adc_clk``
     - 12.5 ns (80 MHz)
     - Asynchronous to ``clk``
     - ADC capture, FIFO write side, ``ADC_OVERFLOW``
   * - ``axil_clk``
     - 17.0212 ns
     - ``clk`` divided by two, rising edges aligned with every other ``clk`` rising edge
     - AXI4-Lite slave, ``ID``, ``STATUS``, ``ADC_OVERFLOW`` read side
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - 40 ns (25 MHz)
     - Rising at 0, 8, 16, 24 and 32 ns, high for 20 ns
     - Shift of the groups top and ``u_demod0`` to ``u_demod3``

The ``adc_clk`` to ``clk`` crossing is the Gray FIFO. The ``axil_clk`` to ``clk`` crossing is
synchronous and timed like any other path, without synchronizers. To keep its hold padding small,
``axil_clk``'s tree is built to ``clk``'s insertion delay at the crossing registers.

A clock hub (``rxb_clock_hub``) at the crossing of the central channels holds seven clock muxes
(``rxb_clock_mux``), one for each partition's ``clk`` and three for the top's ``clk``, ``adc_clk``
and ``axil_clk``. While ``scan_en`` is high each mux passes its group's scan clock, otherwise the
functional clock. In shift the top's three functional clocks all become ``scan_clk_top``. Clock
gates are ``rxb_clock_gate`` (``sg13g2_slgcp_1``) with their test enable on ``scan_en``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``, ``adc_clk``, ``axil_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - The five scan clocks, functional clocks held low
   * - ``capture``
     - 1
     - 0
     - 0
     - Functional clocks at speed
   * - ``bist``
     - 0
     - 0
     - 1
     - Functional clocks

The tester holds all clocks low while ``scan_en`` changes. In ``test_mode`` the reset
synchronizers are bypassed and the tester drives the resets directly.

Resets
------

There is one reset per clock domain, ``rst_n`` for the core, ``axil_rst_n`` for the register
interface and ``adc_rst_n`` for the ADC side. Each is active low, asserted asynchronously, and
released through a two-flop synchronizer (``rxb_reset_sync``) in its own domain. After power-up
all three are asserted together, and they can be released in any order.

A reset of one domain alone is seen by the others through the crossings. No port accepts a
transfer while the logic behind it is in reset, and an access presented in the first cycle after a
reset ends completes normally as soon as the port takes it. The port-level outcome of each reset
is listed in *Busiaro-RXB interface*, section "Reset behaviour". The mechanisms are described
here.

Core reset alone
^^^^^^^^^^^^^^^^

``rst_n`` resets the channelizer, the partitions, the arbiter, the frame buffer's pointers, the
stream and the ``clk``-side registers. The configuration returns to its reset values and the
stored frames are lost.

The core's reset state, which is the synchronized core reset or a running BIST, is brought into
``axil_clk`` through a two-flop synchronizer. A single flop would not do, because ``rst_n``
asserts asynchronously and would be sampled on an arbitrary edge. While the synchronized state
reads "in reset", the AXI4-Lite slave holds ``AWREADY`` and ``ARREADY`` low for all addresses
behind the core, that is all but ``ID`` and ``STATUS``.

The synchronizer leaves a window. An access accepted just before ``rst_n`` fell, or up to two
``axil_clk`` cycles after, may already be waiting for an answer from ``clk`` that will never come,
since its request was cleared with the core. The slave answers such an access with ``SLVERR``
(read data 0) as soon as it sees the core in reset, so the bus never hangs. The access has no
effect, because whatever it wrote has just been reset. A BIST start takes exactly the same path.

The opposite hazard comes with a short reset. If the core's reset is over before the slave has
seen it, a request that the slave has already answered with ``SLVERR`` could still be carried out
in ``clk``. The ``clk`` side therefore takes no request until the core has been out of reset for
seven cycles, longer than the slave's synchronizer takes to see the reset.

On the ADC side the capture logic stops writing and counting overflows two ``adc_clk`` edges after
the core enters reset, and ``ADC_OVERFLOW`` keeps its value. The FIFO's read side is cleared with
the core, and from then until it has seen the write side clear it reports that it is not cleared.
The write side sees that state through two ``adc_clk`` flops, writes nothing while it does, and
clears: it raises its clear state and, one edge later, sets its pointer to zero. Because the read
side's state is a level that stays until it has seen the clear, a core reset of any length ends in
a clear, even one shorter than an ``adc_clk`` period with ``clk`` stopped in ``test_mode``. The read
side holds its pointer at zero and pops nothing until it has seen, through three ``clk`` flops, the
write side's clear rise and fall, and for two more ``clk`` edges. The cleared write pointer leaves
an ``adc_clk`` period after the clear state and also crosses through three flops, so by then it
has reached the read side. The read side therefore never takes the write side's old pointer, or
its jump to zero, for new entries. Without the hold it would pop up to a lap of stale samples and
run ahead of the write side, which would then find the FIFO full and count an overflow.

Register interface reset alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

While ``axil_rst_n`` is low the slave accepts nothing. The core keeps its configuration and goes
on receiving and delivering frames, and ``irq`` keeps following the ring.

The hazard is the request that crosses into ``clk``. The ``axil_clk`` flops that drive the
crossing (request, address, write data) and the slave's state that decides what they load have
no asynchronous reset. They are cleared on an ``axil_clk`` edge from ``axil_rst_n`` seen through
two flops, so they only ever change on an edge. An asynchronous clear of the state could reach the
request bit and the address and data bits at different times, and the ``clk`` side would write a
wrong register or a wrong value. Only the bus outputs (the ready, valid, response and read data
signals) are cleared at once, and they hold their reset values until the state is cleared.

The state therefore runs on for up to two edges into the reset, while the master may drive any
address and data. The slave takes the access's address and write data on the edge that leaves
``IDLE``, where the valid signals hold them, and nothing after ``IDLE`` reads the bus. An access
whose ready was raised before ``axil_rst_n`` fell can still be carried out in ``clk`` with the
address and data that the master presented, and a write then leaves its register at either the
old or the new value. Nothing that the master drives during the reset is ever carried out.

ADC reset alone
^^^^^^^^^^^^^^^

``adc_rst_n`` clears ``ADC_OVERFLOW`` at once and stops the FIFO's write side on an ``adc_clk``
edge. The capture registers and the write side have no asynchronous reset, because the FIFO's
words and their clock gates run on through the reset: the write request comes from ``adc_rst_n``
seen through two flops, and two capture stages match them. The write side therefore writes the
samples on the pins up to the last rising ``adc_clk`` edge before ``adc_rst_n`` falls, and no later
one. It then raises its clear state and, one edge later, sets its pointer to zero.

The ``clk`` side never uses ``adc_rst_n`` directly. Each write's pointer, the clear state and the
pointer's jump to zero cross through three flops, and they leave the write side in that order, at
least an ``adc_clk`` period apart, so the read side sees every write before the clear and the
clear before the jump. It pops the writes that it sees, one per ``clk`` cycle. Once it sees the
clear it holds its pointer at zero and pops nothing until it has seen the clear fall and for two
more edges, as after a core reset, and words still unread are lost. The FIFO is normally empty a
``clk`` cycle after each write crosses, so every sample on the pins up to the last rising edge
before the fall reaches the channelizer. Words are left unread only while the FIFO drains the
samples written during a hold (about four, drained at one every two ``adc_clk`` periods or so,
since ``clk`` pops one a cycle at 117.5 MHz against 80 MHz writes), or with ``clk`` stopped or
slow. After the release the first sample written is the one on the pins at the third rising
``adc_clk`` edge. While the ADC side is in reset the channelizer gets no samples.

While the read side holds, the top drives ``smp_restart`` high to every partition. Each partition
then returns all its channels to the preamble search and gives up every frame that it is
assembling. A frame cut after its SFD frees its slot and is counted once in ``FRAMES_DROPPED`` of
its channel. A frame cut in its preamble is counted nowhere. Frames that start after the release
are received normally. Without the restart a channel that was inside a PSDU would count the
symbols after the release toward the cut frame's length and take the next frame for the rest of
it.

Asynchronous clears
^^^^^^^^^^^^^^^^^^^

Each reset clears these flops asynchronously:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Flops cleared asynchronously
   * - ``rst_n``
     - Every ``clk`` flop of the top and of the partitions except the clearing stages that carry
       values to ``axil_clk`` (below), the two synchronizers that see the core reset in ``clk``
       and the words of the stream FIFO and the skid buffers. The ``axil_clk`` crossing flops
       (request, write, address, write data) also take it.
   * - ``adc_rst_n``
     - The ``ADC_OVERFLOW`` count and its Gray code. The other ``adc_clk`` flops (capture
       registers, FIFO write side, synchronizers) have no reset and stop on an edge.
   * - ``axil_rst_n``
     - The slave's bus outputs (ready, valid, response, read data) and its ``ADC_OVERFLOW``
       register.

No flop that a reset clears asynchronously feeds, through logic, a flop that keeps running
through that reset, whether that flop is in another clock domain, has another reset or has none.
A flop may feed the first stage of a synchronizer directly, and the exceptions for storage are
listed below. A reset that asserts close to an edge would otherwise let such a flop take a value
that is partly cleared, or go metastable.

Values that leave a reset's flops for flops that run through it therefore pass a clearing
crossing. It has three stages without a reset and a fourth that is forced to zero from the edge
after the reset reads low through a two-flop synchronizer. The reset is seen there by the third
edge after it asserts, one edge before a stage that it tore could reach the output, so the
output only ever shows the last value before the reset or zero. Four values use it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Value
     - From
     - Forced to zero by
   * - Acknowledge and read data of a register access
     - ``clk``, held until the request drops
     - Core reset or BIST
   * - Ring level (``STATUS``)
     - ``clk``
     - Core reset or BIST
   * - BIST state (``STATUS``)
     - ``clk``, registered on the BIST sequencer's reset
     - Core reset only, so that it shows during BIST
   * - ``ADC_OVERFLOW`` Gray count
     - ``adc_clk``
     - ADC reset

The crossing adds four ``clk`` edges to each rise and fall of the acknowledge, and two
``axil_clk`` edges to the overflow count. On the ``axil_clk`` side the slave's state is cleared on
an edge from ``axil_rst_n`` seen through two flops, and the address and data of an access are
copies taken on the edge that leaves ``IDLE``.

Storage may take a torn write when a reset asserts, because nothing reads it after that reset
before writing it again. This holds for the SRAMs (a PSDU word, a frame bank word or a descriptor
is read only after it has been written since the core reset) and for the words of the stream
FIFO and the skid buffers, whose pointers and counts take the same core reset. An asynchronous
``rst_n`` during BIST drops an SRAM's BIST enables together, and the word that this may corrupt is
covered by the same argument.

``make check-reset-crossings`` checks this rule on the RTL of both levels under the case analysis
of each mode. It lists every crossing, and the storage exceptions, each with its reason, are
given to it by name. None is waived.

Memory BIST
-----------

``mbist_en`` is a level. It is synchronized to ``clk`` at the top and passed, registered, to each
partition. While it is high, March C- runs at speed on all nine SRAMs through their BIST ports
(``rxb_march``, one engine per SRAM, all at once), and the rest of the core is held in reset. The
top (``rxb_top_mbist``) and each partition (``rxb_demod_mbist``) make their own functional reset
for this. It is released from a flop to avoid glitches, and in ``test_mode`` it is simply
``rst_n``. Each engine makes ten accesses per word (w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down,
r0 up) with all-zero and all-one words. ``mbist_done`` rises when all engines have finished, and
``mbist_fail`` is high if any read miscompared. The result holds until the next BIST starts or the
core is reset. ``STATUS`` shows ``MBIST_RUNNING``, ``MBIST_DONE`` and ``MBIST_FAIL``, and each
partition's ``MBIST_STATUS`` its own result. The timing is given in *Busiaro-RXB interface*,
section "BIST timing and result".

The SRAM datasheet allows no access in the cycle before or after a change of ``A_BIST_EN``, and
the Liberty has no arc that would catch it. Each SRAM's ``A_MEN`` and ``A_BIST_MEN`` are therefore
held low for a cycle on each side of a change of ``A_BIST_EN``.

BIST overwrites the memories, and the stored frames are discarded. After ``mbist_en`` falls the
core leaves reset as after ``rst_n``. The ring pointers restart at slot 0, the partitions' slots
are free, and all ``clk``-side and partition registers are back at their reset values. A frame
that was partly sent on the stream at BIST entry is cut, because ``m_axis_tvalid`` falls with the
core's reset.

Scan
----

All flops are muxed scan flops, and the clock gates are transparent while ``scan_en`` is high.
Shift runs in five groups, the top and each partition, each on its own scan clock. The groups'
shift edges are 8 ns apart, in the order top, ``u_demod0``, ``u_demod1``, ``u_demod2``,
``u_demod3``.

There are eight scan channels. Channel k runs from ``scan_in[k]`` through the top's chain k, then
chain k of ``u_demod0``, ``u_demod1``, ``u_demod2`` and ``u_demod3``, to ``scan_out[k]``. Each hop
therefore goes to a group that shifts 8 ns later. A lockup latch (``sg13g2_dllrq_1``, transparent
while its group's clock is low) ends each group's chain. It closes on its own group's edge and
holds the old bit until the later group has shifted, which makes the later group capture the
previous value. That makes 40 chains of at most 700 flops, and a group can hold up to 5,600 scan
flops.

The chains are stitched by location after placement. A chain never ends on the first stage of a
synchronizer. In the RTL ``scan_out`` is tied low and ``scan_in`` is unused until the flow
stitches the chains.

Verification
------------

The top-level testbench is self-checking and drives only the top's ports. Its runs and the rules
that each one checks are listed below. The carrier loop assertion is active in all of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules checked
   * - ``workload``
     - Frames on all sixteen channels at once while the stream drains. Each frame's descriptor,
       PSDU, ``tkeep``, ``tlast`` and timestamp, the counters against the frames sent, ``irq``.
       Gives the throughput figures and the activity for power.
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic. ``AWREADY`` and ``ARREADY`` low for core addresses,
       ``ID`` and ``STATUS`` reachable, an accepted access answered with ``SLVERR`` and never
       hung, first access after the reset. Then 60 short pulses of ``rst_n`` (a tenth of a
       cycle to 40 cycles, at random phases) while the ADC pins change, with ``ADC_OVERFLOW``
       read as 0 after each. Frames after the resets delivered.
   * - ``reset_axil``
     - ``axil_rst_n`` alone, also in the middle of a broadcast write. Slave accepts nothing,
       configuration kept, the cut write leaves the old or the new value, frames still
       delivered, first access after the reset. Then 16 accesses whose ready has been raised
       are cut by ``axil_rst_n`` before the handshake, at phases across the ``axil_clk``
       cycle, while the master drives the address of ``CONTROL``, ``IRQ_ENABLE`` or a
       partition register (directly or by broadcast) and random data. Only the access that
       was presented may land, and every access after the reset is answered.
   * - ``reset_adc``
     - ``adc_rst_n`` alone, first among zeros, then in mid-traffic where it cuts frames in
       their preamble, their PHR and their PSDU and their transmitters stop. No overflow
       counted, no stale samples, core and registers unaffected. The next frame of every cut
       channel delivered with a good FCS unless the model misses it too, a frame cut after its
       SFD counted once in ``FRAMES_DROPPED``, and no other partition counter moved by a cut
       frame.
   * - ``ring_full``
     - ``KEEP_BAD_FCS`` set and the stream held off until the ring holds 64 frames, bad frames
       among them delivered later with FCS-good 0, their PSDU and timestamp. ``FRAMES_STORED``
       and ``FCS_ERRORS`` after the fill, short frames still dropped. With bad frames waiting
       behind the full ring, one slot is released against a write of the bit, which is set while
       one frame is read out and cleared while another is. Each frame finishes as it began and
       the next one takes the new value. With the bit clear the rest of the waiting bad frames
       are discarded, the good frames behind them take the released slots, and the last wave is
       dropped at its SFDs. The drain has back-pressure in mid-frame. No slot reused early,
       every timestamp from its own SFD, drops counted exactly in ``FRAMES_DROPPED``.
   * - ``collisions``
     - Stream ready patterns that make reader and arbiter meet on one bank while uploads
       arrive. All frames complete and correct.
   * - ``errors``
     - With ``KEEP_BAD_FCS`` clear, bad FCS and short PHR frames never delivered and counted,
       good frames between them delivered.
   * - ``bist``
     - BIST started during readout. ``mbist_done`` within its bound, ``mbist_fail`` low,
       ``STATUS`` bits, the stream cut at BIST entry, no old frame after BIST, configuration at
       reset values, new frames delivered. Then BIST cut short by ``mbist_en`` at cycle counts
       searched around the partitions' end of test: ``mbist_done`` and ``mbist_fail`` low,
       ``STATUS`` clear, and the four partitions' ``MBIST_STATUS`` equal at every cut.
   * - ``registers``
     - Reset values, read-back, read-only and unmapped addresses, broadcast writes,
       ``DEMOD_ID``, ``TIMESTAMP`` against the partitions' ``TIMESTAMP_LO`` and
       ``TIMESTAMP_HI``, a disabled channel.
   * - ``scan_shift``
     - All chains shifting random data with the clock gates open. Gives the activity for the
       shift-mode power and IR drop.

``low_threshold`` repeats the workload with partition 1's ``SYNC_THRESHOLD`` at 0x850, low
enough that the correlation sidelobes beside a preamble peak are hits, so the rule that only a
stronger hit moves a one-symbol run decides where its symbols start. The expected qualities come
from the model at that threshold. ``reset_adc`` also counts the samples lost across the ADC reset
and holds the frame in flight to one capture delay of the quality table, so one sample more or
less fails it. The frames after its second reset depend on how many samples that reset drops,
which the release's phase against the clocks decides, and the demodulator misses some frame
starts (*Busiaro-RXB demodulator*, section "Performance"). The model therefore gives, for each gap
of 632 to 655 samples, the frames after the reset that it receives from the samples that the run
feeds (``model/gen_cases.py``, the case's restart table), and the run must deliver exactly those
frames at its own gap. ``reset_core`` checks ``m_axis_tvalid``, ``irq``, ``mbist_done`` and
``mbist_fail`` in the first cycle after each reset ends, then gives six ``rst_n`` pulses in
``test_mode`` with ``clk`` stopped, shorter than an ``adc_clk`` period, and requires the frames
of a pass after them.

One more bench, ``rxb_top_march_tb``, runs the memory BIST with a coupling fault in one SRAM model
at a time (a 0 written to one bit of the lowest word sets that bit of the highest word), which
March C- finds only with its last read, and checks ``mbist_fail``, ``STATUS`` and each
partition's ``MBIST_STATUS``. It binds into the SRAM model, which the design's own testbench must
not do, so it counts for coverage and mutants only, since a release counts the design's own
testbench alone.

Five of ``signoff``'s drawn mutants of the top survive the design's own testbench (the mutants
run of ``signoff run --only lock,design,bench,coverage,mutants`` on release 1.3's RTL with the ADC
FIFO's write side of commit f3e6cf1: 26 of 30 caught, 19 of 20 in control logic). No run
was dropped or weakened because of them, and the design is not changed to remove them:

- 6, bit 10 of partition 0's ``FRAMES_OK`` counter stuck at 0. The bit first sets at the
  1,024th good frame, about 42 million cycles of traffic, and no run of the bench is that long.
- 17, the ``FETCH`` state's decode inverted in the logic of ``u_axis_out.release_pointer``. It
  changes the release only when the last beat of a frame leaves in ``FETCH``, and the last beat
  leaves only in ``FINISH``. A property check of ``rxb_axis_out`` alone (SymbiYosys, PDR, every
  input free) passed once in the functional modes. It is not part of the build. With
  ``scan_en`` high the clock gates reload the stream's entries and the property fails, but no
  stream outcome is specified in shift.
- 2, 12 and 100 (control), registers whose reset is removed (``total_valid`` of partition 3's
  correlator bank, ``fcs_good`` of a header in the PSDU store, ``sym_valid`` in the SFD search). The functional reset is released from a flop, so
  every reset spans a ``clk`` edge, and on that edge each of them loads its idle value anyway. A
  stale value can only survive a ``test_mode`` reset with ``clk`` stopped. Even then it is never
  used: a stale ``total_valid`` carries totals that the reset has cleared, a slot's
  ``fcs_good`` is read only for an upload from the completion queue, which is empty after reset
  and written together with that flag, and a stale ``sym_valid`` meets four channels in
  ``IDLE``. A scratch run with these resets and that of the correlator bank's
  ``total_valid`` removed, and stale values forced by ``test_mode`` pulses, delivered the same
  frames as the RTL.

The rest is checked by our own scripts on the final netlist and layout: a scan shift simulation
through all chains, the chain count and length, a four-state simulation in which no control output
is unknown after reset, flat timing of the whole hierarchy in all modes, the BIST simulation,
shift-edge separation, the hold-buffer share and the floorplan check. Their targets are in
*Busiaro-RXB floorplan*.
