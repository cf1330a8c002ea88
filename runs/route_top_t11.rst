Margin clock regions at the top (T11)
=====================================

T11 tried to remove the long clock leaf wire that T10 found at global route. In T10 the hub's
middle region fed the top's registers in the channels and in both routing margins as one
region. The driver of four leaf buffers, ``clkbuf_4_1_0``, was legalized into the horizontal
channel at (1304, 1153) um while the leaves sat in the south margin at y = 64 to 76 um, so their
wire ran round ``u_demod3``. T10's repair at global route reported::

    clkbuf_leaf_60_clk_top_middle15412_regs/A    1.00    2.13   -1.13 (VIOLATED)
    clkbuf_leaf_61_clk_top_middle15412_regs/A    1.00    2.12   -1.12 (VIOLATED)
    clkbuf_leaf_62_clk_top_middle15412_regs/A    1.00    2.12   -1.12 (VIOLATED)
    clkbuf_leaf_63_clk_top_middle15412_regs/A    1.00    2.11   -1.11 (VIOLATED)

Most of T10's hold misses at global route were on ``u_axil_regs/rdata_in``, behind that wire.

T11 started from T10's placement and built the tree again with the middle region split, each
margin with its own buffer at an end of the vertical channel. The tree stage printed::

    clk_top: 261 loads in the north region
    clk_top: 896 loads in the east region
    clk_top: 95 loads in the south region
    clk_top: 989 loads in the west region

where T10's had ``clk_top: 356 loads in the middle region``. The tree also needed
``sg13g2_buf_16`` left out, because a wire buffer over ``u_demod1`` could not be legalized. The
run then went to global route and its repair only, and stopped there::

    [INFO RSZ-0046] Found 256 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -2.940 | -394.673 | u_demod2/smp_i[5]
        final |      77 |      12 |            0 |    +0.3% |  -2.436 | -100.791 | u_demod1/smp_i[5]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Total Placement Failures:         17
    [ERROR DPL-0036] Detailed placement failed.

The 17 cells that could not be legalized are hold buffers in the crowded channel.

.. list-table:: Clock tree and global route, from the flow's own reports
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - ``clk`` mean arrival after balancing, slow and fast
     - 3.933 ns, 1.991 ns
     - 4.339 ns, 2.236 ns
   * - Partition clock pins at slow
     - 2.799 to 2.922 ns
     - 3.244 to 3.413 ns
   * - Func hold repair at the clock tree stage
     - 408 endpoints, 407 buffers
     - 479 endpoints, 485 buffers
   * - Global route wire length
     - 3,532,867 um
     - 3,558,967 um
   * - Slew violations found by the repair at global route
     - 135
     - 136
   * - Setup at global route, before and after repair
     - -0.453 ns, +0.106 ns
     - -1.889 ns, -1.866 ns (``u_demod3/scan_in[1]``)
   * - Hold at global route, before and after repair
     - -0.694 ns, -0.109 ns (84 endpoints)
     - -2.940 ns, -2.436 ns (256 endpoints)
   * - Legalization after the repair
     - no failures
     - 17 hold buffers not placed (DPL-0036)

The split put the top's flops about 0.4 ns later at slow, and the hold misses moved to the
partitions' sample inputs (``smp_i``), far worse than T10's. Whether the leaf wire itself was
shorter was never measured, because the run stopped before the repair's slew report. The cause
of the larger hold misses was not traced.

T11 was not adopted, and T10's tree stayed. In T12 four leaf buffers of the same tree
(``clkbuf_leaf_56`` to ``59``) again saw 2.0 ns of slew at global route, so the long wire is
still open. Sign-off's clock checks pass on T12.
