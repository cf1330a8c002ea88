First routed partition (R1)
===========================

R1 took ``rxb_demod`` from its stitched placement (P4) through the clock tree, routing, antenna
repair and fill to ``6_final.odb`` and ``6_final.gds`` with the new stages ``flow/cts.tcl``,
``flow/route.tcl`` and ``flow/finish.tcl``, at 8 threads. The stages were run by hand, one at
a time, so the stamps of ``flow/flow.mk`` do not cover this database yet, and the clock tree
script was changed afterwards (tap buffers renamed), so ``make gds-demod`` will rebuild from the
clock tree.

The tree was built at the slow and fast corners with clusters of 8 and 100 um buffer spacing.
Flops see a mean clock arrival of 2.107 ns at slow and 0.976 ns at fast, spread over about
0.33 ns at slow. The SRAM's clock pin is tapped 0.76 ns early at slow (0.35 ns at fast), as
planned for its hold times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - After the clock tree
     - +0.041
     - +0.489
     - +0.147
     - +0.041
   * - Global route, estimated
     - -0.374
     - +0.526
     - +0.108
     - +0.002
   * - Final, extracted (func)
     - +0.708
     - +0.684
     - +0.135
     - +0.008

Global routing had no overflow (Metal2 63%, Metal3 46%, Metal4 13%, Metal5 2.5%). Detailed
routing took 8 minutes at 8 threads, and its violations went 5519, 1065, 787, 6, 0. Three nets
broke the antenna rule after routing, and 8 more diodes and a reroute cleared them.

``signoff run signoff/rxb_demod.toml --only timing,layout`` then passed routing, antenna,
grid, placement, macros, corners, sdc, constrained and exceptions. It failed on these, each now
a row in ``signoff/pending``:

- hold of -0.002 ns at fast in func (``frm_ready`` into the upload logic), -0.040 ns in shift
  (``mbist_en``), and setup of -0.96 ns and recovery of -0.235 ns in capture, because the flow
  repairs only the func mode;
- the lockup latches, tapped early for the ``scan_out`` budget, arrive 1.04 ns ahead of the mean
  at the ports, against 0.5 ns. The fix belongs in stitching (a latch next to its pin);
- SRAM outputs ``A_DOUT[21]`` and ``A_DOUT[23]`` drive 79 and 65 fF against 64 fF, and 64 ports
  have no buffer;
- nine clock tap nets read back without parasitics, and power and IR could not run, because each
  tap buffer had its net's name. The clock tree script now names the buffers apart.

Not run: DRC and LVS on the GDS, and the function and logic groups on the final netlist.

R1's own reports were overwritten when R2 was built. The sign-off lines that led to each change
are quoted in :doc:`signoff_demod`.
