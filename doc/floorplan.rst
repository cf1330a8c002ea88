Busiaro-RXB floorplan
=====================

The block is hardened in two levels. The partition ``rxb_demod`` is placed and routed once and
used four times, and the top ``rxb_top`` places the four copies as a 2x2 block between a west
strip for the ADC side and channelizer and an east strip for the frame buffer and the bus
interfaces. Data flows from west to east. The sizes below are derived from the planned cell counts
and are estimates. The first synthesis with scan flops replaces the planned figures with measured
ones, the run records hold them, and the outline is fixed at RTL freeze.

Partition
---------

The partition is square. Its side comes from a starting utilization of 56%, counted as the
standard cells of the scan-inserted netlist (all flops already scan flops, before any buffering or
repair) plus the SRAM, over the core area.

.. list-table:: Partition side, planned figures
   :header-rows: 1

   * - Item
     - 3,000 flops
     - 4,000 flops
   * - 16,000 cells at about 20 um² (flops at 49 um²)
     - 320,000 um²
     - 320,000 um²
   * - Scan flops, 64 um² instead of 49 um²
     - 45,000 um²
     - 60,000 um²
   * - 256x32 SRAM, 416.64 x 118.78 um
     - 49,488 um²
     - 49,488 um²
   * - Total
     - 414,488 um²
     - 429,488 um²
   * - Core area at 56%
     - 740,158 um²
     - 766,944 um²
   * - Side
     - 860 um
     - 876 um

We plan with a side of 870 um. Sizing from the netlist before scan would have given about 810 um
and a real starting utilization of 62 to 65%. The unit estimates in
*Busiaro-RXB demodulator*, section "Size and timing", already put the datapath alone above
16,000 cells, and the partition will probably come out larger. The side grows with the square root
of the area. At 20,000 cells, for example, the same arithmetic gives 940 to 955 um, and the top's
height grows by twice the difference.

The SRAM sits flush in the north-east corner in R0, with its pins (the bottom edge in R0) facing
the logic. The signal pins are on the north edge, the samples at its west end, and the clock pin
is at the middle of the south edge. The carrier and timing loops fill the north-west. The
correlator bank takes the widest region, in the south half, where no SRAM blocks Metal1 to Metal4.
The frame assembler and the upload logic sit under the SRAM, next to their pins. The partition
routes on Metal1 to Metal5.

Top outline
-----------

The top is a 3:2 rectangle, wider than tall. Its height is set by the partitions and the channels
between them, and its width follows from the ratio. The die adds a margin of a few rows and sites
around the core, and the macros keep a 10 um halo.

.. list-table:: Top outline, planned figures
   :header-rows: 1

   * - Item
     - Size
   * - North routing margin
     - 80 um
   * - Two partitions and the central channel, 870 + 30 + 870
     - 1,770 um
   * - South routing margin
     - 80 um
   * - Core height
     - 1,930 um
   * - Core width, 1.5 x height
     - 2,895 um
   * - Partition block and two 20 um gaps to the strips
     - 1,810 um
   * - East strip, SRAM column 10 + 416.64 + 20 + 64.36 + 10
     - 521 um plus its logic
   * - West strip, the remainder
     - about 500 um

The north row of partitions is placed R0 and faces its signal pins to the north margin. The south
row is mirrored (MX) and faces the south margin. Each margin therefore carries the sample, frame,
register and test wires of two partitions from the west strip to the east strip, about 260
signals. Metal3 and Metal5 run horizontally at a 0.42 um pitch, so an 80 um margin holds 2 x 80 /
0.42 = 381 tracks, and the margin wires take about 68% of them. The channels between partitions
are 30 um, the most that the requirements allow. They carry the supply trunks, the scan hops and
the clock hub.

The east strip holds the four 512x32 banks (416.64 x 191.34 um each) in one column as two facing
pairs, bank 0 R0 over bank 1 MX and bank 2 R0 over bank 3 MX, each pair with its pins toward a
shared channel. The 64x64 descriptor SRAM (784.48 x 64.36 um) is turned R90 and stands beside the
column. With 40 um pin channels the banks stack to 4 x 191.34 + 2 x 40 = 845 um, a little taller
than the 784 um of the turned SRAM. With their halos the macros fill one band 521 um wide. Laid
flat, the descriptor SRAM alone would make the strip 804 um wide. The arbiter, stream, registers
and BIST logic take the rest of the strip, which is widened until they fit at 60%.

The west strip holds the ADC capture, the FIFO and the channelizer. It must not exceed 60%
starting utilization, measured on the synthesized channelizer. At about 500 x 1,930 um it offers
0.97 mm², room for about 580,000 um² of cells. The plan's review put the channelizer's flops and
multipliers alone at about 195,000 um², and the strip should have room to spare. If the
synthesized channelizer comes out larger, the outline grows and keeps its 3:2 ratio.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``adc_clk``, ``adc_rst_n``, ``adc_data_i``, ``adc_data_q``, and ``clk`` and ``rst_n`` beside them
   * - East
     - ``m_axis_*``, ``axil_clk``, ``axil_rst_n``, ``s_axil_*``, ``irq``
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``, and the five scan clocks side by side at the middle

Measured outline
----------------

The outline is fixed from the RTL of the freeze. The partition's scan-inserted netlist (run R3,
31,800 cells after synthesis, 4,821 scan flops) has 540,363 um² of standard cells and the SRAM
adds 49,488 um², so 56% starting utilization gives a square core of 1028.16 um after rounding to
the rows and sites (55.80%) and a die of 1051.20 x 1050.84 um. That core is now a fixed number in
the partition's floorplan script. A later netlist keeps it, and its starting utilization is
reported and held to 55 to 57% by the floorplan check. The last change of the demodulator (run
R4, 31,724 cells) gives 55.85%. The top then comes out at 3475.68 x 2317.14 um, a 3:2 rectangle,
with a west strip 633.2 um wide and an east strip 650.9 um wide (run T8).

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Partition cells after synthesis
     - 16,000
     - 31,724 (R4)
   * - Partition core side
     - 870 um
     - 1028.16 um (fixed)
   * - Partition die
     - 
     - 1051.20 x 1050.84 um
   * - Top die
     - about 2,900 x 1,940 um
     - 3475.68 x 2317.14 um
   * - West strip, starting utilization
     - at most 60%
     - 25.9% (T8)

The west strip is much emptier than its limit because the 3:2 outline, set by the partitions'
height, leaves more width than the channelizer needs.

Clock tree
----------

``clk`` enters on the west edge and runs along the central horizontal channel to the clock hub at
the crossing of the channels. The five scan clocks enter at the middle of the south edge and run
up the central vertical channel to the same hub as a matched bundle. The hub holds all the clock
muxes, one for each partition and three for the top's ``clk``, ``adc_clk`` and ``axil_clk``. From
there four equal trunks of about 450 um reach the partitions' clock pins, each at the middle of
the partition edge that faces the central channel, and two trunks reach the west and east strips.
A scan clock and its functional clock share all buffers after the mux, which keeps the groups'
shift edges together. Each partition's insertion delay comes from its timing view, and the top
balances its own flops to the partition flops behind each boundary.

The SRAMs' hold times at ordinary slews (0.1 to 0.2 ns) are about 0.8 to 0.9 ns on the address
pins at the slow corner and about 0.4 ns at the fast one, and they grow with slower input
transitions. That is more than a flop's clock-to-output of about 0.3 ns. Each SRAM clock pin is
therefore tapped about 0.7 ns ahead of the flops that drive it, at both levels. The read paths
gain that time. The paths into the SRAM lose it, which is why their registers are placed next to
the macro.

``axil_clk`` enters on the east edge and also passes through the hub. Its tree is built to
``clk``'s insertion delay at the crossing registers, which keeps the hold padding of the
synchronous ``axil_clk`` to ``clk`` paths small. Note that ``adc_clk`` makes a round trip from the
west edge to the hub and back, so the ADC input registers see about 3 mm of clock route against a
0 ns minimum input delay. The hold fix on those 20 inputs is small and counts against the hold
budget below.

Shift-edge stagger
^^^^^^^^^^^^^^^^^^

The scan clocks rise 8 ns apart at the tester (40 ns over five groups). The requirements ask for
at least 6 ns between the shift edges of any two groups at their flops, so the arrival of the five
groups' shift edges may spread by at most 8 - 6 = 2 ns, at every corner with derates. A scan clock
route that is 1 mm longer than another costs about 0.7 ns at the slow corner, which is why the
muxes sit together in the hub rather than at each partition's pin.

Hold buffers
^^^^^^^^^^^^

Hold buffers must stay under 8% of the cell area at each level. With the planned 16,000 cells at
about 20 um² that is about 26,000 um² per partition, roughly 1,600 delay cells of 16.3 um²
(``sg13g2_dlygate4sd3_1``). Without the early SRAM clock taps, the SRAM inputs alone would need
two delay cells on each of several hundred pins. Hold between shift groups is handled by the
lockup latches, not by buffers.

Scan chains
^^^^^^^^^^^

Each group has 8 chains of at most 700 flops, which limits a group to 5,600 scan flops. The
planned 3,000 to 4,000 flops of a partition give 375 to 500 flops a chain. The top's flop count
comes from its first synthesis. Each chain ends in a lockup latch (``sg13g2_dllrq_1``), 40 in all.

Power grid
----------

The partition has Metal1 rails along the rows, Metal5 straps that cross the SRAM's Metal4 supply
pins, and TopMetal1 straps, which are the partition's supply pins. The top adds horizontal
TopMetal2 straps over the whole block, joined to the partitions' TopMetal1 pins by vias only.
Vertical TopMetal1 trunks in the west strip, the central channel and the east strip carry the
current from the taps to the middle rows. Supply enters from the chip's ring at three VDD and
three VSS taps on TopMetal2 on each of the north and south edges, one pair above each trunk.

IR-drop budget
^^^^^^^^^^^^^^

The requirements allow a static drop of 2% per rail at 1.25 times the workload's power. The drop
of the top's grid and the drop inside a partition add, so the limit is shared as 1.0% for the top
and 1.0% for the partition. Static drop is linear in current, so 1.0% at 1.25 times the power is
1.0 / 1.25 = 0.8% at the workload's own power, which is what each level is checked against. At the
slow corner's 1.08 V, 0.8% is 8.6 mV. The functional workload (all sixteen channels receiving
during readout) and the shift workload (all chains shifting random data with the clock gates open)
are checked separately.

For a first sizing of the TopMetal1 trunks (0.021 ohm per square), take a trunk of width W fed
from both ends, with its current I drawn evenly over the height H = 1,930 um. Its drop at the
middle is rho x H x I / (8 x W). For 8.6 mV, W / I must be at least 0.021 x 1,930 / (8 x 0.0086) =
0.59 um per mA. A trunk that carries 20 mA, for example, needs about 12 um of width per rail, and
a VDD and a VSS trunk of that width still fit in the 30 um central channel. This spends the whole
budget on the trunk, and the real widths are set with margin once the power check gives the
workload current.

The first routed top (run T8) had 3 um trunks and 6 um straps. It dropped 1.61% on VSS at its
150 mW, and even the average drop was 1.15%, so most of it came from the long vertical path
through the thin trunks. The trunks are now 10 um wide, in VDD and VSS pairs every 75.6 um, which
takes a quarter of TopMetal1 in the strips, and the TopMetal2 straps are 20 um wide. Our own
OpenROAD static analysis of T8's placement, with the top's power spread evenly over its cells,
puts the worst drop of the new grid at a third of the old one. That estimate is not the sign-off
figure. Signoff's own check of the first top routed with this grid (run T10) gives 0.481% at the
workload's 150.2 mW and 0.397% in scan shift, both under the 0.8% share. Every strap stays under 35 um, the width above which the kit's
rules ask for slits, and the trunks stop at the partitions' outlines.

The straps' offset puts the gap between two of them in the middle of the channel between the
partition rows, so that a strap of each net reaches into that channel. With T10's offset only
a VDD strap did, and pdngen added a 2.5 um VSS strap 4.09 um from it, where the kit wants 5 um
beside lines over 5 um wide over a run of 50 um (TM2.bR). The supply taps sit on a 10 nm grid.
With these (run T12), the deck finds no marker, and the drop is 0.46% at 150.0 mW and 0.39% in
scan shift.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - Partition starting utilization
     - 56%
     - ``scripts/check_floorplan.py``
   * - West strip starting utilization
     - at most 60%
     - ``scripts/check_floorplan.py``
   * - Channels between partitions
     - at most 30 um
     - ``scripts/check_floorplan.py``
   * - Pin sides, macro orientation, routing layers
     - as above
     - ``scripts/check_floorplan.py``
   * - Static IR drop per rail, each level
     - 0.8% at the workload's power
     - sign-off power grid check, both workloads
   * - Shift-edge separation between groups
     - at least 6 ns
     - shift-edge separation script, slow and fast corners
   * - Hold buffers
     - under 8% of cell area
     - hold-buffer share script
   * - Chains
     - 8 per group, at most 700 flops, lockup latch at each end
     - ``scripts/check_chains.py``
