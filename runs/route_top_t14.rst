Top with repeated scan hops and region trees balanced in the ECO (T14)
=====================================================================

T14 builds ``rxb_top`` around R6 with two changes that answer T13's sign-off report. Its first
build reached detailed routing and was lost with its machine before the ECO. It was built again
from the sources of commit c879fbd (the flow of commit 656f520), with ``make gds-demod
abstract-demod`` at 4 threads and then ``make gds-top abstract-top`` at 8 threads, and that
build went through the ECO, the final stages and whole sign-off runs. Its global-route figures
repeat the first build's exactly. The flow of 656f520 differs from the first build's in one
procedure that does not alter what the flow builds: the buffer removal, once in the CTS hook and
once in the ECO hook, is now one procedure shared by both.

T14 is the first top whose whole ``signoff`` runs end **SIGNOFF PASS**, in both power
variants. Flat timing of the whole hierarchy still fails (see "Own checks").

Changes
-------

- **Scan hops.** Placement's long-wire buffers (``wire*``) on the partitions' scan hops (16 of
  them) are removed before the clock tree, and each hop gets a chain of its own along the
  channels: an ``sg13g2_buf_4`` within 15 um of the load, an ``sg13g2_buf_8`` every 500 um, and
  an ``sg13g2_buf_8`` beside the partition's ``scan_out`` pin. The chain follows the north or
  south margin lane and the vertical channel's centre, so its repeaters can be legalized. T13's
  single ``sg13g2_buf_2`` beside each ``scan_in`` had added its delay to a hop that launches half
  a cycle early and runs 2.3 mm (-0.120 ns into ``u_demod2/scan_in[5]``). T14 has 40 hops with
  136 repeaters. The longest is ``u_demod1`` to ``u_demod2`` at 2.8 mm, with 7 repeaters.
- **Region trees in the ECO.** Each func ECO round first measures the mean arrival of the
  registers under each of the hub's region buffers. It weights each region by its register count
  and takes the weighted mean as the target. A region more than 0.06 ns late loses
  single-fanout delay buffers ahead of its region buffer. A region more than 0.06 ns early gets
  ``sg13g2_buf_8`` cells there, one per 0.12 ns of the gap. The round then repairs electrical
  rules and timing as before, and writes the region figures to ``5_eco_func<N>_regions.rpt``.
  T13's routed regions had spread over 0.78 ns, which set its worst setup path.
- **Shift hold margin.** The ECO's shift round repairs hold to +0.06 ns instead of +0.03 ns,
  because T13's final routing took back 0.095 ns of what that round had repaired.

Clock tree and global route
---------------------------

The clock tree came out as T13's, since the hooks' clock-tree steps did not change: the mean
arrival of ``clk`` is 4.018 ns at slow, and the partitions' about 2.74 ns. Global routing ended
with no overflow, at 12.09% of the resources and 3.49 m of wire, and its repair added two region
repeaters. After repair at global route (the flow's own STA on estimated wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - T13
     - T14
   * - Setup at slow
     - -0.263 ns
     - -0.008 ns
   * - Hold
     - -0.365 ns
     - -0.098 ns
   * - Scan hop into ``u_demod2/scan_in[5]``
     - -0.120 ns
     - +0.23 ns
   * - Worst paths
     - FFT twiddle registers to the multiplier
     - the ``scan_out[*]`` output budgets, -0.008 to +0.17 ns

The detailed router ended with 0 violations and 2.77 m of wire. Three antenna rounds found 98, 10
and 3 nets and put in 152, 17 and 3 diodes.

ECO
---

Each round reads its own extraction scaled to sign-off's corners (``5_eco_func*.rpt`` and
``5_eco_*.rpt`` of the build, and the rounds' logs).

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Region trees (mean arrival of the ``clk_top`` registers at slow, target)
     - Repair
     - After, in the same session
   * - func 1
     - setup -0.128 ns, hold -0.175 ns
     - east 4.260 ns, north 4.284 ns, south 3.882 ns, west 3.874 ns, target 4.041 ns: 0.211 ns of
       delay buffers removed ahead of the north margin, one ``sg13g2_buf_8`` added ahead of south
       and of west; the east region has no delay buffer to remove
     - 42 drivers sized up, 10 repeaters, 5 nets split for fanout; setup sizing; hold buffers
     - setup +0.093 ns, hold +0.031 ns
   * - func 2
     - setup -0.029 ns, hold -0.009 ns
     - east 4.254 ns, north 4.080 ns, south 4.023 ns, west 3.971 ns, target 4.073 ns: one
       ``sg13g2_buf_8`` ahead of west
     - 2 drivers sized up, 2 repeaters, 1 net split
     - setup +0.012 ns, hold +0.041 ns
   * - shift
     - hold -0.085 ns
     - not run in shift
     - hold buffers to +0.06 ns (8 new cells)
     - hold +0.061 ns

So the balance brought the regions from a spread of 0.41 ns to 0.28 ns. The east region stays
the latest, as in the scratch session on T13 below. The flow's own report of the final database
(nominal extraction) reads setup +0.103 ns and hold +0.068 ns. It also lists
``u_adc_reset_sync/_7_/Y`` at a fanout of 9 against 8: the split of the second round left it 8
loads, and the router's antenna repair then added a diode to the net. Sign-off counts antenna
diodes as capacitance and not as fanout, and reads 7 there.

Sign-off of T14
---------------

``signoff run signoff/rxb_top.toml -j 4 --record`` (func, with the workload) and the same with
``-D variant=shift -D workload=test=scan_shift`` (shift, with the scan shift run), side by side
on this build, with the sources of commit 6d8bf18 and R6 rebuilt inside. Both end **SIGNOFF
PASS**: 30 checks pass, and frozen, rebuilt, faults and record have nothing to judge. A first
pair of runs on commit c879fbd found every slack item passing, and failed its slack check only
because ``signoff/pending`` still listed the top's slack. They were stopped there, the row was
removed (commit 6d8bf18) and the runs were started again. The partition's runs on the same build,
made on commit c879fbd before that change, end SIGNOFF PASS in both variants, as R6's did.
``signoff run signoff/rxb_top.toml -j 4 --release`` on this build, with the sources of commit
6d8bf18, ends **SIGNOFF PASS** with 31 checks (its mutants: 26 of 30 by the design's own bench).

.. list-table::
   :header-rows: 1

   * - Check
     - T13
     - T14
   * - slack, setup at slow
     - **-0.172 ns** (func, capture, bist), output setup **-0.101 ns** at ``scan_out[6]``
     - +0.108 ns (func, capture, bist; the multiplier path from ``u_fft/u_stage2`` to
       ``u_multiply/partial_low_ir[18]``), output setup +0.137 ns at ``scan_out[1]``; +0.873 ns
       in shift
   * - slack, hold
     - +0.032 ns in func at fast, **-0.063 ns** in shift at fast
     - +0.061 ns in func, capture and bist at fast (``u_axis_out/fifo_count[0]``, SCD); +0.024 ns
       in shift at fast (``u_adc_fifo/g_entry[1].data[5]``, SCD)
   * - scan hop into ``u_demod2``
     - -0.120 ns at slow in func
     - passes; the worst hop at fast is ``u_demod1/scan_out[2]`` to ``u_demod2/scan_in[2]`` at
       +2.484 ns
   * - electrical
     - passes (its old row failed the run)
     - passes: worst slew 0.564 ns against 0.595 ns at an SRAM address pin, fanout 7 of 8, every
       switching port buffered
   * - clocks
     - passes
     - passes; port skew of ``clk`` 0.261 ns at slow against 0.5 ns
   * - drc, lvs, routing
     - passes, 0 markers
     - passes: 862 KLayout rules, 0 markers; LVS compares 216,798 instances and 38,371 nets with
       no fault; 0 router violations
   * - power
     - 149.2 mW (func), 124.4 mW (shift)
     - 149.3 mW (func), 124.4 mW (shift)
   * - IR
     - 0.70% VDD, 0.66% VSS (func); 0.57% (shift)
     - 0.658% VDD and 0.659% VSS (7.9 mV, func); 0.575% VDD and 0.571% VSS (shift)
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30 (86.7%, the same by the design's own bench), control 19 of 20
   * - coverage
     - 98.6% lines, 98.1% branches
     - 98.6% lines, 98.1% branches (98.5% and 98.0% by the design's own bench)
   * - wire, cells
     - 2.79 m, 656,900 um²
     - 2.77 m, 659,957 um² of standard cells

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold buffers (``make check-hold-share``)
     - top 1.94% of the standard-cell area (784 cells: 780 delay cells and 4 ``sg13g2_buf_2``);
       partition 0.88% (344 delay cells)
   * - Floorplan (``make check-floorplan``)
     - passes at both levels
   * - Chains (``make check-chains``)
     - passes: partition 8 x 604 to 605 flops, top 8 x 637 to 638
   * - Shift edges (``make check-shift-edges``, on the top's extracted corners)
     - passes: at least 6.560 ns apart at slow, 7.102 ns at typical, 7.371 ns at fast (T13:
       6.235, 6.898 and 7.261 ns)
   * - IR sum (``make check-ir-sum``)
     - passes: 1.14% (VDD) and 1.16% (VSS) in func, 0.84% on both rails in shift, at 1.25 times
       the power against 2%
   * - Flat timing (``make flat-timing-mode`` for each mode and ``flat-timing-check``, each
       level's extracted corners from its signoff run)
     - **fails**: func, capture and bist setup -0.228 ns at slow, hold -0.018 ns at fast; shift
       passes (setup +0.744 ns at slow, hold +0.023 ns at fast)

The scan shift on the final netlists (``make shift-final``: 5,101 bits through the partition and
24,746 through the assembled top, none wrong) and the memory BIST on the final netlists (``make
bist-gates``: all nine SRAMs pass, a stuck bit in each is reported) pass on this build, and
passed again in the ``make signoff`` of commit 6d8bf18 from a clean clone (see the README).

Flat timing
~~~~~~~~~~~

The flat session's setup miss is the path from ``scan_in[5]`` into the top's first scan flop,
``u_arbiter/g_skid[3].u_skid/count[2]`` (SCD), which the top's own sign-off timing passes at
+0.360 ns. Its hold miss is the output hold of ``m_axis_tdata[5]`` at fast (+0.233 ns in the top's
own timing), with more ``m_axis_tdata`` bits behind it. Both are port budgets, and both launch or
capture against the budget's reference, the mean arrival of ``clk`` at the registers. In the
top's own timing that mean counts only the top's registers, since the partitions are timing
views. In the flat session it counts all of them. An own STA session on this build, flat at slow
in func, read the mean arrival of ``clk`` as 4.130 ns at the top's 4,685 registers and 4.854 ns
at the partitions' 19,736 registers, 4.715 ns over all. So the partitions' registers are clocked
0.72 ns later than the top's, and the flat budgets start about 0.59 ns later than the top's own.
The top's trees are balanced to its own registers (the ECO's region balance aims at their
weighted mean), not to the partitions' registers behind each boundary.

The ``scan_in[5]`` path also carries five hold buffers (``sg13g2_dlygate4sd3_1``, 3.1 ns). They
first appear in the route stage's database, whose only hold repair is global route's in func; that
repair read -1.125 ns of hold at this flop on estimated wires. Sign-off reads +3.10 ns of hold
slack there at slow and +1.27 ns at fast in func, so the path carries more delay than its hold
needs, and that delay is what turns the later flat reference into a setup miss.

Not tried in this run: aiming the region balance at the partitions' register arrival (each
partition's clock pin arrival plus the view's latency), and removing hold buffers whose slack
sign-off reads far above the margin. Either changes the routed database and needs a new ECO and
sign-off.

Release attempt on commit 6d8bf18
---------------------------------

``make signoff`` was run from a clean clone of commit 6d8bf18 with a build folder of its own.
Its ``build_levels`` step (3,632 s, beside the recorded runs) rebuilt both levels to netlists,
DEF and views byte-identical (SHA-1) to this build's. Floorplans, chains, both hold shares, the
scan shift on the stitched and the final netlists, the memory BIST on the final netlists and the
partition's two signoff runs passed. The top's func run ended **SIGNOFF FAIL** on the record
check alone, with 30 checks passing::

    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 17900, recorded as 17904 (within 0.02)
            fail setup_slack_ns: 0.10815, recorded as -0.17225 (within 0.17)

The cause is the commit, not the design: 6d8bf18's ``runs/signoff.csv`` still held T13's
recorded figures, because T14's ``--record`` runs wrote theirs into the working copy and they
were committed afterwards (commit 4687931). A run without ``--record`` compares its figures with
the recorded ones. So a release commit must carry the recorded figures of the runs it repeats.
The build was stopped before the top's shift run and flat timing had ended. ``signoff run
--release`` in the same clone ended SIGNOFF PASS on the partition (30 checks).

Region balance tried on T13
---------------------------

The region balance procedure was run once on T13's final database in a scratch session, where
it took about 10 s. The measured mean arrivals of the ``clk_top`` registers were north
4.207 ns, west 3.791 ns, south 3.985 ns and east 4.290 ns, against a target of 3.998 ns. So the
north and east regions are late and the west early. The east region has no delay buffer ahead
of its region buffer to remove, so a late east region can only be met by delaying the others.
That session did not route its changes, and nothing from it is in T13's figures.
