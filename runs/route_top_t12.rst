Top with sign-off's corners in the views and the ECO (T12)
==========================================================

T12 built ``rxb_top`` from its placement to GDS around R6, with ``make gds-top`` at 8 threads
after placement. Against T10 it changes four things, each from a T10 report:

- The TopMetal2 straps are offset so that the gap between two of them is centred on the
  channel between the partition rows, and the supply taps lie on the 10 nm grid. T10's deck had
  found a 2.5 um repair strap that pdngen had drawn in that channel 4.09 um from a 20 um strap
  (TM2.bR), and 32 tap shapes off the kit's 5 nm grid. The new grid's TopMetal2 shapes are all
  20 um wide, none closer than 5 um to another over 50 um (a scan of the power grid database).
  The feed points in ``signoff/rxb_top.toml`` were generated again from it.
- The partition's timing views (R6's routed database, unchanged) read the extraction with
  sign-off's capacitance scale for their corner, and each input's setup and hold constraints
  are raised by what the OCV derates take from its worst slack, which ``write_timing_model``
  leaves out. The raise is up to 0.110 ns at fast and 0.255 ns at slow; ``smp_valid``'s hold
  constraint at fast went from 0.382 to 0.465 ns. T10's flat timing had found hold misses at the
  partitions' input registers that the top's repair had not seen.
- Placement now depends on the views, so it ran again with the new ones.
- The ECO stage reads its extraction scaled as sign-off scales it, repairs slew, capacitance and
  fanout itself (drivers sized up, a ``sg13g2_buf_8`` repeater where a driver cannot grow, a
  buffer for the farthest loads of a net over the fanout limit), and has a second func round,
  whose fresh extraction judges the first round's repeaters. On T10's nominal extraction its
  setup had read +0.330 ns where sign-off found -0.059 ns.

Placement to the first ECO round ran on the flow of commit 7d6cbc5, the later ECO rounds, the
final stage and the GDS on that of commit 14fb75b, which reads the fanout report's lines for a
miss by one load (the first round had skipped two such nets).

Clock tree
----------

The far clock sink step added 10 buffers, as in T10. After balancing, the mean arrivals at slow
were 3.940 ns (``clk``), 3.900 ns (``axil_clk``) and 3.896 ns (``adc_clk``), and 1.994, 1.999 and
2.115 ns at fast. Func hold repair found 480 endpoints and added 474 buffers (T10: 407), the
shift mode's 88 (75 endpoints; T10: 107). Capture and bist needed none. The extra func hold
buffers are at the partitions' inputs, whose views now carry the derates.

Routing
-------

Global routing ended with no overflow at 12.2% of the resources and 3.52 m of wire. Its repair
took the slew misses from 141 pins to 23 (four of them the leaf buffers behind the long
clock leaf wire of T10's record, at 2.0 ns), setup from -0.359 to +0.156 ns and hold from -0.656 to
-0.061 ns (RSZ-0064 on the rest, again at ``u_axil_regs/rdata_in``). Antenna repair then cost
setup one path at -0.121 ns. The detailed router went from 20,058 violations to 0 in 20
iterations, with 2.79 m of wire, and the antenna rounds ended with no net over the rule.

ECO
---

.. list-table:: The ECO rounds, each on its own extraction scaled to sign-off's corners
   :header-rows: 1

   * - Round
     - Before, in the scaled view
     - Repair
     - After, in the same session
   * - func 1
     - setup -0.085 ns, hold +0.004 ns; 94 pins over the slew limit, 4 nets over the fanout limit
     - 27 drivers sized up, 10 repeaters, 2 nets split; setup sizing; 7 hold buffers
     - setup +0.112 ns, hold +0.033 ns
   * - func 2
     - setup +0.101 ns, hold +0.033 ns; 14 pins over the slew limit (up to 1.16 ns), 2 nets
       over the fanout limit by one load
     - 3 drivers sized up, 2 repeaters, 2 nets split
     - no miss left in its view
   * - shift
     - hold -0.168 ns (29 endpoints); 2 pins over the slew limit at 1.03 ns (one net), no net over
       the fanout limit
     - 27 hold buffers
     - hold +0.036 ns

A repeater's new net has no extracted wires until the next round, and the net that it splits
keeps all of its old ones, so a round's own view after the repair is only a guide; the next
round's extraction is the measure.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold buffers (``make check-hold-share``)
     - top 1.66% of the standard-cell area (669 cells: 667 delay cells and 2 ``sg13g2_buf_2``);
       partition 0.88% (R6)
   * - Chains (``make check-chains``)
     - partition 8 x 604 to 605 flops, top 8 x 637 to 638
   * - Shift edges (``make check-shift-edges``, the top's extracted corners)
     - at least 6.561 ns apart at slow, 7.107 ns at typical, 7.364 ns at fast
   * - Scan shift on the final netlists (``make shift-final``)
     - passes: 5,101 bits through the partition, 24,746 through the assembled top
   * - Memory BIST on the final netlists (``make bist-gates``)
     - passes: all nine SRAMs pass, and a stuck bit in each is reported
   * - Flat timing (``make flat-timing``, each level's extracted corners from its signoff run)
     - func, capture and bist: setup -0.013 ns at slow on one endpoint, hold +0.168 ns at slow
       and +0.025 ns at fast; shift: +2.464 ns setup and +0.079 ns hold at slow, +0.012 ns hold
       at fast

Flat hold now passes at the partitions' input registers, where T10 missed by up to 0.020 ns.
The one flat setup miss is a scan path that the top's own timing passes: from ``u_demod1``'s
last lockup latch (``scan_lockup_5``, open on the falling edge) through the top's wire buffers
into ``u_demod2/scan_in`` and the partition's 1.08 ns hold delay cell to
``u_mbist/u_march/check_stage2`` (SCD). The wire brings 0.290 ns of slew to the partition's pin,
and the view's constraints are scalar, so they do not follow it; that is the likely cause, and
it was not traced further.

The stricter copy of the kit's antenna deck from signoff's closing notes, run by hand on T12's
GDS (about an hour beside the sign-off runs), flags two gates in the east strip, at (3031.4, 901)
and (3027.8, 1332) um, with cumulative ratios of 214.2 and 214.1 from Metal1 to Metal5; the
notes let ratios up to 220 stand. T10's gate inside frame bank 3's SRAM at 249.5 is gone.

Sign-off of T12
---------------

``signoff run signoff/rxb_top.toml -j 8 --record`` (func, with the workload) and
``signoff run signoff/rxb_top.toml -j 6 -D variant=shift -D workload=test=scan_shift --record``
(shift, with the scan shift run), side by side on the sources of commit 14fb75b, T12 with R6
inside. Both end **SIGNOFF OPEN**: 28 checks pass, mutants and electrical are open with their
rows in ``signoff/pending``, and frozen, rebuilt, faults and record have nothing to judge (the
record check writes ``runs/signoff.csv`` in a ``--record`` run). The deck took 71 minutes of
the func run.

.. list-table::
   :header-rows: 1

   * - Check
     - T10
     - T12
   * - slack, setup at slow
     - -0.059 ns (3 endpoints)
     - +0.101 ns (func, capture, bist); +2.702 ns in shift
   * - slack, hold
     - passes (+0.009 ns in shift at fast)
     - passes (+0.036 ns in func at fast, +0.012 ns in shift at fast)
   * - electrical, slew at slow
     - 98 pins, worst 1.336 ns; 3 nets over the fanout limit
     - 2 pins on one net, 1.032 ns; none over the fanout limit
   * - electrical, port buffers
     - not in T10's record
     - 38 ports meet logic with no buffer between
   * - drc
     - not finished; 33 markers in the back-end part
     - passes, 0 markers
   * - levels
     - not reached
     - passes
   * - power
     - 150.2 mW (func), 124.7 mW (shift)
     - 150.0 mW (func), 124.6 mW (shift); clock 16.0 mW, SRAMs and partitions 101.9 mW in func
   * - IR
     - 0.481% (VDD), 0.479% (VSS) in func
     - 0.46% (5.49 mV, both nets) in func; 0.38% (VDD) and 0.39% (VSS) in shift
   * - mutants
     - 25 of 30, 19 of 20
     - 25 of 30 (24 by the design's own bench), 19 of 20

The 38 bare ports are the same in T10's final netlist (``rst_n``, for one, drives the reset
synchronizer's flops directly there too): the top buffers none of its ports at placement, and
the partition does. T10's record does not mention them. That run's report has since been
overwritten, and its electrical row in ``signoff/pending`` covered every item of that check.

The remaining slew pins are ``place13440/A`` and the diode ``ANTENNA_23/A`` on the same net.
The second func round read the net at 1.16 ns and sized its driver up; routing the touched
nets after it left 1.03 ns, which the shift round's extraction and sign-off both show.

Other figures of the func run: 38,318 placed cells, 655,931 um² of standard cells (68.6% of the
core with the macros), 2.79 m of wire, clock skew 0.674 ns across the top's registers and port
skew 0.204 ns, clock slew 112.7 ps.

Hand-off views
--------------

``make abstract-top``, new with this record, wrote the top's abstract LEF and its slow, fast and
typical timing models from T12's routed database, one corner a session, with the same derate
raise as the partition's: 143 input constraints, by up to 0.546 ns at slow, 0.338 ns at typical
and 0.222 ns at fast. Every input path that the views see ends at a register. The partition's
views written again with the changed script came out byte for byte as those that T12 read.
