Scan-stitched placements (P4, T6)
=================================

P4 and T6 are the first runs of both levels that went through scan stitching. They ran on the RTL
of commit 4b69d5f, which came after the demodulator's acquisition changes and opens each clock
gate while its reset is asserted, so that gated registers reset from any start state. They place
the same floorplans as P3 and T5, and then stitch the chains by location, with lockup latches
between the scan groups.

Setup held at both levels, and what these runs decided was the chain layout. The partition's scan
flops fit in 8 chains of 533 or 534 flops and the top's in 8 chains of 637 or 638, all under the
700-flop limit. The scan shift simulation passed through every chain at both
levels. These two databases then became the starting points of the first routed runs, P4 for R1
and T6 for T7.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
     - T5
     - T6
   * - Setup WNS at placement
     - +0.525 ns
     - +0.531 ns
     - +0.059 ns
     - +0.242 ns
   * - Hold before repair
     - -0.505 ns
     - -0.512 ns
     - -0.209 ns
     - -0.226 ns
   * - Area, utilization
     - 538,268 um², 57.5%
     - 539,230 um², 57.6%
     - 4,893,864 um², 69%
     - 4,897,870 um², 68.8%
   * - Top's own standard cells
     - 
     - 
     - 599,817 um²
     - 603,823 um²
   * - Chains
     - 
     - 8 x 533 to 534
     - 
     - 8 x 637 to 638

Other figures of the same runs, as the README of commit 4dcb620 gives them: the partition
synthesized to 27,524 cells and started at 55.92% utilization (scan-inserted netlist and SRAM over
the 967.68 um core) in a die of 990.72 x 990.36 um, and the top's own logic synthesized to
30,024 cells in a die of 3294.24 x 2196.18 um.

The placement and stitching reports of both runs were overwritten by later builds of the same
stages, so this record quotes no report lines. The figures above come from the run table and the
README as they were committed with these runs.

Not checked at these runs: hold, which no stage had repaired yet, the clock trees and routing.
The top read the partition's abstract from its placed database, so T6's timing is an estimate.
