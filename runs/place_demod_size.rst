Partition size and correlator count (P1, P2)
============================================

The first placement of ``rxb_demod`` (P1) ran on an early RTL with eight correlators. The
partition came out far above its plan: synthesis gave about 33,800 cells, and the square core
sized for 56% starting utilization of the scan-inserted netlist was 1,068 um wide. Timing read
-0.40 ns.

The plan asks for the correlator count that comes nearest 16,000 cells. Eight correlators cost
about 5,200 cells and four about 3,200 (yosys, unit alone), so we set ``CORRELATORS`` to 4, the
smallest accepted value. A symbol then despreads in four cycles, which still leaves time: a
partition sees one chip every 14.7 cycles on average. The datapath alone (carrier loop 5,700
cells, timing loop 7,300) is above the plan, so the partition stays at about 26,000 cells
after ABC's buffers are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Correlators
     - 8
     - 4
   * - Synthesized cells
     - about 33,800
     - 26,077
   * - Scan flops
     - 
     - 4,268
   * - Core side
     - 1,048.8 um
     - 967.68 um
   * - Starting utilization
     - 
     - 55.8%
   * - WNS at placement
     - -0.40 ns
     - +0.687 ns

The side of 968 um replaces the plan's 870 um estimate, and the top grows with it. The cell
count is over the plan, but within the limit of 32,000 cells that the specification allows.

The reports of P1 and P2 were overwritten by later runs of the same stages, so this record
quotes no report lines. P1's scan flop count, starting utilization, TNS and hold were not kept
and cannot be recovered.
