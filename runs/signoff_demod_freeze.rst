Partition on the freeze RTL (R3 to R5)
======================================

R3 fixed the outline, R4 built the freeze RTL inside it, and R5 is R4 after an ECO on the routed
database. Each was built with ``make gds-demod abstract-demod`` at 4 threads, R5 with the stages
up to routing held (``make -o route-demod ...``), since only the ECO and the stages after it were
new.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - What it decided
   * - R3
     - RTL of commit 3c74907, flow of commit 96850d6 (``scan_out`` budget of 25%)
     - Core 1028.16 um square at 55.80% starting utilization (540,363 um² of cells and the SRAM's
       49,488 um²), die 1051.20 x 1050.84 um. Routed with 0 router violations. The core side was
       then fixed in the floorplan script.
   * - R4
     - RTL of commit 6edddf8 (second frequency estimate), core fixed
     - 31,724 cells after synthesis, 55.85% starting utilization, 0 router violations. Its
       abstract differs from R3's only by 0.145 um of obstruction at the east edge. Sign-off
       found one SRAM input over its slew limit.
   * - R5
     - R4 with the ECO stage of commit 0ef663a (``flow/eco.tcl``)
     - One buffer on ``bist_read_enable``, 0 router violations after the incremental route.
       Abstract identical to R4's byte for byte.

What R4's sign-off found
------------------------

Both power variants of R4 were run whole and stopped once every layout and timing check had
reported. Two things failed besides rows of ``signoff/pending`` that had nothing left under them::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_store/u_sram/u_macro/A_BIST_REN 0.6484 ns (at most 0.5952)
    fail output_delay/func: scan_out[0], ... [0, 2.128] ns against the mean clock arrival (max at least 3.40424)

The first is a placement estimate that routing undid: ``bist_read_enable`` leaves an
``sg13g2_sdfrbpq_1`` in the march engine and runs to the SRAM's pin 30 um away, with two more
loads. The ECO stage reads the extracted wires and repairs slew, capacitance and fanout with 15%
margins, since its nominal extraction reads about 11% lighter than the slow corner's largest RC.
It found this one net and put a buffer on it.

The second is the configuration, not the layout. ``scan_out`` leaves from a lockup latch that
opens on the falling edge, and the SDC gives it 75% of the period inside since R3. With that
budget all eight ``scan_out`` ports meet setup (R2 missed by 54 ps with 60%), and the signoff
configuration now states the same budget.

R5 whole sign-off
-----------------

The func variant of R5, run whole at commit 3a05fb6::

    SIGNOFF FAIL rxb_demod-func (not signed off): 26 passed; failed: mutants, gatesim, record

Mutants and gatesim failed only on the rows ``rxb_*:mutants`` and ``rxb_*:gatesim``, which had
nothing left under them for the partition (the mutant draws caught 26 of 30 and 18 of 20, and
every bench run passed on both netlists from every start), and ``record`` on figures that had
moved since R2. The rows now name the top alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R5
   * - Cells after synthesis
     - 27,523
     - 31,723
   * - Die
     - 990.72 x 990.36 um
     - 1051.20 x 1050.84 um
   * - Setup slack, slow, func
     - -0.054 ns (``scan_out``)
     - +0.184 ns (capture), +0.312 ns (func)
   * - Hold slack, fast
     - +0.038 ns
     - +0.034 ns
   * - Power, workload
     - 22.8 mW
     - 25.7 mW
   * - Static IR drop, func
     - 0.235%
     - 0.273%
   * - Lines and branches covered
     - not taken
     - 98.3%, 97.7%
   * - Mutants caught, all and control
     - not taken
     - 86.7%, 90%
   * - DRC, LVS, antenna
     - clean
     - clean

Own checks on R5: hold buffers are 0.73% of the standard-cell area (285 ``sg13g2_dlygate4sd3_1``),
and the shift clock reaches the partition's 4,835 flops within 0.413 ns at slow, 0.246 ns at
typical and 0.165 ns at fast, against the 2 ns that the plan leaves a group.

Weak points
-----------

- Hold at the fast corner is 34 ps. The flow repairs hold to 0.10 ns with placement parasitics,
  and routing and extraction take most of that.
- R4's and R5's clock tree stage ran with ``flow/cts.tcl`` as it stood before the top's hook for
  tree options (commit 4ef9107); the added line is empty for the partition, so a rebuild from a
  later commit repeats the stage, with the same result expected but not yet seen.
- ``eco.tcl`` gained the renaming of escaped names and an antenna loop after R5 ran; both do
  nothing on this partition, which has no such names and no antenna violation after the ECO.

Recorded runs
-------------

Both variants of R5 were then run whole with ``--record`` at commit 3b3052e, with the stale rows
gone::

    SIGNOFF PASS rxb_demod-func: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rxb_demod-shift: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The shift variant's workload draws 12.7 mW with a static drop of 0.114%. Their figures stand in
``runs/signoff.csv``.
