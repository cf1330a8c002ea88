Top with port buffers, region clock trees and reachable supply taps (T13)
==========================================================================

T13 built ``rxb_top`` from its power grid to GDS around R6, on the flow of commits e5cc4c6 and
9210a8d (the ECO's clock-net repair, added after the first attempt at the ECO below), with
``make gds-top abstract-top`` at 8 threads after placement. Each change answers a T12 report:

- **Supply taps.** Each tap is now a 10 um TopMetal2 stub from the die edge to its net's strap
  nearest that edge, and the other net's outer strap is cut 6 um either side of the inner net's
  stubs, with its own TopVia2 cuts under the gap. In T12 six of the twelve taps were pins on an
  inner strap, behind a strap of the other net that runs along the whole edge, where the chip's
  ring could not reach them on TopMetal2. The first build of the new grid cut every via under the
  gap, the Metal1 to TopMetal1 stacks of a trunk among them, and placement stopped on
  ``PSM-0069`` (unconnected Metal5 shapes at x = 2928 um); only the gap's TopVia2 cuts go now.
- **Port buffers.** ``buffer_ports -outputs`` and an ``sg13g2_buf_2`` beside every switching
  input pin, before the tree: 88 outputs and 76 inputs. The clock ports and the scan clocks keep
  their path to the hub. T12 had 38 ports meeting logic directly.
- **Scan inputs of the partitions.** An ``sg13g2_buf_2`` just outside each of the 32
  ``scan_in`` pins, so that the pin sees the slew for which the view's scalar constraints were
  written (T12: 0.29 ns at ``u_demod2/scan_in``, where flat timing missed by 0.013 ns).
- **Clock regions.** The hub's outputs now drive one buffer per region of their loads: the west
  and east strips, the south and north margins and the channel arms. Each region buffer sits where
  its region meets the channel from the hub. In T12 one ``middle`` tree spanned both margins and
  the channels from the hub, and its branch buffer ``clkbuf_4_1_0`` in the channel drove four leaf
  buffers in the south margin over 1.1 mm (2.0 ns of slew at global route). The first CTS attempt
  put the margin buffers at their loads' centroid, and the tree builder's long-wire repair dropped
  an ``sg13g2_buf_16`` in the middle of ``u_demod2`` that could not be legalized (``DPL-0036``);
  the buffers moved to the channel's mouth and ``sg13g2_buf_16`` is barred from the tree.
- **Region repeaters.** After repair at global route, each net still over a limit gets an
  ``sg13g2_buf_8`` where each other region of its loads begins, seen from its driver, and the ECO
  places its repeaters the same way. T12's ECO had put a repeater halfway between a driver in the
  east strip and loads in the north margin and the channel, inside ``u_demod1``, and legalization
  moved it back beside the driver (2.4 mm of wire at 1.032 ns).
- **ECO slew target.** The ECO judges slew against 0.9 ns instead of the 1 ns limit.
- **Clock nets in the ECO.** The ECO's electrical repair takes clock nets too. Its first attempt
  on T13's routing left a CTS delay buffer's input 770 um from its driver across the channel
  crossing at 1.21 ns, and the clock pins of frame bank 0's SRAM at 0.61 ns against 0.6 ns.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - T12
     - T13
   * - Region buffers of ``clk_top``
     - west 993, east 896, middle 352 loads
     - west 992, east 898, north 258, south 93 loads
   * - Leaf nets whose pins lie in more than one region (own trace of the tree database)
     - 2
     - 0
   * - Branch nets of the register trees from a channel into a margin
     - 12 (``clknet_4_*_0_clk_top_middle``, 677 to 1,310 um across)
     - 0 (only the trunks from the hub and the balance chains cross regions)
   * - Delay buffers of the tree builder's latency balance (``CTS-0036``)
     - 59
     - 70
   * - Mean arrival at slow after balance, ``clk`` / ``axil_clk`` / ``adc_clk``
     - 3.940 / 3.900 / 3.896 ns
     - 4.018 / 4.060 / 3.972 ns
   * - Hold buffers, func / shift
     - 474 / 88
     - 442 / 108

Once routed, the regions' trees do not match as well as T12's did. Mean arrivals at slow on the
routed database, per region of the top's ``clk`` registers (own STA on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Region
     - T12
     - T13
   * - west (2,584 registers)
     - 3.725 ns (3.531 to 3.876)
     - 3.641 ns (3.404 to 4.126)
   * - east (1,456)
     - 3.882 ns
     - 4.098 ns
   * - north margin (507)
     - 3.790 ns
     - 4.035 ns
   * - south margin (108)
     - 3.870 ns
     - 4.420 ns

The tree builder put 11 of its delay buffers (1.29 ns) ahead of the north margin's region buffer,
while the west strip's tree reaches its registers in 1.5 ns from its own region buffer and the
north margin's in 1.2 ns. So the FFT's twiddle registers, which sit in the north margin, are
clocked 0.92 ns after the multiplier registers in the west strip that they feed, and that path
is T13's worst setup path.

Routing
-------

Global routing ended with no overflow at 12.2% of the resources and 3.51 m of wire. Its repair
added 5 region repeaters and left 7 pins over the slew limit at global route, the worst a CTS
delay buffer's input at 1.84 ns, with setup at -0.149 ns and hold at -0.373 ns. The detailed
router reached 0 violations after 43 passes with 2.79 m of wire, and four antenna rounds found
102, 5, 2 and 1 nets.

ECO
---

.. list-table:: The ECO rounds, each on its own extraction scaled to sign-off's corners
   :header-rows: 1

   * - Round
     - Before, in the scaled view
     - Repair
     - After, in the same session
   * - func 1
     - setup -0.768 ns, hold -0.182 ns; 132 pins over a limit
     - 38 drivers sized up, 24 repeaters, 3 nets split; 16 cells sized for setup; 21 hold buffers
     - setup -0.167 ns, hold +0.030 ns
   * - func 2
     - setup -0.194 ns, hold +0.032 ns; 3 pins over the slew limit (up to 1.17 ns)
     - 5 drivers sized up, 1 repeater; 1 cell sized for setup
     - setup -0.120 ns, hold +0.032 ns
   * - shift
     - hold -0.242 ns (29 endpoints)
     - 10 hold buffers
     - hold +0.032 ns

The multiplier path came back to -0.172 ns once the second round's changes were routed, and one
shift hold endpoint (``u_adc_fifo/g_entry[1].data[5]``, SCD) to -0.063 ns once the shift round's
were (own STA on the final extraction).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold buffers (``make check-hold-share``)
     - top 1.74% of the standard-cell area (702 cells: 698 delay cells and 4 ``sg13g2_buf_2``);
       partition 0.88% (R6)
   * - Floorplan (``make check-floorplan``)
     - passes at both levels
   * - Chains (``make check-chains``)
     - partition 8 x 604 to 605 flops, top 8 x 637 to 638
   * - Shift edges (``make check-shift-edges``, the top's extracted corners)
     - at least 6.235 ns apart at slow, 6.898 ns at typical, 7.261 ns at fast (T12: 6.561, 7.107
       and 7.364 ns)
   * - Scan shift on the final netlists (``make shift-final``)
     - passes: 5,101 bits through the partition, 24,746 through the assembled top
   * - Memory BIST on the final netlists (``make bist-gates``)
     - passes: all nine SRAMs pass, and a stuck bit in each is reported
   * - Flat timing (``make flat-timing``, each level's extracted corners from its signoff run)
     - fails: func, capture and bist setup -0.172 ns at slow (the top's own multiplier path) and
       -0.036 ns on the scan hop into ``u_demod2``, hold +0.047 ns at slow and +0.017 ns at fast;
       shift setup +1.513 ns, hold -0.031 ns at slow and -0.063 ns at fast
   * - IR sum (``make check-ir-sum``)
     - passes: 1.19% (VDD) and 1.16% (VSS) in func, 0.84% on both rails in shift, at 1.25 times
       the power against 2%

The buffer beside each partition ``scan_in`` did not mend the flat miss on the hop into
``u_demod2``: it adds its own delay to a path that launches half a cycle before, from
``u_demod1``'s lockup latch, and runs 2.3 mm round ``u_demod2``. Flat timing now reads -0.036 ns
there (T12: -0.013 ns), and the top's own timing against the view -0.120 ns.

Sign-off of T13
---------------

``signoff run signoff/rxb_top.toml -j 4 --record`` (func, with the workload) and the same with
``-D variant=shift -D workload=test=scan_shift`` (shift, with the scan shift run), side by side on
the sources of commit c3126f8, T13 with R6 inside. Both end **SIGNOFF FAIL**: 28 checks pass, and
slack and electrical fail. Electrical fails only on its own row in ``signoff/pending``, which the
runs read at their start and which T13 no longer needs: no pin is over a slew, capacitance or
fanout limit, and every switching port is buffered. A third run with ``--release`` was started
beside them and stopped before its end to leave the machine to these two. The partition's runs on
commit 9210a8d end SIGNOFF PASS in both variants and in ``--release``.

.. list-table::
   :header-rows: 1

   * - Check
     - T12
     - T13
   * - slack, setup at slow
     - +0.101 ns (func, capture, bist); +2.702 ns in shift
     - **-0.172 ns** (func, capture, bist; 3 endpoints, -0.310 ns in all), output setup
       **-0.101 ns** at ``scan_out[6]``; +1.643 ns in shift
   * - slack, hold
     - +0.036 ns in func at fast, +0.012 ns in shift at fast
     - +0.032 ns in func at fast, **-0.063 ns** in shift at fast (one endpoint)
   * - electrical, slew at slow
     - 2 pins on one net, 1.032 ns
     - none over the limit
   * - electrical, port buffers
     - 38 ports meet logic with no buffer between
     - passes
   * - clocks
     - passes; clock skew 0.674 ns, port skew 0.204 ns
     - passes; clock skew 1.088 ns, port skew 0.443 ns
   * - drc, lvs
     - passes, 0 markers
     - passes, 0 markers
   * - power
     - 150.0 mW (func), 124.6 mW (shift)
     - 149.2 mW (func), 124.4 mW (shift)
   * - IR, func
     - 0.46% (5.49 mV, both nets)
     - 0.70% VDD (8.37 mV), 0.66% VSS (7.91 mV)
   * - IR, shift
     - 0.38% (VDD), 0.39% (VSS)
     - 0.57% on both nets
   * - mutants
     - 25 of 30 (24 by the design's own bench), 19 of 20
     - 26 of 30 (25 by the design's own bench), 19 of 20

The static drop rose by half because the current now enters each tap through its 10 um stub from
the die edge, where the feed point sits, and the outer strap of each edge is cut round the other
net's three stubs. It stays under the 0.8% that the level is held to.

Other figures of the func run: 38,483 placed cells, 656,900 um² of standard cells (68.7% of the
core with the macros), 2.79 m of wire, clock slew 118.9 ps, the bench's runs 69 s.

What is left, and for the next run
----------------------------------

T13 mended what it set out to: ports, slew, supply taps and the leaf wires of the register trees.
It lost setup because the region trees, balanced by the tree builder on placement estimates, come
out of routing 0.78 ns apart in their mean arrivals, where T12's single middle tree left 0.16 ns.
A next run should balance the region trees against each other after the tree is built, from the
measured arrival of each region's registers, as the partitions are already balanced to the top,
or place each region buffer so that its trunk and tree match the others. The scan hop into
``u_demod2`` wants more drive along its 2.3 mm rather than a buffer at its end, and the
``scan_out`` port buffers want a stronger cell or a place nearer their partition. The shift hold
miss is one endpoint that the last ECO round's routing undid.
