KEEP_BAD_FCS as an ECO on release 1.1's top (T16)
=================================================

Release 1.2 adds ``CONTROL.KEEP_BAD_FCS``. We make it as a functional ECO on release 1.1's routed
top (T15), with the partition R6 and its views left as released. T16 is the result: release 1.1's final database with
the patch placed, routed and repaired, every start cell where it was.

The change
----------

The arbiter reads the bit with a frame's first header word into a new register, ``store_frame``,
which takes over from ``fcs_good`` wherever the arbiter decides whether a frame goes into the ring.
``fcs_good`` still fills the descriptor's FCS-good bit, and ``fcs_error`` now also pulses with the
descriptor of a kept bad frame. The register block gets the bit itself, ``keep_bad_fcs``, written
and read back in bit 1 of ``CONTROL``. Both are new flops. Nothing else in the RTL changed.

The start
---------

``make start-top`` exports commit adb85e8 with ``git archive`` into ``build/release_1_1/src`` and
runs that commit's own ``make final-top`` there, so the start comes from committed files only and
never from main's RTL. For T16 it was built from an empty build folder (partition and top) on an
idle machine, in 1 h 56 min to the top's final database. The partition built inside it serves main too:
copied into main's build folder, every stage of main's partition flow reports its inputs
unchanged.

``make start-check-top`` runs signoff's placement, routing, parasitics, slack and record checks on
that database with release 1.1's own configuration, so the record check compares it with T15's
recorded figures. It passed in this build, as in the build before it, and every figure is T15's:

::

    PASS  record       8 of 8 items passed, 0 s
    figures: die_area_um2=8.0536e+06 core_area_um2=7.9308e+06 cell_area_um2=6.6055e+05 wire_length_um=2.7754e+06 period_ns=8.5106 setup_slack_ns=0.10815 hold_slack_ns=0.024415

The patch
---------

``scripts/eco_patch.py`` compares the start's final netlist (``6_final.v``) with main's
synthesized netlist. Registers are matched by name; four flops whose names Yosys numbers
(``u_adc_capture/_275_`` to ``_277_`` and ``u_arbiter/_881_``) came out renamed between the two
synthesis runs and are matched by the nets on their outputs. Every net gets a signature from
4,096 random patterns, and every endpoint near the change is proved with z3.

::

    eco_patch: endpoints: 109 changed (60 of them only on patterns that simulation missed), 2 on new flops, 89 near the change proved equal
    eco_patch: round 1: loads of u_arbiter/_159_ moved to the inverse of current net eco_keep_net_0; 51 -> 5 endpoints differ
    eco_patch: round 2: loads of u_arbiter/_185_ moved to new net u_arbiter/_178_; 5 -> 4 endpoints differ
    eco_patch: 5 endpoint cones copied; patch has 20 cells
    eco_patch: endpoints changed: 109; pins moved: 6; start nets reused: 31; cells added: 20 plus 2 flops; removed: 14
    eco_patch: PASS: 204 endpoints proved, 823 proofs in all

Most of the 109 changed endpoints follow from one net: ``u_arbiter/_159_`` was the old
``!fcs_good`` term of ``take``, and its loads now read ``!store_frame``. Copying every changed
endpoint's cone instead would have cost 348 cells. The patch is the same on the routed start and
on release 1.1's scan netlist.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells
   * - Added
     - 5 ``a22oi_1``, 4 ``o21ai_1``, 3 ``inv_1``, 3 ``nand3_1``, 2 ``nand2_1``, 2 ``nor2_1``,
       1 ``a21oi_1``, and the flops ``u_arbiter/store_frame`` and ``u_axil_regs/keep_bad_fcs``
       (``sdfrbpq_1``)
   * - Removed (dead once the registers read the new cones)
     - 14: 3 ``a22oi_1``, 2 ``buf_4``, 2 ``o21ai_1``, and one each of ``a221oi_1``, ``buf_1``,
       ``inv_1``, ``nand2_1``, ``nand2b_1``, ``nand3_1``, ``nor3_1``. They are listed under
       ``except`` in the top's ``[frozen]`` section.
   * - Pins moved to new nets
     - 6

Each new flop takes clock, reset and scan enable from the nearest start flop of its module that
hangs on the same clock root and whose clock leaf has fewer than 8 sinks, and it goes into that
flop's chain just ahead of it: ``store_frame`` ahead of ``u_arbiter/state[0]`` (50.1 um away,
chain 7, now 638 flops) and ``keep_bad_fcs`` ahead of ``u_axil_regs/enable`` (47.0 um, chain 5,
now 639). The generator's own choice, the nearest flop in its netlist, put ``keep_bad_fcs`` on
``far_clock_016666``, a local clock buffer that the tree stage had placed beside two distant
sinks, so the change stage picks by distance instead.

The change stage on the start
-----------------------------

``make change-top`` (8 threads) took the start's final database, removed its fill, applied the
patch, legalized the new cells with every start cell locked, destroyed the wires of the 73 nets
whose pins changed and routed them again, with antenna repair. It wrote 24 cells (the 20 cells,
the 2 flops and 2 ``sg13g2_antennanp``), removed the 14, and ended at 2,779,629 um of wire
against the start's 2,775,449 um, with no antenna violation. Each new flop takes its clock, its
reset and its scan enable each from the nearest flop of its module whose net on that pin has
room (the same clock root, fewer than 8 sinks):

::

    patch: u_arbiter/store_frame$_DFFE_PN0P_/CLK from u_arbiter/state\[0\]$_DFF_PN1_, 50.1 um away
    patch: u_arbiter/store_frame$_DFFE_PN0P_/RESET_B from u_arbiter/state\[3\]$_DFF_PN0_, 14.8 um away
    patch: u_arbiter/store_frame$_DFFE_PN0P_/SCE from u_arbiter/state\[3\]$_DFF_PN0_, 14.8 um away
    patch: u_axil_regs/keep_bad_fcs$_DFFE_PN0P_/CLK from u_axil_regs/enable$_DFFE_PN0P_, 47.0 um away
    patch: u_axil_regs/keep_bad_fcs$_DFFE_PN0P_/RESET_B from u_axil_regs/irq_enable$_DFFE_PN0P_, 28.7 um away
    patch: u_axil_regs/keep_bad_fcs$_DFFE_PN0P_/SCE from u_axil_regs/settle_count\[1\]$_DFFE_PN0N_, 22.0 um away

An earlier rule asked for room on the clock leaf only and left each new flop's reset net at 9
loads, and one that asked for room on all three nets of one flop found no such flop in
``u_arbiter``.

Repair rounds
-------------

``make eco-top`` then runs three func rounds and one shift round (``ECO_STEP=patch``), each on
the extraction of the database before it. A func round repairs slew, capacitance and fanout,
sizes for setup only where the scaled worst slack is under 0.05 ns, and repairs hold. The region
trees and the port budgets stay as release 1.1 set them. The first round's extraction, scaled to
the slow corner, showed what the patch had left:

::

    ANTENNA_221/A                           1.00    4.90   -3.90 (VIOLATED)
    eco_keep_19/A2                          1.00    4.90   -3.90 (VIOLATED)
    u_axil_regs/_1571_/Y                    1.00    4.89   -3.89 (VIOLATED)
    u_arbiter/_471_/Y                       1.00    1.66   -0.66 (VIOLATED)
    u_adc_reset_sync/_7_/Y                    8      9        (VIOLATED)
    worst slack max -1.034

The fanout of 9 on ``adc_sync_rst_n`` is not the patch's: release 1.1's own final report in the
start build reads the same, and T15's signoff run passed its fanout at 7 of 8 at most. We have
not traced why the two counts differ.

``u_axil_regs/_1571_`` is an ``o21ai_1`` in the channel at x = 1858 um. In the start it drove two
repair buffers on the way to the east strip, and the patch swept them with the old cone, so it
drove the new ``eco_keep_19`` 1.4 mm away by itself. The setup miss (at
``u_axil_regs/cross_read_data[1]``) sits on the same net. Three attempts led to the rounds as
they are:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Two func rounds, the repeater where the loads' region begins (release 1.1's rule)
     - The repeater was placed at the east strip's edge, 950 um from the driver. The second
       round's extraction still read 2.78 ns of slew at ``_1571_/Y``, and its own repeater went
       beside the first, so the shift round's extraction read 3.58 ns. Stopped.
   * - Setup sizing of start cells, legalized with the new cells
     - 4 start cells were sized up. The first try let them move, which the freeze does not allow.
       The round now keeps a resized start cell only where its new size fits where it stands,
       inside its row and over no other start cell, and locks it. A first version checked only the
       core's edge, and ``place11286`` (``buf_8``) came out past the end of its row (DPL-0033
       after routing).
   * - A logic gate more than 300 um from its loads gets its repeater beside it, and a third
       func round judges the second
     - Round 1 put an ``sg13g2_buf_8`` beside ``_1571_``, one after ``eco_keep_19`` and one on
       ``_471_``'s net, gave ``adc_sync_rst_n`` an ``sg13g2_buf_4`` for its farthest load, sized
       one start flop (``u_axil_regs/bus_partition[0]``) in place and took back three resizes
       that did not fit. Rounds 2 and 3 found nothing left to repair (no slew, capacitance or
       fanout miss; setup +0.108 ns, hold +0.057 ns, scaled). The shift round added 2 hold
       buffers, on ``s_axil_awaddr[4]`` and one ``u_axis_out`` FIFO bit.

The router's wire length went from 2,779,629 um after the change stage to 2,779,867 um after the
shift round.

Sign-off of T16
---------------

``make signoff SIGNOFF_RECORD=--record`` on commit c3f6811 ended **24 passed, 0 failed, 0 listed
misses** in 5,728 s of wall time at 15 threads. It built nothing new for either level
(every stage reported its inputs unchanged, the start's floorplan report aside, which was copied
into the build by hand with the command that the commit's ``change-top`` runs) and ran every
signoff run and own check on R6 with T16. The top's two runs recorded their figures, which
commit 8145252 put into ``runs/signoff.csv``.

- The top's func and shift runs end **SIGNOFF PASS** with 34 checks each. ``frozen`` passes on
  placement, ports, pins, pin order and outline against the start, ``equiv`` proves 5,100 of
  5,100 registers and 82 of 82 outputs equal to the resynthesized netlist, and ``rtl`` 5,148 of
  5,148 registers equal to main's RTL.
- The partition's func and shift runs end SIGNOFF PASS with 34 checks each and repeat R6's
  figures (setup +0.124413 ns, hold +0.023876 ns, 25.48 mW in func).
- Own checks: floorplans, chains (8 x 637 to 639 flops at the top), hold share (2.03%, 827
  cells), the scan shift on the assembled final netlists (24,744 bits, 0 wrong) and on the
  partition's (5,101 bits), the memory BIST on the final netlists, shift edges (6.572 ns at slow,
  7.110 ns typical, 7.375 ns fast), IR sum and stuck-at coverage all pass.
  Flat timing of the whole hierarchy passes in every mode: setup +0.1081 ns at slow in func,
  capture and bist and +0.7548 ns in shift, hold +0.0233 ns at fast in every mode.

``frozen`` reports what the patch cost. An instance-by-instance comparison of the two databases,
fill aside, counts 30 cells added: the 20 cells and 2 flops of the patch, 4 repeaters, 2 hold
buffers and 2 antenna diodes. ``frozen`` counts 28, which we take to leave out the diodes.

.. list-table::
   :header-rows: 1

   * - Figure
     - T15 (the start, recorded)
     - T16
   * - Cells added, removed, resized, moved
     - 
     - 28, 14, 1, 0
   * - Nets rerouted
     - 
     - 138
   * - Setup at slow (func, capture, bist)
     - +0.108152 ns
     - +0.108150 ns, the same path in the channelizer's FFT
   * - Hold at fast, func and shift
     - +0.061 ns, +0.024415 ns
     - +0.060 ns, +0.024408 ns
   * - Cell area
     - 660,550 um²
     - 660,839 um²
   * - Wire length (signoff)
     - 2.77545e6 um (as recorded)
     - 2,779,868 um
   * - Power, func and shift
     - 149.287 mW, 124.422 mW
     - 149.304 mW, 124.433 mW
   * - IR drop in func, VDD and VSS
     - 0.658%, 0.659%
     - 0.658%, 0.659%
   * - Worst slew, fanout
     - 0.564 of 0.595 ns, 7 of 8
     - 0.564 of 0.595 ns, 8 of 8 (the clock leaf that ``store_frame`` joined)
   * - Cells after synthesis, stuck-at test coverage
     - 30,017, 96.09%
     - 30,044, 96.09%

The patch does not reach the worst paths, so setup and hold stay within a few femtoseconds of
T15's.

What the chip takes again
-------------------------

The top's GDS, abstract LEF, Liberty at slow, typical and fast, final netlist, SPEF and SDC.
The outline, the pins and their order and every start cell are release 1.1's, so the floorplan
of the chip does not change. The partition's views and GDS are R6's, unchanged.

Not covered
-----------

- The start's floorplan report was copied into this build by hand, once, after ``make signoff``
  stopped at the floorplan check for want of it (the fix, commit c3f6811, copies it in
  ``change-top``). A build from an empty folder has not run that recipe yet.
- ``adc_sync_rst_n`` took a fanout buffer for a count of 9 loads that only the flow's report
  gives, and the reason for the difference is not traced.
- ``scripts/eco_patch.py`` connects a new gate to a start signal at its driver, not at the
  buffered copy of it nearest the gate. Here that left ``_1571_``'s two repair buffers dead, so
  the patch swept them and the repair rounds had to put a repeater back.
