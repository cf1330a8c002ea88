Top rebuilt around the freeze partition (T8, T9)
================================================

T8 built ``rxb_top`` from the synthesized netlist of the freeze RTL (commit 6edddf8) to GDS, around
the partition views of R4 (R5 from the final stage on, whose abstract is identical). The stages ran
at 8 threads in separate commands as the scripts were finished: synthesis to scan stitching at
commit 6edddf8, the clock tree at 4ef9107, test-mode hold and routing at 5b12d32, and the final
stage and stream-out at e87c131. T9 is T8 with the ECO stage added after routing, and was
dropped.

Floorplan and placement
-----------------------

The larger partition (1051.20 x 1050.84 um) makes the die 3475.68 x 2317.14 um. The west strip is
633.2 um wide at 25.9% starting utilization and the east strip 650.9 um. Placement ended at
+0.591 ns setup with ideal clocks, and the chains are 8 x 637 to 638 flops.

Clock tree
----------

T7's tree had three faults: delay chains on ``clk``'s side only of the partitions' hub muxes, so
that in shift the partitions' clock pins saw their edge at 1.60 ns at slow while the top's
``clk`` flops averaged 6.34 ns; no
balance for ``adc_clk``; and a branch of the channelizer's product registers that reached its
leaves through 3 mm of wire. The stage now gives each hub output one buffer per region of its
loads (west strip, east strip, the channels between), puts the hub muxes' functional inputs on
one net, splits every clock net to at most 8 loads, balances the partitions to the middle of
their views' latency range, and delays ``adc_clk`` and ``axil_clk`` to ``clk``'s mean.

.. list-table:: Clock arrivals after balancing, estimated wires, in ns
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``axil_clk`` mean
     - ``adc_clk`` mean
     - Partition clock pins
   * - slow
     - 3.873
     - 3.877
     - 3.906
     - 2.696 to 2.778
   * - fast
     - 1.964
     - 1.990
     - 2.124
     - 1.373 to 1.411

T7 had ``clk`` at 6.2 ns. The func repair of the stage left ``scan_out[1]`` at -0.769 ns against
a 40% output budget. ``scan_out`` leaves from the falling-edge lockup latch at the end of
``u_demod3``'s chain, so it now keeps 25% outside, as at the partition, and the stage was not
run again for that. Func hold repair added 397 buffers, the shift mode's 109 (86 endpoints),
capture and bist none.

The shift edges, checked on the tree with estimated wires and the partition's extracted ones,
came out at least 6.53 ns apart at slow (``scan_clk_p3`` to the next ``scan_clk_top`` edge) and
more at typical and fast, so the waveforms stayed 8 ns apart.

Routing
-------

Global routing ended without overflow (10.9% of the resources). The detailed router went from
16,015 violations after its first pass to 0 after 13 iterations. Antenna repair then found 106
nets, one more round found 4, and the last found none, each round followed by a detailed route
that ended clean. The wire length is 2.73 m.

The final stage stopped once on its own SPEF: the clock tree stage names the SRAM output buffers
after their pins, and the escaped underscores in those names stop OpenSTA's SPEF reader
(``STA-1670 ... line 990, syntax error``). The final stage now renames them first.

T9: the ECO stage at the top
----------------------------

The flow's final report on T8 showed about 140 pins over the 1 ns slew limit of the SDC, most of
them on long test and reset nets, and three nets over the fanout limit of 8. T9 ran the ECO stage
of the partition on T8's routed database: it resized 59 cells and added 52 buffers on 94 nets,
and the incremental route ended clean. But the long-wire buffers of ``repair_design`` were
``sg13g2_buf_1`` cells, and after legalization with every other cell held, one of them drove
0.52 pF at 3.3 ns of slew on ``reg_wdata[8]``'s way to ``u_demod3``::

    worst slack max -1.075   (T8: +0.083)
    wire16982/X  (sg13g2_buf_1)  0.523 pF  3.300 ns slew

Slew reached 4.6 ns on ``test_mode`` and the reset synchronizers' nets. T9 was dropped and the
top's ECO stage was taken out of the chain; T8 is the routed top.

Whole sign-off of T8
--------------------

``signoff run signoff/rxb_top.toml -j 6`` at commit cb92ea8 on T8 with R5 inside. It was stopped
at the landing of this record, with its deck and mutants still running. Of the checks that
reported:

- Passed: lock, design, size, structure, placement, grid, crossings, bench, coverage, parasitics,
  corners, exceptions, constrained, sdc and macros. Equivalence, antenna, routing, LVS, rtl and
  func power passed as well, and failed only on their T7 rows in ``signoff/pending``, which had
  nothing left under them and are gone now.
- Slack: setup -0.329 ns at slow in func, capture and bist, from ``u_fft/u_twiddle/twiddle_re[3]``
  to ``u_fft/u_multiply/partial_low_ir[18]`` (6 endpoints, -0.93 ns in all); hold -0.013 ns at
  fast on one FFT scan data pin; in shift, ``scan_out`` output setup -1.616 ns on all eight ports
  and hold -0.111 ns on the ADC overflow code into the ``axil_clk`` synchronizers (37 endpoints).
- Electrical: 251 pins over the 1 ns slew limit at slow, worst 5.34 ns on ``u_mbist/_070_/S``
  and the reset synchronizers, all on long control nets.
- Clocks: 5 of 5,106 clock pins over 150 ps at typical (332 ps); port skew passes.
- IR: 1.61% on VSS and 1.55% on VDD, against 0.8%.
- Gatesim: the ``scan_shift`` run fails on the final netlist from two random starts, on the
  carrier's internal assertion in the partitions, which the top simulates as RTL.

The shift variant (``--only lock,design,bench,power,ir``) stopped on the same assertion before
any power figure.

Own checks on T8 with R5, each from its make target: hold buffers 1.27% of the top's cell area
(506 cells), chains 8 x 637 to 638, the scan shift of the assembled top passes (24,746 bits
compared), memory BIST passes on both final netlists with a fault in each SRAM reported, and the
shift edges are at least 6.556 ns apart at slow, 7.085 ns at typical and 7.341 ns at fast. Flat
timing with each level's extracted corners gives setup -0.329 ns and hold +0.039 ns at slow in
func, hold -0.075 ns at fast in func, hold -0.111 ns at slow and -0.080 ns at fast in shift, and
setup -0.329 ns at slow and hold -0.075 ns at fast in capture; bist had not finished.

T7 and T8 compared
------------------

Both columns come from each run's own sign-off (T7's timing and layout groups, T8's stopped
whole run) and own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - Setup at slow, func
     - -1.366 ns
     - -0.329 ns (6 endpoints)
   * - Hold at fast, func
     - -0.419 ns
     - -0.013 ns
   * - Setup and hold in shift
     - -14.95 ns, -4.25 ns
     - -1.616 ns (``scan_out``), -0.111 ns
   * - ``clk`` mean arrival at slow after balancing
     - 6.211 ns
     - 3.873 ns
   * - Clock slew at typical
     - 313 ps (limit 150 ps)
     - 5 of 5,106 pins over, worst 332 ps
   * - Detailed routing
     - stopped after two iterations, 1,757 shorts
     - 0 violations after 13 iterations
   * - Antenna nets over the rule
     - 46
     - 0
   * - IR drop, func
     - no figure (the workload failed on the netlist)
     - 1.61% (VSS), 1.55% (VDD)
   * - Shift edge separation at slow
     - 2.742 ns
     - 6.556 ns
   * - Hold buffers
     - 5.61% of the top's cell area
     - 1.27% (506 cells)

T8's IR drop is twice the 0.8% limit, and its slew and shift misses are listed above. T10 is the
run that followed them up.
