Busiaro-RXB design review
=========================

Before any design work the plan was reviewed against the requirements, independently of its
writing. Each finding below is a failing case worked through the plan, with its severity, the fix
now in the specification, and the testbench run or script that covers it. No target was eased.
Findings R1 to R12 come from the review of the plan. S1 and S2 come from a second review of the
reset behaviour of each clock domain, which changed the architecture.

Bench runs are those of the top-level testbench (see *Busiaro-RXB specification*, section
"Verification"). Scripts are our own, under ``scripts/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the ring full, frame A waits in its partition slot while frame B's SFD, and a
       dropped frame C's, overwrite the top's per-channel SFD time. A is delivered with C's
       time, up to milliseconds late.
     - high
     - Each partition stamps the slot from its own counter, which runs in lockstep with the
       top's, and sends the timestamp in the upload header. A slot is taken at SFD only if one
       is free, otherwise the frame is dropped and counted. The SFD event ports are gone.
     - run ``ring_full``
   * - R2
     - With 64 frames stored, the reader pops F's descriptor and stalls on ``m_axis_tready``.
       The arbiter writes frame G into the same slot, and F goes out with G's words.
     - high
     - A release pointer advances only after a slot's last beat has transferred. The ring is
       full when the write pointer is 64 ahead of it.
     - run ``ring_full``
   * - R3
     - With only ``rst_n`` low, an AXI4-Lite write to a partition register got ``OKAY`` and was
       lost. With only ``adc_rst_n`` low, the write pointer jumped, and the read side popped 11
       stale entries and counted a false overflow.
     - high
     - The core's reset state is brought into ``axil_clk``, and addresses behind the core are
       not accepted while it is asserted. The ADC FIFO clears both pointers when either side is
       in reset, and writes nothing while the core is in reset.
     - runs ``reset_core``, ``reset_adc``
   * - R4
     - The partition was sized from the netlist before scan. Swapping 3,000 to 4,000 flops from
       49 to 64 um² adds 45,000 to 60,000 um², so a core sized at 56% starts at 62 to 65%.
     - high
     - Starting utilization is counted on the scan-inserted netlist before buffering and
       repair. The side is about 870 um, not 810.
     - ``scripts/check_floorplan.py`` (partition utilization)
   * - R5
     - Counters on ``axil_clk`` missed ``clk`` events. A one-cycle pulse between two ``axil_clk``
       edges is never seen, so about half the frames went uncounted. The ADC overflow crossed
       with no synchronizer, and an ``axil_clk`` write strobe lasted two ``clk`` cycles and gave
       two register-bus writes.
     - medium
     - Each counter counts in its event's domain and is read across, the ADC one Gray-coded. An
       ``axil_clk`` access becomes one ``clk`` request.
     - runs ``workload``, ``errors``, ``registers``, sign-off crossings check
   * - R6
     - With ``frm_ready`` as a plain handshake, registered ports and a registered SRAM read, the
       partition learns of a refused word a cycle late with two more words already sent. Words
       were lost or repeated.
     - medium
     - ``frm_ready`` is a credit. After it falls at most 3 more words come, into a 4-word skid
       buffer at the arbiter.
     - run ``collisions``
   * - R7
     - The 5-cycle carrier loop bound was asserted at the partition boundary, where neither the
       phase error nor the derotated sample is visible. A sixth pipeline stage would pass all
       runs.
     - medium
     - The assertion sits inside ``rxb_carrier``, per channel. The cycle schedule is given in
       *Busiaro-RXB demodulator*, section "Carrier loop".
     - the assertion in all runs, where a copy with one more stage must fail it
   * - R8
     - BIST entry in mid-traffic broke the SRAM rule of no access a cycle on either side of an
       ``A_BIST_EN`` change, which the Liberty has no arc for. After BIST the ring's descriptors
       read as zeros and went out as frames.
     - medium
     - ``mbist_en`` is synchronized, the core is held in reset during BIST, memory enables idle
       around the switch, and stored frames are discarded.
     - run ``bist``, BIST simulation on the final netlist
   * - R9
     - Top hold buffers would reach 5 to 9.5% of cell area. SRAM hold times of up to 0.9 ns at
       slow against a flop's 0.3 ns clock-to-output need two delay cells on each of 468 to 852
       SRAM inputs, and the ``axil_clk`` to ``clk`` crossing is 1.5 to 2 ns short on hold with a
       short ``axil_clk`` tree.
     - medium
     - SRAM clock pins are tapped about 0.7 ns early, byte masks are tied high, and
       ``axil_clk``'s tree is built to ``clk``'s insertion delay at the crossing.
     - hold-buffer share script on each routed run
   * - R10
     - Scan-clock muxes at each partition's pin put 1.65 to 2.9 mm more route on one scan clock
       than another, about 0.7 ns/mm at slow. Two groups' shift edges end up 5.8 ns apart.
     - medium
     - All five muxes sit in a clock hub at the crossing of the central channels. The scan
       clocks arrive as a matched bundle and share all buffers after the mux with the
       functional clock. Partition clock pins face the hub.
     - shift-edge separation script, slow and fast corners with derates
   * - R11
     - With the 64x64 SRAM laid flat the east strip was 880 um and the west strip 240 um, where
       the channelizer's flops and multipliers alone fill 42% before adders, tree and repair.
     - medium
     - The banks stand in one column and the 64x64 SRAM is turned R90. The west strip is sized
       from the synthesized channelizer at no more than 60%.
     - ``scripts/check_floorplan.py`` (west strip utilization, macro orientation)
   * - R12
     - The partition uploaded only good frames, so the arbiter's FCS counter never moved. A
       noise-triggered PHR of length 0 passed the CRC check as a good empty frame.
     - low
     - Each completed frame is uploaded with its FCS status, and the arbiter drops and counts
       the bad ones. Lengths below 5 are discarded and counted in the partition.
     - run ``errors``
   * - S1
     - A core reset during an AXI4-Lite access loses the access and can hang the bus. A one-flop
       reset flag also leaves an acceptance window and samples an asynchronous edge.
     - high
     - The core's reset state crosses into ``axil_clk`` through a two-flop synchronizer. An
       access behind the core that is accepted or in flight when the core enters reset is
       answered with ``SLVERR``.
     - run ``reset_core``
   * - S2
     - ``axil_rst_n`` asserted during a write can corrupt the configuration of the running core,
       and ``adc_rst_n`` clears the FIFO read pointer asynchronously in ``clk``.
     - high
     - The flops that cross into ``clk`` are reset synchronously from a synchronized
       ``axil_rst_n``. A synchronized copy of the ADC reset state clears the read pointer
       synchronously.
     - runs ``reset_axil``, ``reset_adc``, sign-off crossings check
