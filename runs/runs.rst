Runs
====

Every run of the flow that decided something, in order. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV derates and 0.25 ns setup uncertainty, with ideal clocks and
placement parasitics, so it comes before any clock tree or hold repair. Hold is the fast
corner's, before hold repair. Nothing has been routed yet, so overflow and DRC counts do not
exist. Area is the standard-cell area with the placed utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area, utilization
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
     - this table
   * - T6
     - ``rxb_top``
     - scan stitched
     - +0.242
     - 0
     - -0.226
     - 
     - 
     - 4,897,870 um², 68.8%
     - this table

P4 and T6 are the runs of commit 4b69d5f, after the demodulator's acquisition changes and the
clock gates that open during reset. They place the same floorplans as P3 and T5, and their
chains are 8 x 533 to 534 flops in the partition and 8 x 637 to 638 at the top.

The top's area includes the four partitions as macros. Its own standard cells are 599,817 um²
in T5 and 603,823 um² in T6.

Routed partition
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area, utilization
     - Record
   * - R1
     - ``rxb_demod``
     - routed, GDS
     - +0.708 (slow, extracted)
     - 0
     - +0.008 (fast, flow); -0.002 (signoff)
     - 0
     - 0 (router)
     - 
     - :doc:`route_demod_first`
   * - R2
     - ``rxb_demod``
     - routed, GDS, whole sign-off
     - -0.054 (slow, ``scan_out``); +0.691 register to register
     - -0.248 (6 ``scan_out`` ports)
     - +0.038 (fast, signoff)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 560,980 um², 65.2%
     - :doc:`signoff_demod`

   * - R3
     - ``rxb_demod``
     - routed, GDS, views
     - +0.498 (slow, flow, extracted)
     - 0
     - +0.039 (fast, flow)
     - 0
     - 0 (router)
     - 685,574 um², 65%
     - :doc:`signoff_demod_freeze`
   * - R4
     - ``rxb_demod``
     - routed, GDS, views, sign-off stopped after the layout checks
     - +0.416 (slow, flow, extracted)
     - 0
     - +0.034 (fast, flow)
     - 0
     - 0 (router)
     - 687,745 um², 65%
     - :doc:`signoff_demod_freeze`
   * - R5
     - ``rxb_demod``
     - R4 with the ECO stage, whole sign-off
     - +0.184 (slow, signoff, capture)
     - 0
     - +0.034 (fast, signoff)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 638,264 um² of cells, 65.1%
     - :doc:`signoff_demod_freeze`

R3 fixed the partition's outline, R4 is the freeze RTL inside it and R5 is R4 after the ECO stage;
R5 is the partition that the top uses.

R2 is the partition built by the flow of commit bef6d16, whose RTL predates the acquisition
change of commit 81c711d. It was rebuilt from its floorplan with the lockup latches beside their
pins, SRAM output and port buffers, and timing repair in every mode. Both power
variants of its whole sign-off end SIGNOFF OPEN with 23 checks passed.

Routed top
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area, utilization
     - Record
   * - T7
     - ``rxb_top``
     - routed (router stopped early), GDS
     - -1.366 (slow, signoff)
     - -14.9 (flow, extracted)
     - -0.419 (signoff)
     - 0
     - 4,872 router markers, 1,757 of them shorts (router stopped after two iterations)
     - 697,259 um² of the top's own cells, 70.1% with the macros
     - :doc:`signoff_top`

   * - T8
     - ``rxb_top``
     - routed, GDS, whole sign-off
     - -0.329 (slow, signoff, FFT multiplier)
     - -0.929 (6 endpoints)
     - -0.013 (fast, signoff)
     - 0
     - 0 (router), 0 antenna nets
     - 649,550 um² of the top's own cells, 69% with the macros
     - :doc:`route_top_t8`
   * - T9
     - ``rxb_top``
     - T8 with the ECO stage, dropped
     - -1.075 (slow, flow, extracted)
     - -2.727 (flow)
     - -0.014 (flow)
     - 0
     - 0 (router)
     - 
     - :doc:`route_top_t8`
   * - R6
     - ``rxb_demod``
     - rebuilt from the sources on the guarded carrier RTL, whole sign-off
     - +0.124 (slow, signoff, capture recovery)
     - 0
     - +0.024 (fast, signoff)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 636,976 um² of cells
     - :doc:`route_top_t10`
   * - T10
     - ``rxb_top``
     - from the sources to GDS around R6, with repair at global route and the ECO stage, whole sign-off started
     - -0.059 (slow, signoff, 3 endpoints)
     - -0.130 (signoff)
     - +0.009 (fast, signoff, shift)
     - 0
     - 0 (router), LVS clean, deck not finished
     - 655,639 um² of standard cells
     - :doc:`route_top_t10`
   * - T11
     - ``rxb_top``
     - T10's placement with the margins split from the channels in the tree, to global route only, dropped
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`route_top_t10`
   * - T12
     - ``rxb_top``
     - T10's flow with the grid offset, corner-scaled views with derated input constraints, and
       the ECO's electrical repair in two func rounds, from placement to GDS around R6, whole
       sign-off in both variants
     - +0.101 (slow, signoff)
     - 0 (signoff)
     - +0.012 (fast, signoff)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean
     - 655,931 um² of standard cells
     - :doc:`route_top_t12`

T7 is the top built from placement run T6's database with the views of R2, by the generic stage
scripts as they stood before the partition's changes of R2 were merged with the top's hooks.
A rebuild from a later commit also buffers the top's SRAM outputs and places the lockup latches
beside the partitions' scan inputs, so it will not repeat T7 exactly.

