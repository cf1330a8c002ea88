Busiaro-RXB interface
=====================

This document defines what is seen at the ports and registers of ``rxb_top`` and of the
demodulator partition ``rxb_demod``. It is written so that a testbench can be built from it
alone. All multi-bit values are unsigned and little-endian unless a signed format is named.

Channels
--------

The sixteen IEEE 802.15.4 channels 11 to 26 are numbered by a channel index ``g = k - 11``
(0 to 15). Channel index ``g`` is demodulated by partition ``g / 4`` (instance ``u_demod0`` to
``u_demod3``) as its local channel ``g % 4``. Descriptors and counters use the channel index.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``adc_clk``
     - in
     - 1
     - 
     - ADC sample clock, 80 MHz, asynchronous to ``clk``
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - ADC-side reset, active low
   * - ``adc_data_i``, ``adc_data_q``
     - in
     - 10 each
     - ``adc_clk``
     - Complex baseband sample, two's complement, one every ``adc_clk`` cycle
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - Frame stream data
   * - ``m_axis_tkeep``
     - out
     - 4
     - ``clk``
     - Byte qualifiers, bit n for ``tdata[8n+7:8n]``
   * - ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 1 each
     - ``clk``
     - Last beat of a frame, beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Sink ready
   * - ``axil_clk``
     - in
     - 1
     - 
     - Register clock, ``clk`` divided by two, rising edges aligned with every other ``clk`` rising edge
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - Register interface reset, active low
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``axil_clk``
     - Write address channel (byte address, bits 1:0 ignored)
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axil_clk``
     - Write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``axil_clk``
     - Write response channel
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``axil_clk``
     - Read address channel (byte address, bits 1:0 ignored)
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axil_clk``
     - Read data channel
   * - ``irq``
     - out
     - 1
     - ``clk``
     - Frame-available interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - static per pattern
     - Scan shift enable; also selects the scan clocks in the clock hub
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - in
     - 1 each
     - 
     - Shift clocks of the five shift groups
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan clocks
     - Scan channels
   * - ``mbist_en``
     - in
     - 1
     - async
     - Memory BIST request, level
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - ``clk``
     - Memory BIST result

Every output is driven from a register. ``s_axil_wstrb`` is accepted but ignored: every write
writes the whole register. While a valid output is low, the outputs that it qualifies are zero
(``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast`` with ``m_axis_tvalid``, ``s_axil_rdata`` and
``s_axil_rresp`` with ``s_axil_rvalid``, ``s_axil_bresp`` with ``s_axil_bvalid``), so that every
output has a defined value in every cycle.

ADC input
---------

``adc_data_i`` and ``adc_data_q`` are sampled on every rising ``adc_clk`` edge from the third
after ``adc_rst_n`` rises to the last before it falls, while the core is out of reset. There is no valid or ready. A sample that
finds the 8-entry crossing FIFO full is lost and counted in ``ADC_OVERFLOW``; with ``clk`` at
117.5 MHz and ``adc_clk`` at 80 MHz this happens only when ``clk`` is stopped or slow.

Frame stream
------------

Each good frame, and each frame with a bad FCS kept by ``CONTROL.KEEP_BAD_FCS``, leaves on
AXI4-Stream as two descriptor beats followed by the PSDU. A beat
transfers on a rising ``clk`` edge where ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
Once ``m_axis_tvalid`` is high it stays high, with the beat unchanged, until the beat transfers.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``m_axis_tdata``
     - ``m_axis_tkeep``
   * - 0
     - Descriptor word 0 (below)
     - ``4'hF``
   * - 1
     - Timestamp of the frame's SFD, ``clk`` cycles since the core reset ended
     - ``4'hF``
   * - 2 onward
     - PSDU bytes in order of reception, the first in bits 7:0; the PSDU includes its two FCS bytes.
       The bytes of the last beat after the last PSDU byte are zero.
     - ``4'hF``, except on the last beat, where bit n is set for each valid byte

``m_axis_tlast`` is high on the last beat only. A frame of length ``L`` has ``2 + ceil(L/4)``
beats.

.. list-table:: Descriptor word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Channel index ``g``
   * - 10:4
     - PSDU length ``L`` from the PHR, 5 to 127
   * - 18:11
     - LQI, 0 to 240 (*Busiaro-RXB specification*, section "Frame assembly")
   * - 19
     - FCS good: 1 for a frame whose FCS passed. A frame with a bad FCS reaches the stream only
       while ``CONTROL.KEEP_BAD_FCS`` is set, and then carries 0
   * - 31:20
     - Zero

Frames leave in the order in which their uploads ended at the arbiter. Frames of one channel
keep their order of reception.

Register map
------------

Registers are 32 bits wide at byte addresses on ``s_axil``. ``RO`` registers ignore writes.
Addresses not listed read as zero and ignore writes; the response is ``OKAY``. Bits that a
register does not define read as zero.
Partition registers are 16 bits wide and read with bits 31:16 zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x52584231``
     - ``axil_clk``
     - Identification
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0
     - ``clk``
     - Bit 0 ``ENABLE``: the channelizer passes samples to the partitions. Bit 1
       ``KEEP_BAD_FCS``: frames with a bad FCS are stored and delivered with the descriptor's
       FCS-good bit 0 instead of being discarded; the arbiter reads the bit at the start of each
       frame (*Busiaro-RXB specification*, section "Frame arbiter and ring")
   * - ``0x008``
     - ``CHANNEL_ENABLE``
     - RW
     - ``0xFFFF``
     - ``clk``
     - Bit g enables channel index g; a disabled channel receives no samples
   * - ``0x00C``
     - ``STATUS``
     - RO
     - 
     - mixed
     - Bit 0 ``CORE_RESET`` (core in reset or BIST, seen in ``axil_clk``), bit 1 ``MBIST_RUNNING``,
       bit 2 ``MBIST_DONE``, bit 3 ``MBIST_FAIL``, bit 4 ``FRAME_AVAILABLE`` (1 while
       ``RING_LEVEL`` is not 0), bits 14:8 ``RING_LEVEL`` (frames stored, 0 to 64)
   * - ``0x010``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``clk``
     - Bit 0: ``irq`` follows ``FRAME_AVAILABLE``
   * - ``0x014``
     - ``TIMESTAMP``
     - RO
     - 0
     - ``clk``
     - Current ``clk`` cycle count since the core reset ended
   * - ``0x018``
     - ``FRAMES_DELIVERED``
     - RO
     - 0
     - ``clk``
     - Frames whose last beat has transferred on the stream
   * - ``0x01C``
     - ``FCS_ERRORS``
     - RO
     - 0
     - ``clk``
     - Uploaded frames with a bad FCS taken by the arbiter: discarded, or kept while
       ``CONTROL.KEEP_BAD_FCS`` is set
   * - ``0x020``
     - ``ADC_OVERFLOW``
     - RO
     - 0
     - ``adc_clk``
     - Samples lost at a full FIFO; cleared by ``adc_rst_n``
   * - ``0x024``
     - ``FRAMES_STORED``
     - RO
     - 0
     - ``clk``
     - Frames written into the frame buffer: good frames, and frames with a bad FCS kept while
       ``CONTROL.KEEP_BAD_FCS`` is set
   * - ``0x100`` + 4r
     - partition broadcast
     - RW
     - 
     - ``clk``
     - A write goes to register r of all four partitions. A read goes to partition 0 alone and
       returns its register (a read of ``TIMESTAMP_LO`` captures ``TIMESTAMP_HI`` there only)
   * - ``0x400`` + ``0x100`` p + 4r
     - partition p register r
     - per register
     - 
     - ``clk``
     - Partition register r (0 to 63) of ``u_demod`` p

Counters are 32 bits and wrap. Each counts in the domain of its event.

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Description
   * - ``0x00``
     - ``DEMOD_ID``
     - RO
     - ``0xD154``
   * - ``0x01``
     - ``CARRIER_GAIN``
     - RW
     - Carrier loop filter shifts (layout in the specification)
   * - ``0x02``
     - ``TIMING_GAIN``
     - RW
     - Timing loop filter shifts (layout in the specification)
   * - ``0x03``
     - ``SYNC_THRESHOLD``
     - RW
     - Preamble correlation threshold. All 16 bits are stored and read back, although bits
       15:12 have no effect.
   * - ``0x10`` + c
     - ``FRAMES_OK``\ [c]
     - RO
     - Frames of local channel c completed with a good FCS, 16 bits, wrapping
   * - ``0x14`` + c
     - ``FRAMES_DROPPED``\ [c]
     - RO
     - Frames of local channel c dropped, either at an SFD that found both slots of the channel
       full or after their SFD because the sample stream was cut by an ADC reset
   * - ``0x18`` + c
     - ``FRAMES_SHORT``\ [c]
     - RO
     - PHRs of local channel c with a length below 5
   * - ``0x1C`` + c
     - ``FRAMES_BAD_FCS``\ [c]
     - RO
     - Frames of local channel c completed with a bad FCS
   * - ``0x20``
     - ``MBIST_STATUS``
     - RO
     - Bit 0 done, bit 1 fail, of the partition's own SRAM
   * - ``0x21``, ``0x22``
     - ``TIMESTAMP_LO``, ``TIMESTAMP_HI``
     - RO
     - Partition timestamp counter, bits 15:0 and 31:16 (``HI`` is captured when ``LO`` is read)

Partition ports
---------------

Every functional input is registered at the partition's edge and every functional output comes
from a register. The test inputs (``test_mode``, ``scan_en``, ``scan_in``) are static during
functional operation and go straight to the gates and chains. ``frm_data`` and ``frm_last`` are
zero while ``frm_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Partition clock from the clock hub; the top's synchronized core reset
   * - ``smp_valid``, ``smp_chan``
     - in
     - 1, 2
     - Channel sample valid and local channel; samples of one channel are at least 16 cycles apart
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - Channel sample, two's complement
   * - ``smp_restart``
     - in
     - 1
     - High while the sample stream is cut (the ADC FIFO holds its read side). Every channel
       returns to the preamble search and every frame being assembled is given up
   * - ``frm_valid``, ``frm_last``, ``frm_data``
     - out
     - 1, 1, 32
     - Frame upload word
   * - ``frm_ready``
     - in
     - 1
     - Upload credit: after ``frm_ready`` is seen low the partition sends at most 3 more words
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 6, 16
     - Register request, one cycle. A request is taken from the second cycle after ``rst_n``
       rises and ignored before.
   * - ``reg_rdata``
     - out
     - 16
     - Read data, driven by the first rising edge after the edge that samples the request and
       held until the next request
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - Test controls and scan channels
   * - ``mbist_en``
     - in
     - 1
     - BIST request, already synchronized to ``clk`` by the top
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - BIST result of the partition's SRAM

Frame upload
------------

A partition uploads every completed frame, good or not, as two header words followed by
``ceil(L/4)`` PSDU words packed as on the stream. ``frm_last`` marks the last PSDU word.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Bits 6:0 length ``L``, bit 7 FCS good, bits 15:8 LQI, bits 17:16 local channel, others zero
   * - 1
     - Timestamp of the SFD from the partition's counter
   * - 2 onward
     - PSDU words

Reset behaviour
---------------

Each reset input belongs to one clock domain. It is asserted asynchronously, so the logic behind
it is reset at once, and it is released within three rising edges of the domain's clock after the
input rises (at once while ``test_mode`` is high). No port accepts a transfer while the logic
behind it is in reset. An access presented in the first cycle after a reset ends waits until the
port accepts it and then completes normally.

.. list-table::
   :header-rows: 1

   * - Reset
     - Logic reset
     - While asserted
     - After release
   * - ``rst_n``
     - Channelizer, partitions, arbiter, frame buffer, stream, ``clk``-side registers, BIST
     - ``m_axis_tvalid``, ``irq``, ``mbist_done`` and ``mbist_fail`` are low. ADC samples are not
       taken and ``ADC_OVERFLOW`` does not count. The register slave behaves as described below.
     - Every ``clk``-side and partition register is at its reset value, ``TIMESTAMP`` counts from
       0, and the stored frames are gone. ``ADC_OVERFLOW`` keeps its value.
   * - ``axil_rst_n``
     - AXI4-Lite slave
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
       ``s_axil_rvalid`` are low. Reception, the stream and ``irq`` go on.
     - Configuration and counters are unchanged. A write that the reset cut leaves its register
       at either the old or the new value.
   * - ``adc_rst_n``
     - ADC capture, FIFO, ``ADC_OVERFLOW``
     - ``adc_data_i`` and ``adc_data_q`` are ignored. Registers, stream and ``irq`` go on.
     - ``ADC_OVERFLOW`` is 0. A frame that was being received is lost, and counted in its
       channel's ``FRAMES_DROPPED`` if its SFD had been found. Frames that start after the
       release are received normally.

A frame that is partly sent on the stream when the core enters reset is never completed, because
``m_axis_tvalid`` falls with the reset. The next frame after the reset starts with its descriptor
beat 0. The sink must drop a frame left without ``m_axis_tlast`` by a core reset or a BIST.

Register access during a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``STATUS.CORE_RESET`` is the core's reset state (core reset or BIST) as the slave sees it, after
two ``axil_clk`` flops. While it is 1, the slave holds ``s_axil_awready`` and ``s_axil_arready``
low for every address other than ``ID`` (``0x000``) and ``STATUS`` (``0x00C``), which are served
normally. A write is accepted with its address and data together, so ``s_axil_wready`` stays low
with ``s_axil_awready``.

An access to another address that the slave accepted, and had not yet answered, when it sees
``CORE_RESET`` become 1 is answered at once with ``SLVERR``, with ``s_axil_rdata`` zero for a
read. This covers every access accepted up to two ``axil_clk`` cycles after the core entered
reset. Such an access has no lasting effect. An access answered before that gets ``OKAY``. No
access is ever left without a response.

After ``rst_n`` rises, the core leaves reset three ``clk`` edges later and ``CORE_RESET`` falls
after two more ``axil_clk`` edges. An access behind the core that is presented in the meantime
waits for ``s_axil_awready`` or ``s_axil_arready`` and then completes with ``OKAY``.

Collisions and ordering
-----------------------

Requests that meet on one resource, and the special cases of the frame flow, have the outcomes
below. A request that has to wait is served later, and no word is lost or repeated.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The stream reads a frame-buffer bank in the cycle where the arbiter writes the same bank
     - The read is served. The write waits in the arbiter's skid buffer and is done in a later
       cycle. The stream is never delayed by an upload.
   * - The stream fetches a descriptor in the cycle where the arbiter writes one
     - The fetch is served and the descriptor write is done the next cycle. A descriptor is
       never fetched before it is written, because the write pointer advances only after the
       write.
   * - In a partition, the upload reads the PSDU store in the cycle where the frame assembler
       writes it
     - The write is served and the read is repeated the next cycle, which delays the upload by
       one cycle.
   * - The ring holds 64 frames
     - ``RING_LEVEL`` reads 64. The arbiter writes no new frame into the ring, and the partitions
       keep their completed frames in their slots. A partition can still move one short frame
       (at most four words, a PSDU of up to 8 bytes) into its skid buffer in the arbiter, which
       frees that frame's slot; the frame enters the ring once a slot is released. Uploads
       resume when a slot is released, which happens when its frame's last beat transfers on the
       stream.
   * - An SFD arrives on a channel whose two partition slots are both full
     - The frame is dropped at once and counted in that channel's ``FRAMES_DROPPED``. The stored
       frames are not touched.
   * - ``frm_ready`` falls while a partition uploads
     - The cycle in which ``frm_ready`` is first low at the partition's pin may carry a word that
       was already on its way, and at most 3 more follow. The arbiter's 4-word skid buffer takes
       them all.
   * - Several partitions have completed frames
     - The arbiter serves them whole frames in round-robin order, starting after the partition
       it served last.
   * - An AXI4-Lite read and write are presented in the same cycle
     - The slave serves one and then the other. The order is free.
   * - A counter is read in the cycle where its event occurs
     - The read returns the count with or without that event. The order is free.
   * - A channel is disabled (``CHANNEL_ENABLE`` or ``CONTROL.ENABLE``) while one of its frames
       is being received
     - The channel gets no more samples. The frame keeps its slot until the channel is enabled
       again, and then normally ends with a bad FCS and is counted in ``FRAMES_BAD_FCS`` and
       ``FCS_ERRORS``.
   * - ``CONTROL.KEEP_BAD_FCS`` is written while a frame with a bad FCS waits in a skid buffer
       or is being read out of one
     - The arbiter reads the bit in the cycle in which it takes a frame's first upload header
       word and keeps that value to the frame's end. A frame that the arbiter has not started
       yet is handled by the value in force when it starts; a frame being read out finishes as
       it began: discarded and counted in ``FCS_ERRORS`` at its last word, or stored with
       FCS-good 0 and counted in ``FRAMES_STORED`` and ``FCS_ERRORS`` with its descriptor. The
       next frame uses the new value. No frame is split, and a discarded frame takes no ring slot.
   * - ``mbist_en`` rises in mid-traffic
     - The core is held in reset from at most six ``clk`` cycles after ``mbist_en`` rises, as if
       ``rst_n`` were asserted. ``m_axis_tvalid`` falls at BIST entry and a partly sent frame is
       never completed. Stored frames and frames in the partitions are discarded, and every
       ``clk``-side and partition register returns to its reset value. The register slave
       answers as during a core reset. Only ``TIMESTAMP`` and the partitions' timestamp
       counters keep counting, so they stay in step with each other.
   * - ``mbist_en`` falls at least three ``clk`` cycles before ``mbist_done`` would rise
     - The test stops, ``mbist_done`` stays low, and the core leaves reset with its memories
       holding test patterns and no stored frames. A partition whose own test had already
       ended (about 2,570 cycles after ``mbist_en`` rises) shows done and its fail bit in
       ``MBIST_STATUS``, and any other partition shows 0. Because of the input synchronizer, a
       fall one or two cycles later still lets ``mbist_done`` rise and hold.
   * - ``rst_n`` is asserted during BIST
     - The test stops and ``mbist_done`` and ``mbist_fail`` clear. If ``mbist_en`` is still
       high when the core reset ends, the test starts again.

Frames of different channels leave in the order in which their uploads ended at the arbiter, which
depends on the partitions' timing. A testbench should accept any order between channels and check
the order within each channel.

BIST timing and result
^^^^^^^^^^^^^^^^^^^^^^

``mbist_en`` is a level. All nine SRAMs are tested at the same time, and the 512-word banks take
longest at 10 accesses a word, so ``mbist_done`` rises about 5,130 ``clk`` cycles (44 us) after
``mbist_en`` rises. ``mbist_done`` and ``mbist_fail``, and the matching ``STATUS`` bits, then hold
until the next BIST starts or the core is reset. A read of ``STATUS`` returns
the bits as they stand at the ``axil_clk`` edge of its address handshake. ``STATUS.MBIST_RUNNING``
is 1 from eight ``clk`` cycles after ``mbist_en`` rises. After ``mbist_en`` falls it is 0 from
eight ``clk`` cycles later if the test had ended (``mbist_done`` high), and from twelve cycles
later if the fall cut the test short. The core leaves its BIST reset four cycles after the fall,
or eight if the test was cut short, so ``STATUS`` can show ``MBIST_RUNNING`` 1 with ``CORE_RESET``
0 for a few cycles. Each partition's ``MBIST_STATUS`` holds the result for its own
SRAM and can be read once the core has left its BIST reset.
