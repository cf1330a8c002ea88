Busiaro-RXB integration notes
=============================

``rxb_top`` is delivered as one hard block, 3475.68 x 2317.14 um, that contains its four
demodulator partitions and nine SRAMs. It needs three functional clocks, three resets, a 1.2 V
supply from the chip's ring at twelve TopMetal2 taps, and the test pins routed to the tester.
Ports, registers and formats are defined in *Busiaro-RXB interface*. The block as built now is
release 1.2 (commit 8145252): the top's run T16 with the partition's run R6 inside. T16 is
release 1.1's top, T15, with a functional ECO of about thirty cells. Each figure below names the
run that measured it, and most come from T15 or the runs before it, where the ECO did not change
them. Both levels pass ``signoff`` (SIGNOFF PASS in both power variants), flat timing of the whole
hierarchy passes, and section "Open items" lists what is missing. Release 1.1 (commit adb85e8) was
T15 with R6, and release 1.0 was T14 with R6, whose flat timing missed two port budgets.

Release 1.2 adds ``CONTROL.KEEP_BAD_FCS``, which keeps frames with a bad FCS for diagnostic
capture. With the bit clear, at reset, the block behaves as release 1.1. The change is a patch of
20 gates and two scan flops in the top's own logic, with 4 repeaters, 2 hold buffers and 2 antenna
diodes from its repair, and 14 dead gates removed. The outline, the pins and their order, the
partitions and every other cell stay where release 1.1 put them, and one flop was sized up in
place. The chip takes the top's GDS, LEF, Liberty, netlist, SPEF and SDC again. The partition's
views and GDS are unchanged. The new flops lengthen scan chains 5 and 7 of the top to 639 and 638
flops. The timing of the ports did not move: setup +0.108150 ns at slow and hold +0.024408 ns at
fast, against T15's +0.108152 ns and +0.024415 ns.

Release 1.3, which is not cut yet, mends three reset faults of release 1.2 (*Busiaro-RXB
specification*, sections "ADC reset alone", "Core reset alone", "Register interface reset alone"
and "Asynchronous clears"). The specification and *Busiaro-RXB interface* already describe its
RTL. For the chip the difference is behaviour after resets: a frame cut by ``adc_rst_n`` after its
SFD is counted in ``FRAMES_DROPPED`` and the next frame of its channel is received, a short
``rst_n`` pulse no longer counts ``ADC_OVERFLOW``, and nothing that a master drives on the
register bus while ``axil_rst_n`` is low is carried out. A register access behind the core is
answered four ``clk`` edges later than in release 1.2. The ADC side has no asynchronous clear in
front of the FIFO's words any more: after ``adc_rst_n`` rises the first sample taken is the one at
the third rising ``adc_clk`` edge (the fourth in release 1.2), and the samples up to the last
rising edge before it falls reach the channelizer. The ports do not change. Both levels are built
again (the partition R7 with a new input, ``smp_restart``, and the top around it), so the chip
takes every view and GDS of both levels again. R7 is signed off. The top T18, built from the RTL
of commit 9c9a6a2, is signed off, and the top is being built again (T19) for the ADC side's
change, which is not signed off yet.

Placement
---------

The block is placed in R0 as the tables below give it. Data flows from west to east. The ADC
pins are on the west edge, the AXI4-Stream and AXI4-Lite pins on the east edge, and the test pins
on the south edge, with the five scan clocks side by side near the middle. The north edge has no
pins. Every signal pin is a small shape on the die edge, on Metal3 on the west and east edges and
on Metal4 on the south edge, so the chip reaches it on that layer from outside the outline.

.. include:: rxb_top_pins.inc

The table is generated from the top's abstract LEF by ``scripts/pin_table.py`` and must be
generated again whenever the views are rebuilt.

Keep-outs and halos
^^^^^^^^^^^^^^^^^^^

The chip must not route over the block. The abstract obstructs Metal1 to TopMetal2 over the whole
outline up to 2306.43 um, and the layout uses every one of those layers. The strip of 10.71 um
under the north edge is left out of the obstruction and holds no cells or wiring of the block.

Inside the outline, the block keeps its own margins. The standard-cell rows end 9.6 um inside the
west and east edges and 11.34 um inside the north and south edges, and the cells' own layers
reach less than 0.4 um past them. The metal that comes closest to the edges is listed below, for
the chip's spacing to its own shapes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Extent
   * - Metal3, Metal4
     - Signal pins
     - On the west, east and south edges
   * - TopMetal1
     - Supply trunks, vertical
     - From 10.71 um above the south edge to 10.71 um below the north edge, x from 55.0 to
       3467.0 um
   * - TopMetal2
     - Supply straps, horizontal
     - VDD from x = 55.0 to 3467.0 um (8.68 um from the east edge), VSS from 67.0 to 3403.4 um,
       y from 32.08 to 2282.28 um

The block's own halos concern only its own placement. The SRAMs have a 10 um halo in which no
standard cell is placed, and the 30 um channels between the partitions carry soft placement
blockages that keep the placer out and leave room for repair buffers and the clock hub. The deck
was run on the block's GDS alone, so shapes that the chip draws near the edge are checked only by
the chip's own run.

Power
-----

The block has one supply, VDD and VSS at 1.2 V, with no isolation, level shifters or switched
domains. Supply enters on TopMetal2 at three VDD and three VSS taps on each of the north and
south edges, whose shapes are in the table of supply taps above. Connect all twelve taps to the
chip's ring.

The grid behind the taps is built for current that enters only at the north and south edges.
Horizontal TopMetal2 straps, 20 um wide, alternate between VDD and VSS at a pitch of 75.6 um over
the whole block and are joined to the partitions' TopMetal1 supply pins by vias. Vertical TopMetal1
trunks, 10 um wide in VDD and VSS pairs every 75.6 um, run through the west strip, the central
channel and the east strip and carry the current to the middle rows. Each tap is a TopMetal2 pin
10 um wide that runs from the die edge to its net's strap nearest that edge, one VDD and VSS pair
above each of the three groups of trunks. On each edge the other net's strap lies between the edge
and the inner net's taps, so that strap is cut 6 um either side of those taps' stubs, and every tap
can be reached from the ring on TopMetal2 (since T13; in T12 six taps lay behind the other net's
strap).

The requirements allow a static drop of 2% per rail at 1.25 times the workload's power, shared as
1.0% for the top and 1.0% for the partition. Each level is therefore checked at its workload's own
power against 0.8%. The signoff runs fed the grid at the twelve taps.

.. list-table:: Static IR drop, worst point of each level, at the workload's power
   :header-rows: 1

   * - Workload
     - Top (T15)
     - Partition (R6)
     - Sum, times 1.25
   * - func, 149.3 mW (top)
     - 0.658% VDD, 0.659% VSS
     - 0.251% VDD, 0.268% VSS
     - 1.14% VDD, 1.16% VSS
   * - shift, 124.4 mW (top)
     - 0.575% VDD, 0.571% VSS
     - 0.095% VDD, 0.104% VSS
     - 0.84% VDD, 0.84% VSS

The sum adds the two levels' worst points even where they lie apart, so it is pessimistic. The
drop in the chip's ring and package comes on top of it. Note that these figures hold only while
every tap is fed. ``make check-ir-sum`` computes the sum from the four signoff runs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Edge
     - Source and relation
   * - ``clk``
     - 8.5106 ns
     - West
     - Core clock, 117.5 MHz
   * - ``axil_clk``
     - 17.0212 ns
     - East
     - ``clk`` divided by two from the same root. Its rising edges must coincide with every other
       ``clk`` rising edge at the block's pins. The block was timed with it high for one ``clk``
       period.
   * - ``adc_clk``
     - 12.5 ns
     - West
     - From the front end, asynchronous to ``clk``
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - 40 ns
     - South, middle
     - From the tester in shift, rising at 0, 8, 16, 24 and 32 ns, high for 20 ns, held low
       otherwise

The ``axil_clk`` to ``clk`` crossing is synchronous and timed without synchronizers, both ways,
so the block relies on the aligned rising edges. It was timed with the two clocks aligned at its
pins (``related_clocks`` in its signoff configuration). The pins are on opposite edges, and the
chip must count any skew between the ``clk`` and ``axil_clk`` pins against the crossing paths.
Flat OpenSTA sessions in ``func`` on T15 with R6 (``make crossings``, the session of flat timing
with ``flow/sta/crossings.tcl``, run for these notes on the parasitics of T15's func signoff run)
give the slack of those paths:

.. list-table:: Worst slack between ``axil_clk`` and ``clk``, in ns (T15 with R6, flat)
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``axil_clk`` to ``clk``
     - +2.172
     - +0.512
     - +5.824
     - +0.200
   * - ``clk`` to ``axil_clk``
     - +3.928
     - +2.042
     - +6.568
     - +0.761

The worst ``clk`` to ``axil_clk`` paths are the release of the core's functional reset into the
slave's crossing registers, so their figures are recovery and removal. A late ``axil_clk`` eats the
slack of those removal checks, and an early one the hold slack of the ``axil_clk`` to ``clk`` paths
(the slave's write data into the ``clk``-side registers). The ``axil_clk`` edge at its pin may
therefore come at most 0.200 ns before and 0.761 ns after the ``clk`` edge at its pin, on top of the
uncertainty that the block already counts. The chip should aim the ``axil_clk`` edge a little after
the ``clk`` edge rather than before it. The ``adc_clk`` crossing is an asynchronous FIFO with Gray
pointers and puts no constraint on the phase of ``adc_clk``.

The chip should balance its tree to the block's insertion delay. The port budgets count from the
mean arrival of each clock at the block's registers, so the block assumes that the chip's
registers on the other side of a port are clocked at that same moment. The arrivals that signoff
measured on T15 (its func run) are below. Flat in func (``make arrivals`` on the build of
release 1.1), ``clk`` reaches the top's own 4,668 registers at 3.937 ns on average at slow and the
partitions' 19,376 registers at 4.632 ns, and at fast at 1.627 ns and 1.954 ns.

So the block's port budgets hold against two references. In the top's own timing, with the
partitions' views, the mean counts the top's registers only; flat, it counts the partitions'
registers too, and lies 0.588 ns later at slow and 0.251 ns later at fast (T14). T15's ECO round
on the port budgets holds every ``clk`` port to both: flat, ``scan_in[5]`` keeps +0.522 ns of
setup at slow and the AXI4-Stream outputs at least +0.063 ns of hold at fast (``m_axis_tdata[1]``),
and in the top's own timing the worst output hold at fast is +0.278 ns (``s_axil_rdata[25]``, on
``axil_clk``). A chip that clocks its side of a ``clk`` port anywhere between the two means meets
the budgets.

.. list-table:: Mean clock arrival at the block's registers after the clock pin, in ns (T15)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 3.938
     - 2.455
     - 1.627
   * - ``axil_clk``
     - 4.066
     - 2.542
     - 1.702
   * - ``adc_clk``
     - 3.613
     - 2.243
     - 1.490
   * - ``scan_clk_top`` (shift)
     - 4.077
     - 2.506
     - 1.634

Take ``adc_data_i`` as an example. Its budget is 5.0 ns and its minimum delay 0, so a new sample
may arrive up to 5.0 ns after ``adc_clk`` reaches the block's registers, and must not change
before then. At slow that is a window from 3.6 ns to 8.6 ns after the ``adc_clk`` edge at the pin (T15).
The timing models give what the block itself needs at the pin, which is looser than the budget. At
slow, ``adc_data_i[0]`` has a setup constraint of -1.50 ns and a hold constraint of 2.44 ns in T15's model, so
the sample must be stable from 1.50 ns to 2.44 ns after the edge that captures it. A front end
that changes its samples sooner than that after the edge needs a hold fix in the chip.

Resets
------

There is one reset per clock domain, each active low. A reset is asserted asynchronously and
released through a two-flop synchronizer in its own domain, so the chip needs no timing relation
between a reset's release and the clocks. Each domain leaves reset within three rising edges of its
own clock after its reset input rises. While ``test_mode`` is high the synchronizers are bypassed
and the tester drives the resets directly, changing them only while every clock is stopped.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Domain
     - What it does alone
   * - ``rst_n``
     - ``clk``
     - Resets the channelizer, the partitions, the arbiter, the frame buffer, the stream and the
       ``clk``-side registers. Stored frames are lost, ``m_axis_tvalid``, ``irq``, ``mbist_done``
       and ``mbist_fail`` fall, and a frame cut in mid-stream is never completed. The AXI4-Lite
       slave holds ``s_axil_awready`` and ``s_axil_arready`` low for every address but ``ID`` and
       ``STATUS``, and answers with ``SLVERR`` an access behind the core that it had accepted and
       not yet answered. The ADC side writes nothing into the FIFO and counts no overflow, and
       ``ADC_OVERFLOW`` keeps its value.
   * - ``axil_rst_n``
     - ``axil_clk``
     - The slave accepts nothing. Reception, the stream and ``irq`` go on, and the configuration
       and counters are kept. A write that the reset cuts leaves its register at either the old
       or the new value.
   * - ``adc_rst_n``
     - ``adc_clk``
     - Clears ``ADC_OVERFLOW`` at once, and stops the capture and the FIFO's write side two
       ``adc_clk`` edges later, after the samples taken before the fall. The channelizer gets no
       samples, so a frame that was being received is lost. Registers, stream and ``irq`` go on.

The exact port behaviour, and what an access in the first cycle after each reset does, is given
in *Busiaro-RXB interface*, section "Reset behaviour".

Assert all three resets together at power-up, with the clocks running. They may be released in
any order, and software sees the core's state in ``STATUS.CORE_RESET``. Software then starts the
receiver like this:

#. Poll ``STATUS`` until ``CORE_RESET`` reads 0.
#. Write ``CHANNEL_ENABLE`` if fewer than sixteen channels are wanted, and the partition gains
   through the broadcast window if their reset values don't suit.
#. Write ``IRQ_ENABLE`` to 1 if the interrupt is used.
#. Write ``CONTROL`` to 1.

After a core reset or a BIST the configuration is back at its reset values, and the same sequence
must run again.

Port budgets
------------

These are the external delays that the block was closed to. Each counts from the mean arrival of the
port's clock at the block's registers, as explained under "Clocks", and every minimum is 0. The ADC,
stream and AXI4-Lite budgets come from the specification. The others are 40% of the clock's period,
except ``scan_out``. Each chain ends in a lockup latch that opens on the falling edge, so
``scan_out`` changes half a period after its clock rises and keeps 25% of the period outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Maximum delay
   * - ``adc_data_i``, ``adc_data_q``
     - ``adc_clk``
     - in
     - 5.0 ns
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk``
     - out
     - 4.3 ns
   * - ``m_axis_tready``
     - ``clk``
     - in
     - 3.4 ns (40%)
   * - ``s_axil_*``
     - ``axil_clk``
     - in and out
     - 8.5 ns
   * - ``irq``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     - out
     - 3.4 ns (40%)
   * - ``scan_in`` (func, capture, bist)
     - ``clk``
     - in
     - 3.4 ns (40%)
   * - ``scan_out`` (func, capture, bist)
     - ``clk``
     - out
     - 2.1 ns (25%)
   * - ``scan_in`` (shift)
     - ``scan_clk_top``
     - in
     - 16 ns (40%)
   * - ``scan_out`` (shift)
     - ``scan_clk_p3``
     - out
     - 10 ns (25%)
   * - Every other data port (shift)
     - ``scan_clk_top``
     - in and out
     - 16 ns (40%)

Every port is timed with an ``sg13g2_buf_2`` driver and a 15 fF load, 5% OCV derates and the
specification's uncertainty of 250 ps for setup and 50 ps for hold. The asynchronous inputs carry
no external delay. ``rst_n``, ``adc_rst_n`` and ``axil_rst_n`` are bounded inside the block to one
period of their domain (the tester's 40 ns in shift and capture), and ``mbist_en`` to one ``clk``
period into its synchronizer. ``test_mode`` and ``scan_en`` are static during a pattern.

Test
----

.. list-table:: Modes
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

The tester holds every clock low while ``scan_en``, ``test_mode`` or a reset changes. The muxes of
the clock hub pass each group's scan clock while ``scan_en`` is high and the functional clock
otherwise, so the tester must drive ``clk``, ``adc_clk`` and ``axil_clk`` in capture. In shift the
top's three functional clocks all become ``scan_clk_top``.

Scan
^^^^

All flops are muxed scan flops, and the clock gates are transparent while ``scan_en`` is high.
Shift runs in five groups, the top and each partition, each on its own scan clock, with shift
edges 8 ns apart in the order top, ``u_demod0``, ``u_demod1``, ``u_demod2``, ``u_demod3``. There
are eight scan channels. Channel k runs from ``scan_in[k]`` through the top's chain k and then
chain k of each partition in that order to ``scan_out[k]``. A lockup latch (``sg13g2_dllrq_1``,
transparent while its group's clock is low) ends every group's chain, so each hop goes to a group
that shifts 8 ns later and captures the previous bit. The latches add no shift cycle.

.. list-table:: One shift cycle of 40 ns
   :header-rows: 1

   * - Time
     - Tester
   * - 0 ns
     - ``scan_clk_top`` rises (falls at 20 ns)
   * - 8, 16, 24, 32 ns
     - ``scan_clk_p0``, ``scan_clk_p1``, ``scan_clk_p2``, ``scan_clk_p3`` rise, each high for 20 ns
   * - 4.1 to 17.5 ns
     - ``scan_in`` changes
   * - just before 32 ns
     - ``scan_out`` is strobed

The ``scan_in`` window is where the shift budget holds at every corner. It starts at the mean
arrival of ``scan_clk_top`` at slow (4.08 ns in T15) and ends 16 ns after its arrival at fast
(1.63 ns); the table keeps 4.1 to 17.5 ns, inside that. ``scan_out`` comes from the lockup latch at the end of ``u_demod3``'s chain and changes
only after ``scan_clk_p3`` falls, so the strobe just before ``scan_clk_p3`` rises sits in the
middle of its stable window. Note that the shift flush below changes ``scan_in`` at 20 ns, because
it is a zero-delay simulation, and the tester program should not copy that.

.. list-table:: Scan channels (T16 with R6)
   :header-rows: 1

   * - Channel
     - Top chain
     - Each partition's chain
     - Shift cycles
   * - 0, 2, 4
     - 637 flops
     - 604
     - 3,053
   * - 1
     - 638
     - 605
     - 3,058
   * - 3, 6
     - 637
     - 605
     - 3,057
   * - 5
     - 639
     - 604
     - 3,055
   * - 7
     - 638
     - 604
     - 3,054

A load or unload therefore takes 3,058 cycles, 122.3 us at 25 MHz. A pattern goes like this:

#. With every clock low and ``mbist_en`` low, raise ``test_mode``, hold ``rst_n``, ``adc_rst_n``
   and ``axil_rst_n`` high, and raise ``scan_en``. In test mode the resets act on the flops
   directly, so a low reset would hold its flops while they shift.
#. Shift 3,058 cycles on the five scan clocks as above.
#. Stop the scan clocks low and lower ``scan_en``.
#. Pulse the functional clocks (``clk``, ``adc_clk``, ``axil_clk``) for the capture and stop them
   low.
#. Raise ``scan_en`` and shift again, which unloads the capture while the next pattern loads.

The ``capture`` mode was timed with all three functional clocks
at their own periods and the crossings bounded as in ``func``, so patterns should not rely on a
capture across the asynchronous ``adc_clk`` crossing. The shift flush on the final netlists
(``make shift-final``) shifts a random stream through all eight channels and compares
``scan_out`` (T16 with R6: 6,148 cycles, 24,744 bits compared, none wrong, in the ``make
signoff`` of release 1.2).

Stuck-at coverage
^^^^^^^^^^^^^^^^^

We have no commercial ATPG, so the stuck-at coverage of the capture cycle comes from the
project's own fault simulator (``make fault-coverage LEVEL=rxb_demod`` or ``LEVEL=rxb_top``,
report in ``build/atpg/LEVEL/report.txt``). It simulates one capture of each level on its own in
the ``capture`` mode, with each pattern pulsing either ``clk`` with ``axil_clk`` or ``adc_clk``.
At the top the partitions are black boxes whose outputs are free inputs and whose inputs are
observed, and the SRAMs are black boxes at both levels. Faults on the clock tree, the scan path
and the scan enable count as detected by the chain flush. The faults that a single capture cannot
reach stay in the figures, mainly the asynchronous resets held inactive and the logic around the
SRAMs.

.. list-table:: Stuck-at coverage on the final netlists of the ``make signoff`` builds of commit adb85e8 (R6) and commit c3f6811 (T16)
   :header-rows: 1

   * - Level
     - Faults
     - Test coverage
     - Fault coverage
     - Capture coverage
     - Patterns
   * - ``rxb_demod``
     - 242,880
     - 96.98%
     - 96.81%
     - 99.99%
     - 1,464
   * - ``rxb_top``
     - 244,838
     - 96.09%
     - 94.52%
     - 99.98%
     - 1,083

Test coverage leaves out the tied, unused and redundant faults, and capture coverage counts only
the faults that one capture can reach. The good-machine capture of eight patterns of each level
was compared with an Icarus simulation of the same netlist (``make fault-crosscheck``), with no
difference, on R6 and T15. That comparison has not been run on T16. No tester pattern file has been written, the patterns are not compacted, and
transition faults are not covered. The chip's pattern generation should start from the netlists
and the modes above, and can take these figures as a floor for stuck-at coverage.

Memory BIST
^^^^^^^^^^^

BIST runs March C- at speed on ``clk`` on all nine SRAMs at once, through their BIST ports. It
needs the functional clocks running, ``test_mode`` and ``scan_en`` low, and ``rst_n`` released.

#. Raise ``mbist_en`` and hold it high. It is a level, synchronized to ``clk``, and the core is held
   in reset from at most six ``clk`` cycles later. ``STATUS.MBIST_RUNNING`` reads 1 from eight
   cycles after ``mbist_en`` rises.
#. Wait for ``mbist_done``. The 512-word banks take longest at 10 accesses a word, so it rises about
   5,130 cycles (44 us) after ``mbist_en`` (5,131 on the final netlists of T15 and R6).
#. Read ``mbist_fail`` with ``mbist_done`` high. It is 1 if any read miscompared in any SRAM, and
   the BIST simulation checks that it never rises before ``mbist_done``. The same bits are
   ``STATUS.MBIST_DONE`` and ``STATUS.MBIST_FAIL``. Each partition's ``MBIST_STATUS`` (address
   ``0x480`` + ``0x100`` p, bit 0 done, bit 1 fail) tells which partition's SRAM failed, and a fail
   with all four partitions passing is in a frame bank or the descriptor queue.
#. Lower ``mbist_en``. The core leaves its BIST reset four ``clk`` cycles later, and the result
   holds until the next BIST or a core reset. The memories hold test patterns, the stored frames are
   gone, and the configuration is back at its reset values.

The details, including a ``mbist_en`` that falls early and a core reset during BIST, are in
*Busiaro-RXB interface*, sections "Collisions and ordering" and "BIST timing and result". The BIST
simulation on the final netlists (``make bist-gates``) runs a clean case and a stuck bit in each
of the nine SRAMs, and checks that every SRAM's memory enables stay low around each change of
``A_BIST_EN``. On T15 with R6 the clean case ends ``BIST PASS`` and each fault ``BIST FAULT
DETECTED``.

Test pins outside test
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Functional use
     - Test use
   * - ``test_mode``
     - Tie to 0
     - 1 in ``shift`` and ``capture``, bypasses the reset synchronizers
   * - ``scan_en``
     - Tie to 0
     - 1 in ``shift``, changed only while all clocks are low
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - Tie to 0
     - Shift clocks of the five groups
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Tie ``scan_in`` to 0, leave ``scan_out`` open
     - Eight scan channels, each through all five groups
   * - ``mbist_en``
     - Tie to 0, or drive from a chip BIST controller
     - Level, high for the whole BIST
   * - ``mbist_done``, ``mbist_fail``
     - Leave open, or read
     - Result, held until the next BIST or a core reset

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout, with the partitions' and SRAMs' own GDS merged in
   * - LEF
     - Abstract for chip placement and routing, with the supply taps on TopMetal2
   * - Liberty, slow (1.08 V, 125 C), typical and fast corners
     - Timing model of the ``func`` mode, one file per corner
   * - Verilog netlist
     - Final netlist with the scan chains stitched, for gate-level simulation and LVS
   * - SPEF
     - Parasitics of the final routing at each corner, as signoff extracted them
   * - SDC, one per mode
     - The block's own constraints for ``func``, ``shift``, ``capture`` and ``bist``

The LEF and Liberty files are written by ``make abstract-top`` from T15's routed database, each
corner in a session of its own with the extraction scaled to that corner as signoff scales it. The
partition's views, which the top read while it was built, were written the same way from R6's
routed database.

What the abstract views leave out or fold in:

- The timing models describe ``func`` only. The test modes have no model, and ``test_mode``,
  ``scan_en``, the scan clocks and ``mbist_en`` have no arcs. Neither have the inputs that the block
  ignores (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wstrb``) and the outputs that
  are always 0 (``s_axil_bresp[0]``, ``s_axil_rresp[0]``). In ``func`` the scan channels are
  modelled on ``clk``. The chip times the test modes with the netlist, the SPEF and the SDC of the
  mode.
- ``write_timing_model`` leaves the OCV derates out of the setup and hold constraints that it writes
  for an input. ``flow/abstract.tcl`` raises each input's constraints by what the derates take from
  that input's worst slack, so the derates are folded into them. On T15 it raised 143 input
  constraints, by up to 0.615 ns at slow, 0.379 ns at typical and 0.249 ns at fast.
- The reset inputs have only a setup arc on their own clock, from the bound on their release, and no
  hold arc.
- The constraints in the timing models are scalar, so they do not follow the slew of the chip's wire
  at an input.
- The top's ``max_clock_tree_path`` for ``clk`` leaves out the partitions' own clock latency
  (T15 at slow: 2.954 ns written, 4.67 ns to the latest register inside a partition, against a
  minimum of 3.335 ns and signoff's mean arrival of 3.938 ns). The model writer chooses the latest
  sink with the partition's latency counted and writes only the top's part of its path (see "Open
  items"). Balance the chip's tree to the table under "Clocks", not to the models.
- The LEF obstructs every layer over the whole outline, as described under "Keep-outs and halos",
  and carries no antenna information for the pins. Antennas on the chip's wires into the block are
  found only by the chip's own antenna check on the merged GDS.

Hand-off package
----------------

``make handoff`` collects the block's views and reports into ``build/handoff/``, one folder for
each level, for ``rxb_demod`` and ``rxb_top``. It runs after ``make signoff`` and reads that build,
and it stops without writing the package if any piece is missing, if a view differs from the file
that the signoff runs judged, or if a simulation log is older than the netlist that it ran on. A
``MANIFEST`` lists every file with its SHA-1 sum.

.. list-table::
   :header-rows: 1

   * - Item
     - Taken from
   * - GDS, LEF, final Verilog netlist
     - The level's routed database and ``make abstract-top`` or ``make abstract-demod``
   * - Liberty at slow, typical and fast
     - The same views
   * - SPEF for each corner
     - The extraction of the level's ``func`` signoff run
   * - SDC for ``func``, ``shift``, ``capture`` and ``bist``
     - One standalone file per mode in ``sdc/``, written by OpenSTA's ``write_sdc`` from the
       level's final database with that mode's constraints (``flow/sta/write_sdc.tcl``), with plain
       numbers in place of the procedures that the constraint files call. The original files, whose
       comments give the reason for every exception, are in ``constraints/``.
   * - Setup and hold reports at slow and fast in every mode, with the worst paths
     - The level's ``func`` signoff run
   * - Static IR drop of each rail in ``func`` and ``shift``
     - The level's two signoff runs
   * - Sum of the two levels' IR drop at 1.25 times the power, against 2%
     - ``scripts/check_ir_sum.py`` on the four signoff runs
   * - Scan shift flush and memory BIST logs on the final netlists
     - ``make shift-final`` and ``make bist-gates``
   * - Signoff verdict and every open item of each level
     - The signoff runs' reports

What to connect
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Connect to
   * - ``adc_clk``, ``adc_rst_n``, ``adc_data_i``, ``adc_data_q``
     - The front end's ADC interface, on the west edge
   * - ``clk``, ``rst_n``
     - Core clock root and the chip's reset for the receiver, on the west edge
   * - ``m_axis_*``
     - The frame sink, an AXI4-Stream slave on ``clk``
   * - ``axil_clk``, ``axil_rst_n``, ``s_axil_*``, ``irq``
     - The control bus, an AXI4-Lite master on ``axil_clk``, and the interrupt controller
   * - Test pins
     - The chip's test controller, or tie-offs as above
   * - VDD, VSS
     - The chip's ring, at all twelve taps

Open items
----------

Both levels pass ``signoff``: R6's and T16's whole runs end SIGNOFF PASS in both power variants,
and flat timing of the whole hierarchy passes on T16. Release 1.2 was made by one ``make signoff``
with ``signoff run --release`` on the top. Each item below has its run record, and its figures
are T15's where not named otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for the chip
   * - Mutants at a release (signoff)
     - T15's whole signoff runs: the design's own testbench catches 26 of 30 drawn mutants against
       26, control 19 of 20, with no margin left. The partition's catches 27 of 30. The survivors
       are listed with the tests tried in *Busiaro-RXB specification*, section "Verification".
     - None on the layout. It is a verification gap.
   * - Test patterns
     - No tester pattern file. The project's own fault simulator gives stuck-at test coverage of
       96.98% for the partition and 96.09% for the top (see "Stuck-at coverage"), for one capture
       of each level on its own, with no pattern for the asynchronous resets or the SRAMs' read
       paths and no transition faults.
     - The chip's pattern generation starts from the netlist and the modes above.
   * - Clock tree path values in the timing models
     - T15, slow: ``min_clock_tree_path`` of ``clk`` is 3.335 ns and ``max_clock_tree_path``
       2.954 ns (rising), against a mean arrival of 3.938 ns in signoff. In a session on the top's
       final database at slow, ``report_clock_latency -include_internal_latency`` without derates
       gives the earliest ``clk`` sink at 3.33 ns (``A_CLK`` of frame bank 0) and the latest at
       4.67 ns, a partition's ``clk`` pin at 2.95 ns plus 1.71 ns inside the partition. The model
       writer picks the latest sink with the partition's own latency but writes only the top's
       part, so the maximum is 1.71 ns short.
     - Balance to the arrivals under "Clocks", not to the models' values. Read the model's
       maximum for ``clk`` as 4.67 ns at slow.
   * - Bench run time
     - The eleven runs' own CPU times add up to 32.9 s in T16's func signoff run and 37.5 s in
       R6's run of release 1.2, under the 40 s that ``signoff`` asks for. The figure follows the
       machine's load, and reached 44 s with eight cores busy.
     - None.
   * - Demodulator model
     - ``make model-report``: the model misses 3 of 1,280 frames at 15 dB in a sweep of the
       input phase, and its sensitivity at 10 dB is one frame lower (151 of 256) than before the
       second frequency estimate. The bench's frames all arrive.
     - None for integration.
