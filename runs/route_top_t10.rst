Top on the guarded partition (T10)
==================================

T10 built ``rxb_top`` from its sources to GDS around R6 (:doc:`route_demod_r6`), the partition
rebuilt on the guarded carrier RTL, with ``make gds-top`` at 8 threads. The stages up to the
test-mode hold repair ran on the flow of commit 589a7f5, routing and the ECO
stage with the repair fix of commit 78bb1b3, and the final stage with the net rename of commit
231c59c. Against T8 it adds buffer trees for the test controls ahead of the clock tree, a buffer
beside each far clock sink, the wider power grid, repair against the global routes, and the ECO
stage in func and shift. ``scan_out`` keeps 25% of the shift period outside the block.

Clock tree
----------

The test controls got 942 buffers on ``scan_en``, ``test_mode`` and ``mbist_en``, and the far
clock sink step added 10 buffers. Func hold repair added 407 buffers and the shift mode's 107
(91 endpoints). Capture and bist needed none.

.. list-table:: Clock arrivals after balancing, estimated wires, in ns
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``axil_clk`` mean
     - ``adc_clk`` mean
     - Partition clock pins
   * - slow
     - 3.933
     - 3.896
     - 3.915
     - 2.799 to 2.922
   * - fast
     - 1.991
     - 1.997
     - 2.130
     - 1.404 to 1.474

Routing
-------

The first routing run stopped in the repair at global route. Repair had sized a wire buffer in
the vertical channel up to ``sg13g2_buf_16``, which is 12 um wide, and the channel's rows are
10 um, so it could not be legalized::

    [INFO DPL-0035]  wire15197
    [ERROR DPL-0036] Detailed placement failed.

The repair at global route and the ECO now leave that cell out. Global routing then ended with no
overflow at 12.3% of the resources and 3.53 m of wire. Its repair took the slew misses from 135
to 36 pins, setup from -0.453 to +0.106 ns, and hold from -0.694 to -0.109 ns (84 endpoints,
RSZ-0064 on the rest)::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.453 |     -305.9 |       -2.9 |     22 | u_channelizer/u_fft/u_multiply/partial_low_ir\[18\]$_DFF_PN0_/D
    final |       0 |      13 |       14 |      0 |     5 |    +0.0% |    0.106 |     -303.6 |        0.0 |      1 | u_demod2/scan_in[1]
    [WARNING RSZ-0062] Unable to repair all setup violations.

One endpoint (``u_demod2/scan_in[1]``) stayed under the repair's margin of 0.2 ns. The first
attempt, with ``sg13g2_buf_16`` still allowed, had reached +0.205 ns before its legalization
failed. Most of the hold misses were on
``u_axil_regs/rdata_in``, whose clock reaches the south margin through a long leaf wire (below).

The detailed router went from 19,611 violations to 0 in 16 iterations, with 2.80 m of wire.
Antenna repair found 90 nets, then 5 and 3, and left 2 in the channelizer's distribution buffers
(``u_channelizer/u_dist/place12183`` and ``place12187``, Metal2 ratios 583 and 407 against 200).
The antenna rounds of the ECO stage then found 2 nets, then 1, and ended with none.

The func ECO read setup +0.330 ns and hold +0.051 ns from the nominal extraction, both inside
its margins, so it changed no cell. 34 pins stay over the 1 ns slew limit (up to 1.20 ns) and
three nets over the fanout limit, because the func ECO only resizes. The shift ECO took hold
from -0.159 ns (43 endpoints) to +0.051 ns with 39 buffers.

One of the shift hold buffers went on the ``m_axis_tvalid`` output, whose port shares a net with
``m_axis_tkeep[0]``. The driver's side kept the net name ``m_axis_tvalid``, and the written
netlist then read ``assign m_axis_tvalid = m_axis_tkeep[0]`` beside the buffer, a loop that
signoff's structure and equiv checks reported. The final stage now renames such a net, and it
was run again.

Long clock leaf wire
--------------------

At global route the leaf buffers ``clkbuf_leaf_60`` to ``clkbuf_leaf_63`` of the top's register
tree saw 2.1 ns of slew. Their driver, ``clkbuf_4_1_0``, was legalized into the horizontal
channel at (1304, 1153) um, and the leaves sit in the south margin at y = 64 to 76 um, so the
wire runs round ``u_demod3``. The far-sink step skips buffers, so it did not catch them.

One fix was tried at global route in run T11 (:doc:`route_top_t11`), which split the hub's
middle region between the margins. It made hold worse and was not adopted.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold buffers (``make check-hold-share``)
     - top 1.63% of the standard-cell area (654 delay cells); partition 0.88% (344)
   * - Chains (``make check-chains``)
     - partition 8 x 604 to 605 flops, top 8 x 637 to 638
   * - Shift edges (``make check-shift-edges``, the top's extracted corners)
     - at least 6.714 ns apart at slow, 7.173 ns at typical, 7.415 ns at fast
   * - Scan shift on the final netlists (``make shift-final``)
     - passes: 5,101 bits through the partition, 24,746 through the assembled top
   * - Memory BIST on the final netlists (``make bist-gates``)
     - passes: all nine SRAMs pass, and a stuck bit in each is reported
   * - Flat timing (``make flat-timing``, each level's extracted corners from its signoff run)
     - func, capture and bist: setup -0.099 ns at slow (4 endpoints, -0.229 ns in all) and hold
       -0.020 ns at fast (8 endpoints); shift: +2.595 ns setup and +0.137 ns hold at slow,
       +0.009 ns hold at fast

The flat setup miss that the top alone does not show is the top's scan data into
``u_demod2/u_store/g_header[3].time_value[18]`` (SCD), and the hold misses are the partitions'
input registers (``u_in/in_valid`` and ``in_i``, ``in_q``), which the partition view times
against its own clock latency rather than the tree's.

Sign-off of T10
---------------

``signoff run signoff/rxb_top.toml -j 8`` at commit 231c59c's flow, on T10 with R6 inside. It
was still running its deck and levels checks when this record was written. Its mutants caught
25 of 30 and 19 of 20, as the separate mutant run had. Of the checks that reported, these
passed: lock, design, size, structure, equiv, placement, antenna,
grid, crossings, bench, coverage, parasitics, corners, routing, exceptions, constrained, sdc,
macros, rtl and LVS. Power, IR, clocks and gatesim passed their items and failed only on their
T8 rows in ``signoff/pending``, which had nothing left under them and are gone now.

.. list-table::
   :header-rows: 1

   * - Check
     - T8
     - T10
   * - slack, setup at slow
     - -0.329 ns (6 endpoints)
     - -0.059 ns (3 endpoints, -0.130 ns in all)
   * - slack, hold
     - -0.013 ns at fast in func; -0.111 ns in shift
     - passes everywhere (+0.009 ns in shift at fast)
   * - slack, shift output setup
     - -1.616 ns on ``scan_out``
     - passes (+2.847 ns worst setup in shift)
   * - electrical, slew at slow
     - 251 pins, worst 5.34 ns
     - 98 pins, worst 1.336 ns; 3 nets over the fanout limit
   * - clocks, slew at typical
     - 5 pins over 150 ps
     - passes
   * - IR
     - 1.61% (VSS), 1.55% (VDD)
     - 0.481% (VDD) and 0.479% (VSS) in func at 150.2 mW; 0.397% and 0.393% in shift at 124.7 mW
   * - gatesim
     - ``scan_shift`` failed from two starts
     - passes

The slow-corner setup endpoints are ``u_axil_regs/cross_read_data[7]`` (-0.059 ns, from
``bus_partition[0]``) and ``u_fft/u_multiply/partial_low_ir[18]`` and ``partial_low_rr[18]``
(-0.054 and -0.017 ns, from ``u_twiddle/twiddle_re[3]``). The worst slew pins are the inputs of
the channelizer's distribution fanout buffers (``fanout16295`` and the diodes beside it).

The shift variant ran as ``--only lock,design,bench,power,rtl,ir``, first with the stale T8 rows
(its power and IR items passed and it failed on those rows) and again once they were removed,
ending SIGNOFF PARTIAL with all six passed. The func figures of power and IR come from a run
of the same six checks with ``-v``, since the whole run prints only verdicts until it ends. The
worst func drop is at ``clkbuf_4_1_0`` beside the hub, in the horizontal channel.

The stricter copy of the kit's antenna deck from signoff's closing notes, run by hand on T10's
GDS (about 40 minutes), flags two gates: one inside frame bank 3's SRAM at (3017.6, 877.0) um,
whose cumulative ratio from Metal1 to Metal5 is 249.5 against 200, and the channelizer's delay
cell ``u_dist/hold17131`` at 202.4, within the 220 that the notes let stand. The two ``u_dist``
nets that OpenROAD's own check had listed at the end of the routing stage (Metal2 ratios of 583
and 407) are flagged by neither, and the ECO stage's antenna rounds had ended with no net left.

The deck was still running at the end of this record. Its back-end part had finished with 33
markers: one TM2.bR, two TopMetal2 shapes 4.09 um apart over 2.28 mm at y = 1151.25 to
1155.34 um, where lines wider than 2.5 um need 5.0 um, and 32 TopMetal2 pin shapes off the
5 nm grid at x = 574.396 um. Which grid shapes these are has not been traced yet.
