Busiaro-RXB integration notes
=============================

``rxb_top`` is delivered as one hard block that contains its four demodulator partitions. It needs
three functional clocks, three resets, a 1.2 V supply from the chip's ring, and the test pins
routed to the tester. Ports, registers and formats are defined in *Busiaro-RXB interface*.

Views
-----

The Makefile builds all views from a clean checkout. The chip team gets, for ``rxb_top``:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout, partitions included
   * - LEF
     - Abstract for chip placement and routing, with the supply pins on TopMetal2
   * - Liberty, slow (1.08 V, 125 C), typical and fast corners
     - Timing model, one file per corner, each written in a session with that corner alone
       (``make abstract-top``), from the extraction with the corner's capacitance scale
   * - Verilog netlist
     - Final netlist with scan chains stitched, for gate-level simulation and LVS
   * - SPEF
     - Parasitics of the final routing, per corner
   * - SDC, one per mode
     - The block's own constraints for ``func``, ``shift``, ``capture`` and ``bist``

The partition's views exist as well, but are needed only to rebuild the top. Each of its
Liberty files is written in a session with that corner alone, from the extraction with the
corner's capacitance scale (12% more at slow, 12% less at fast). ``write_timing_model`` leaves
the OCV derates out of an input's setup and hold constraints, so each of those is raised by what
the derates take from the input's worst slack in the partition.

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
     - ``clk`` divided by two from the same root, rising edges aligned with every other ``clk``
       rising edge at the block's pins
   * - ``adc_clk``
     - 12.5 ns
     - West
     - From the front end, asynchronous to ``clk``
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - 40 ns
     - South, middle
     - From the tester in shift, rising at 0, 8, 16, 24 and 32 ns, held low otherwise

The ``axil_clk`` to ``clk`` crossing is synchronous and timed without synchronizers. The block is
timed with the two clocks aligned at its pins, so any skew between the ``clk`` and ``axil_clk``
pins, which are on opposite edges, must be counted in the chip's own timing of that crossing. The
``adc_clk`` crossing is an asynchronous FIFO and puts no constraint on the phase of ``adc_clk``.

Port budgets
------------

External delays are given against the port's clock at the block's pins, maximum and minimum.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Delay
   * - ``adc_data_i``, ``adc_data_q``
     - ``adc_clk``
     - in
     - 5.0 ns, min 0
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk``
     - out
     - 4.3 ns, min 0
   * - ``m_axis_tready``
     - ``clk``
     - in
     - 3.4 ns (40%), min 0
   * - ``s_axil_*``
     - ``axil_clk``
     - in and out
     - 8.5 ns, min 0
   * - ``irq``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     - out
     - 3.4 ns (40%), min 0
   * - ``scan_in``
     - ``scan_clk_top``
     - in
     - 16 ns (40%), min 0
   * - ``scan_out``
     - ``scan_clk_p3``
     - out
     - 10 ns (25%), min 0
   * - ``rst_n``, ``axil_rst_n``, ``adc_rst_n``, ``mbist_en``
     - none
     - in
     - Asynchronous, synchronized inside
   * - ``test_mode``, ``scan_en``
     - none
     - in
     - Static during a pattern

All ports are timed with an ``sg13g2_buf_2`` driver and a 15 fF load. Each chain ends in a lockup
latch that opens on the falling edge, so ``scan_out`` changes half a period after its clock rises
and keeps 25% of the period outside. Outside scan shift the scan channels run on ``clk``:
``scan_in`` is timed at 3.4 ns (40%) and ``scan_out`` at 2.1 ns (25%).

Resets and start-up
-------------------

Assert ``rst_n``, ``axil_rst_n`` and ``adc_rst_n`` together at power-up, with the clocks running.
They may be released in any order. Each domain leaves reset within three edges of its own clock
after its reset input rises, and software sees the core's state in ``STATUS.CORE_RESET``. Each
reset may later be asserted on its own. What the block does then is specified in *Busiaro-RXB
interface*, section "Reset behaviour".

Software starts the receiver like this:

#. Poll ``STATUS`` until ``CORE_RESET`` reads 0.
#. Write ``CHANNEL_ENABLE`` if fewer than sixteen channels are wanted, and the partition gains
   through the broadcast window if their reset values don't suit.
#. Write ``IRQ_ENABLE`` to 1 if the interrupt is used.
#. Write ``CONTROL`` to 1.

After a core reset or a BIST the configuration is back at its reset values, and the same sequence
must run again.

Test pins
---------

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

Capture runs on the functional clocks at speed, so the tester must drive ``clk``, ``adc_clk`` and
``axil_clk`` in capture. A BIST discards the stored frames.

Power
-----

Supply enters on TopMetal2 at three VDD and three VSS taps on each of the north and south edges,
one VDD and VSS pair above each of the block's three vertical trunks (west strip, central channel,
east strip). Connect all twelve taps to the chip's ring. The block's own grid, from the taps to
the cells, may drop 2% per rail at 1.25 times its workload power (1.0% in its top and 1.0% in its
partitions), so the drop in the chip's ring must be budgeted on top of that. The block has no
isolation, level shifters or switched domains.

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
