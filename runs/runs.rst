Runs
====

Both levels have been routed to GDS and run through sign-off. The partition that the top uses is
R7, whose recorded runs end SIGNOFF PASS in both power variants. The last signed-off top is T18,
whose recorded runs end SIGNOFF PASS in both power variants and whose flat timing of the whole
hierarchy passes. T19, the top of the ADC FIFO's new write side, is built to GDS and not signed
off. Release 1.2 is T16 with R6 (see :doc:`release_1_2`). R7 is the partition of release 1.3's
reset repairs and T18 the top around it, built from the mended register interface and closed by a
closing ECO round; both are signed off (see :doc:`release_1_3`). T17 was the top of the first
repair. Release 1.1 is T15 with R6, rebuilt from a
clean checkout (see :doc:`release_1_1`), and release 1.0 was T14 with R6 (see
:doc:`release_1_0`). Partition runs are named P while they stop at
placement and R once they are routed, and top runs are named T. Each series is numbered in the
order of its runs.

The table holds every run of the flow that decided something, failed ones included. New runs
are added at the end. The stuck-at fault coverage of both levels' final netlists is recorded in
:doc:`fault_coverage`.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area, utilization
     - Sign-off verdict
     - Record
   * - P1
     - ``rxb_demod``
     - placement
     - -0.40
     - 
     - 
     - 
     - 
     - 603,323 um², 59.4%
     - not run
     - :doc:`place_demod_size`
   * - P2
     - ``rxb_demod``
     - placement
     - +0.687
     - 0
     - -0.515
     - 
     - 
     - 531,099 um², 57.6%
     - not run
     - :doc:`place_demod_size`
   * - T1
     - ``rxb_top``
     - placement
     - -1.953
     - -38.96
     - -0.373
     - 
     - 
     - 4,800,197 um², 68.4%
     - not run
     - :doc:`place_top_arbiter`
   * - T2
     - ``rxb_top``
     - placement
     - -0.431
     - -1.625
     - -0.376
     - 
     - 
     - 4,793,360 um², 68%
     - not run
     - :doc:`place_top_arbiter`
   * - T3
     - ``rxb_top``
     - placement
     - +0.177
     - 0
     - -0.390
     - 
     - 
     - 4,874,005 um², 68%
     - not run
     - :doc:`place_top_multipliers`
   * - T4
     - ``rxb_top``
     - placement
     - -1.146
     - -6.621
     - -0.403
     - 
     - 
     - 4,885,407 um², 69%
     - not run
     - :doc:`place_top_multipliers`
   * - T5
     - ``rxb_top``
     - placement
     - +0.059
     - 0
     - -0.209
     - 
     - 
     - 4,893,864 um², 69%
     - not run
     - :doc:`place_top_multipliers`
   * - P3
     - ``rxb_demod``
     - placement
     - +0.525
     - 0
     - -0.505
     - 
     - 
     - 538,268 um², 57.5%
     - not run
     - :doc:`place_top_multipliers`
   * - P4
     - ``rxb_demod``
     - scan stitched
     - +0.531
     - 0
     - -0.512
     - 
     - 
     - 539,230 um², 57.6%
     - not run
     - :doc:`place_scan`
   * - T6
     - ``rxb_top``
     - scan stitched
     - +0.242
     - 0
     - -0.226
     - 
     - 
     - 4,897,870 um², 68.8%
     - not run
     - :doc:`place_scan`
   * - R1
     - ``rxb_demod``
     - routed, GDS
     - -0.964 (capture); func +0.708 (flow)
     - 0 (func, flow)
     - -0.040 (shift); func -0.002
     - 0
     - 0 (router)
     - 
     - failed checks (timing and layout groups only)
     - :doc:`route_demod_first`
   * - R2
     - ``rxb_demod``
     - routed, GDS, whole sign-off
     - -0.054 (``scan_out``)
     - -0.248
     - +0.038
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 560,980 um², 65.2%
     - OPEN in both variants, 23 checks passed
     - :doc:`signoff_demod`
   * - T7
     - ``rxb_top``
     - routed (router stopped early), GDS
     - -14.95 (shift); func -1.366
     - -14.9 (func, flow)
     - -4.25 (shift); func -0.419
     - 0
     - 4,872 router markers, 1,757 of them shorts
     - 697,259 um², 70.1%
     - FAIL (timing and layout groups only)
     - :doc:`signoff_top`
   * - R3
     - ``rxb_demod``
     - routed, GDS, views
     - +0.498 (flow)
     - 0 (flow)
     - +0.039 (flow)
     - 0
     - 0 (router)
     - 685,574 um² with the SRAM, 65%
     - not run
     - :doc:`signoff_demod_freeze`
   * - R4
     - ``rxb_demod``
     - routed, GDS, views, sign-off stopped after the layout and timing checks
     - +0.416 (flow)
     - 0 (flow)
     - +0.034 (flow)
     - 0
     - 0 (router)
     - 687,745 um² with the SRAM, 65%
     - stopped, slew and ``scan_out`` budget failed
     - :doc:`signoff_demod_freeze`
   * - R5
     - ``rxb_demod``
     - R4 with the ECO stage, whole sign-off
     - +0.184 (capture); func +0.312
     - 0
     - +0.034
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 638,264 um², 65.1%
     - PASS in both variants
     - :doc:`signoff_demod_freeze`
   * - T8
     - ``rxb_top``
     - routed, GDS, whole sign-off stopped
     - -1.616 (shift, ``scan_out``); func -0.329
     - -0.929 (func)
     - -0.111 (shift); func -0.013
     - 0
     - 0 (router), 0 antenna nets
     - 649,550 um², 69%
     - stopped before its verdict
     - :doc:`route_top_t8`
   * - T9
     - ``rxb_top``
     - T8 with the ECO stage, dropped
     - -1.075 (flow)
     - -2.727 (flow)
     - -0.014 (flow)
     - 0
     - 0 (router)
     - 
     - not run
     - :doc:`route_top_t8`
   * - R6
     - ``rxb_demod``
     - rebuilt from the sources on the guarded carrier RTL, whole sign-off
     - +0.124 (capture); func +0.405
     - 0
     - +0.024
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 636,976 um², 64.9%
     - PASS in both variants
     - :doc:`route_demod_r6`
   * - T10
     - ``rxb_top``
     - from the sources to GDS around R6, whole sign-off started
     - -0.059
     - -0.130
     - +0.009 (shift)
     - 0
     - 0 (router), LVS clean, deck not finished
     - 655,639 um²
     - none, the deck and levels checks had not ended
     - :doc:`route_top_t10`
   * - T11
     - ``rxb_top``
     - T10's placement with margin clock regions, stopped at global route
     - -1.866 (flow, global route)
     - 
     - -2.436 (flow, global route)
     - 0
     - 
     - 
     - not run
     - :doc:`route_top_t11`
   * - T12
     - ``rxb_top``
     - from placement to GDS around R6, whole sign-off
     - +0.101
     - 0
     - +0.012 (shift); func +0.036
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 655,931 um², 68.6%
     - OPEN in both variants (mutants, electrical)
     - :doc:`route_top_t12`
   * - T13
     - ``rxb_top``
     - from the power grid to GDS around R6, whole sign-off
     - -0.172 (func, capture, bist)
     - -0.310
     - -0.063 (shift)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 656,900 um², 68.7%
     - FAIL in both variants (slack; electrical passes, its row was still listed)
     - :doc:`route_top_t13`
   * - T14
     - ``rxb_top``
     - from placement to GDS around R6 (rebuilt), whole sign-off
     - +0.108 (func, capture, bist)
     - 0
     - +0.024 (shift); func +0.061
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 659,957 um²
     - PASS in both variants; flat timing fails (-0.228 setup, -0.018 hold)
     - :doc:`route_top_t14`
   * - T15
     - ``rxb_top``
     - T14's routed database with an ECO round on the port budgets, to GDS, whole sign-off
     - +0.108 (func, capture, bist)
     - 0
     - +0.024 (shift); func +0.061
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 660,550 um²
     - PASS in both variants; flat timing passes (+0.108 setup, +0.023 hold)
     - :doc:`route_top_t15`
   * - T16
     - ``rxb_top``
     - release 1.1's final database (T15 rebuilt from commit adb85e8) with the ``KEEP_BAD_FCS``
       patch placed and routed, three func repair rounds and one in shift, to GDS, whole sign-off
     - +0.108 (func, capture, bist)
     - 0
     - +0.024 (shift); func +0.060
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 660,839 um²
     - PASS in both variants, ``frozen`` with 0 cells moved; flat timing passes (+0.108 setup,
       +0.023 hold)
     - :doc:`eco_top_keep_bad_fcs`
   * - R7
     - ``rxb_demod``
     - release 1.3's reset repairs (new input ``smp_restart``), from synthesis to GDS, whole
       sign-off
     - +0.145
     - 0
     - +0.038
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 639,569 um²
     - PASS in both variants
     - :doc:`release_1_3`
   * - T17
     - ``rxb_top``
     - release 1.3's RTL around R7 on the full top flow, three func ECO rounds, to GDS
     - -0.158 (slow, 2 endpoints)
     - -0.198
     - +0.043 (fast, func); shift +0.060
     - 0
     - 0 (router)
     - 667,680 um²
     - ``--only timing`` FAIL (slack), ``--only layout`` passes; whole sign-off not run
     - :doc:`release_1_3`
   * - T18
     - ``rxb_top``
     - RTL of commit 9c9a6a2 (register interface mended) around R7, full top flow, three func
       ECO rounds with the extraction read again after sizing, port and shift rounds, closing
       round (slow gates, clk inputs against the flat reference), to GDS
     - +0.168 (slow); shift +2.714
     - 0
     - +0.044 (fast, func); shift +0.063
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 691,637 um²
     - PASS in both variants; flat timing passes
     - :doc:`release_1_3`
   * - T19
     - ``rxb_top``
     - RTL of commit f3e6cf1 (ADC FIFO write side) around R7, full top flow, ECO rounds and the
       closing round with a slew limit of 0.30 ns, to GDS
     - +0.081 (flow, slow, judged); shift +2.574 (flow)
     - 0 (flow)
     - +0.039 (flow, fast, func); shift +0.061 (flow)
     - 0
     - 0 (router)
     - not read
     - not run but for ``--only electrical``, which passes (37 of 37); the flow's judge reports
       one clock buffer with a fanout of 11 against 8
     - :doc:`release_1_3`

Reading the table
-----------------

For the placement runs (P1 to P4 and T1 to T6) the timing is the flow's own at placement. Setup
is at the slow corner (1.08 V, 125 C) with 5% OCV derates, 0.25 ns setup uncertainty, ideal
clocks and placement parasitics, and hold is at the fast corner before any hold repair. Their
area is the standard-cell area with the placed utilization of the core, and the top's area
includes the four partitions as macros. The top's own standard cells are 599,817 um² in T5 and
603,823 um² in T6.

For the routed runs the timing is sign-off's, setup at the slow corner and hold at the fast corner
with extracted parasitics, taken as the worst over every mode. The mode is named where it is not
func, and the func figure follows it where it was recorded. Figures marked (flow) are the flow's
own, from its nominal extraction or, at global route, from estimated wires. A routed run's area is
its level's standard-cell area, and the utilization counts the macros. R3 and R4 give the flow's
design area, which includes the SRAM, so their 65% compares with the others. DRC is the detailed
router's count, with the KLayout deck and LVS wherever sign-off ran them.

How the runs build on each other
--------------------------------

R1 was routed from P4's stitched placement, and T7 from T6's database with the partition views of
R2. R3 fixed the partition outline, R4 put the freeze RTL inside it, and R5 is R4 after the ECO
stage. T8 and T9 read R4's partition views, and R5's from T8's final stage on, since the two
abstracts are identical. R6 rebuilt the partition after the carrier's loop assertions were guarded
by test mode, and T10 to T14 were all built around R6. T13 rebuilt the top from its power grid, and
T14 from placement, with R6 rebuilt from the same sources on a new machine. R7, T17 and T18 were built
from synthesis with release 1.3's RTL, T17 and T18 around R7's views.

Records
-------

.. toctree::
   :maxdepth: 1

   place_demod_size
   place_top_arbiter
   place_top_multipliers
   place_scan
   route_demod_first
   signoff_demod
   signoff_top
   signoff_demod_freeze
   route_top_t8
   route_demod_r6
   route_top_t10
   route_top_t11
   route_top_t12
   route_top_t13
   route_top_t14
   handoff_t14
   route_top_t15
   release_1_0
   release_1_1
   release_1_2
   fault_coverage
   eco_top_keep_bad_fcs
   release_1_3
