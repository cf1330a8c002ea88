First routed top (T7)
=======================

T7 took ``rxb_top`` from its stitched placement (T6) through the clock tree, routing, fill and
stream-out, on the partition views written from the routed partition. The stages ran at 8
threads. The clock tree stage was finished by hand after its last legalization failed (see
below), so the stamps of ``flow/top.mk`` do not cover this database, and ``make cts-top`` will
build the tree again.

The partition views are R2's, and the stage scripts were the generic ones as they stood before
R2's partition changes were merged with the top's hooks. A rebuild from a later commit also
buffers the top's SRAM outputs and places the lockup latches beside the partitions' scan inputs,
so it will not repeat T7 exactly.

Clock tree
----------

The tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only, with buffers every 200 um.
The rows left in the vertical channel are 10 um wide, and ``sg13g2_buf_16`` (12 um) placed
there by the tree builder could never be legalized. At the default spacing of 100 um the
trunks from the hub to the die's edges put the flops 4.7 ns behind ``clk``'s pin at slow.
Nineteen clock gates that placement had left in the channels or the margins, up to 820 um
from their registers, were moved to their registers' centroid before the tree.

Balancing is done in ``flow/rxb_top/cts_hook.tcl`` after the tree builder's own latency
balancing (177 delay buffers). The partition view gives a latency of 1.806 ns at slow
(``max_clock_tree_path``), so each partition clock pin is aimed 1.806 ns ahead of the top's
mean flop arrival. At fast the partitions' flops then come about 0.1 ns ahead of the top's,
since the view's latency there is 0.825 ns. The partitions were late, so the top's root got 8 buffers and
``u_demod3`` got 2. ``axil_clk`` got 32 buffers to reach ``clk``'s insertion delay.

.. list-table:: Arrivals after balancing, in ns
   :header-rows: 1

   * - Corner
     - ``clk`` flops (mean)
     - ``axil_clk`` flops (mean)
     - Partition pins
     - Partition latency (view)
   * - slow
     - 6.211
     - 6.118
     - 4.349 to 4.447
     - 1.806
   * - fast
     - 3.076
     - 2.934
     - 2.105 to 2.159
     - 0.825

The five scan clocks run from the south pins to the hub through matched chains of four
``sg13g2_buf_4``, held as placed. The SRAM clock pins were tapped about 0.7 ns ahead of the
mean, as in the partition.

Timing at the clock tree stage (func, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - Before repair
     - -0.742
     - -5.52
     - -2.078
     - -466.4
   * - After repair
     - -0.551
     - -1.6
     - -1.119
     - -17.9

The setup miss left is ``u_demod0/scan_in[5]``, a lockup latch's half-cycle path into the
partition. Hold repair stopped with 113 buffers, because most of the remaining endpoints
(``A_BIST_ADDR`` of the frame buffer banks among them) have no setup slack to give. The final
legalization failed on three long-wire buffers that repair had left over a partition, more
than 100 rows from a free row. The stage now legalizes with a displacement of up to 1000 um
across and 500 um up, and this database was legalized that way in a separate session.

The hold repair of the shift, capture and bist modes (``flow/rxb_top/mode_hold.tcl``, one
session each) was not run on this database for lack of time.

Routing
-------

Each partition input and each gate that a partition drives got an ``sg13g2_antennanp`` beside
it before global routing (500 diodes), from ``flow/rxb_top/route_hook.tcl``.

Global routing with the stock layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
ended after 50 extra iterations and 25 minutes with 11,214 overflows, almost all inside the
partitions' outlines. The partition abstract obstructs Metal1 to TopMetal1 over its whole
area, so every net between the west and east strips has to pass through the 80 um margins or
the 30 um channels, and a derated Metal3 did not hold them. The top now sets 0.3, 0.15, 0.1,
0.05 and 0.1 on Metal2 to TopMetal1, which routed with no overflow:

.. code-block:: text

   Layer      Resource   Demand   Usage (%)   Overflow
   Metal2       536334   126015      23.50%          0
   Metal3       809518   182946      22.60%          0
   Metal4       698432    55972       8.01%          0
   Metal5       948419    86671       9.14%          0
   TopMetal1    120872     2528       2.09%          0
   Total wirelength: 4051555 um

Global routing took the functional setup slack to -1.420 ns (``u_channelizer/u_fft/u_stage3``)
and hold to -0.639 ns at fast, with placement parasitics replaced by estimates from the
routes.

Detailed routing went 18,465, 4,819 and 3,814 violations over its first three iterations,
at 4 to 8 minutes each, far slower to converge than the partition (5,519 after the first).
The partitions' abstracts obstruct their pins too (the obstruction on Metal4 reaches over the
pin shapes), which is the likely cause, but it was not checked. To reach a GDS before the
deadline, routing was restarted from ``5_global_route.odb`` in a session of its own and
stopped after two iterations, so ``5_route.odb`` still holds the router's violations and had
no antenna repair after detailed routing. ``flow/route.tcl`` itself runs the router to the
end.

Final database and sign-off
---------------------------

Fill, extraction and stream-out ran with ``flow/finish.tcl`` and the ``gds-top`` recipe. The GDS
holds the partition's routed GDS and both SRAMs' GDS. The flow's own extracted timing in func
read setup -0.816 ns (TNS -14.9 ns) and hold -0.491 ns.

``signoff run signoff/rxb_top.toml --only timing,layout`` took 11 minutes at 8 cores; its
verdict is FAIL, so nothing is signed off. ``--only drc,lvs`` ran beside it. Run for run,
these checks passed: placement, macros, grid, corners, parasitics, sdc and exceptions. The
misses, each now a row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - func setup -1.366 ns, hold -0.419 ns; shift setup -14.95 ns, hold -4.25 ns
     - setup in the FFT multiplier, hold on scan data pins, ``mbist_en`` and the
       ``adc_clk`` to ``axil_clk`` Gray code in shift; test modes not repaired
   * - clocks
     - ``clk`` port registers 0.607 ns off the mean (0.5), ``scan_clk_top`` 3.38 ns (1.2);
       clock slew 313 ps at typical (150)
     - ``adc_clk`` flops share ``scan_clk_top`` in shift but sit on a shorter tree
   * - electrical
     - SRAM ``A_DOUT`` loads up to 100 fF (64), fanout 32 on ``clkbuf_0_axil_clk_top`` (8)
     - no SRAM output buffers at the top; the ``axil_clk`` root after its delay chain
   * - constrained
     - 29 or more scan data paths each way between ``adc_clk`` and the core clocks
     - the false paths on SCD pins that this run read removed the crossing bound; the SDC now
       bounds them by ``set_max_delay -ignore_clock_latency`` with a hold false path instead
   * - routing, antenna
     - 1,757 shorts, about 2,100 spacing markers; 46 antenna nets (ratio up to 274)
     - the router stopped after two iterations
   * - power, ir
     - no figure
     - the workload fails on the final netlist (descriptor FCS bit clear at 451851 ns)
   * - drc, lvs
     - not run
     - the partition has no whole sign-off run, which the macro entry names

Not run in this sign-off: the function, logic and project groups, the deck checks proper, and
the shift variant. A whole run of every check on this database was started afterwards.

Workload on the final netlist
-----------------------------

The workload's failure on the final netlist (every descriptor read as 0) came from the clock
tree stage. ``tap_early`` took any trunk buffer that carried a ``clk`` arrival, and for the
descriptor queue and frame bank 0 it chose ``clknet_1_1_0_u_channelizer/u_pfb/line_clk``, a
branch behind the channelizer's delay-line clock gate, which opens at the ADC rate. A probe on
the macro pins showed 10 of 15 descriptor writes and 6 of 15 reads clocked. Moving both macros'
clock pins to the ungated ``clk_top`` in the simulated netlist clocked every access, and 15 of
16 frames came through; the channel 7 frame is still missed there, because the channelizer's
output on the netlist differs from the RTL's from the fourth sample on. That difference is not
explained yet.

``flow/cts.tcl`` now records the root net of each SRAM's clock before it takes the pins off the
tree, offers ``tap_early`` only trunk buffers under that root, and stops the stage when a tap
ends elsewhere. On T7's database the new check reads ``u_channelizer/u_pfb/line_clk`` for taps
0 and 1 and ``clk_top`` for the other three, so it would have stopped this run. The top has not
been rebuilt with it.

Flat timing
-----------

``make flat-timing`` on T7 with R2's netlist and SPEF in each partition instance, every net
annotated:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow
     - -0.816
     - -18.08
     - -0.491
     - -23.56
   * - func
     - fast
     - +0.114
     - 0
     - -0.201
     - -9.90
   * - shift
     - slow
     - -14.657
     - -71.28
     - -4.139
     - -347.34
   * - shift
     - fast
     - -10.604
     - -10.60
     - -1.837
     - -150.01
   * - capture
     - slow
     - -0.910
     - -65.34
     - -0.491
     - -23.56
   * - capture
     - fast
     - +0.114
     - 0
     - -0.201
     - -9.90

The bist mode's sessions had not finished when this record was written. The own shift-edge
check on the same files reads 2.742 ns between ``scan_clk_top`` and ``scan_clk_p0`` at slow
(limit 6 ns), and the hold buffers take 5.61% of the top's cell area.

