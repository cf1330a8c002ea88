Whole sign-off of the routed partition (R2)
===========================================

R2 rebuilt ``rxb_demod`` with ``make cts-demod route-demod final-demod gds-demod`` at 4 threads.
The changed common scripts made every stage from the floorplan on run again, and placement
repeated the figures of P4 (+0.531 ns setup, -0.512 ns hold). Every sign-off check then ran on the
result, once for each power variant::

    signoff run signoff/rxb_demod.toml -j 4 --out build/part2/so_func
    signoff run signoff/rxb_demod.toml -j 4 -D variant=shift -D workload=test=scan_shift --out build/part2/so_shift

The first func run ended ``SIGNOFF FAIL``, but eleven of its failures were R1 rows in
``signoff/pending`` with nothing left under them. With those rows removed and the one real miss
given a row of its own, the shift run ended ``SIGNOFF OPEN`` with 23 checks passed, and the func
run, repeated on the same database, ended ``SIGNOFF OPEN`` with 23 as well. Every check of the
layout, the decks and the logic passes. What remains open is six ``scan_out`` setup misses of up to
54 ps at the slow corner, the RTL's two failing bench runs with the checks that need them, and the
record.

Changes from R1
---------------

Each change answers a line of the R1 reports.

.. list-table::
   :header-rows: 1

   * - R1 report line
     - Change
     - R2
   * - ``port_skew ... 1.0448 ns (at most 0.5), scan_lockup_1/GATE_N at 0.9932, mean 2.038``
     - Stitching places each lockup latch beside the pin it drives, and the latch is an ordinary
       sink of the tree (no early tap)
     - 0.075 ns at slow, 0 of 226 port registers over
   * - ``capacitance ... A_DOUT[21] 79 fF (at most 64)``
     - A ``sg13g2_buf_4`` beside every loaded SRAM output, 2 um below the macro edge
     - worst ``A_DOUT[1]`` 9.7 fF
   * - ``port_buffers: 64 ports meet logic with no buffer or pad``
     - ``buffer_ports`` on inputs and outputs, and ``insert_buffer`` on the inputs under case
       analysis (``scan_en``, ``test_mode``, ``mbist_en``)
     - 0 ports
   * - ``hold/shift/fast ... -0.040447 ns, mbist_en to u_mbist/request``
     - After the func repair, the clock tree stage loads the shift, capture and bist constraints in
       turn, repairs setup and hold in each, and repairs func once more
     - +0.0376 ns
   * - ``setup/capture/slow ... -0.96354 ns, rst_n to u_sync/g_context[0].u_window_gate/u_icg/GATE``
       and ``recovery/capture/slow ... -0.23537 ns``
     - Same repair. In capture, ``rst_n`` reaches every reset pin and clock gate through the
       test-mode bypass in ``u_mbist``, over a reset tree that was built of ``sg13g2_buf_1``.
       Capture repair upsized 14 cells and added 2 buffers.
     - setup +0.269 ns, recovery +0.436 ns
   * - ``hold/func/fast ... -0.002072 ns, frm_ready``
     - Hold margin 0.10 ns instead of 0.05 ns
     - +0.0376 ns
   * - ``Cannot add cell scan_lockup_0_clock_tap`` (power, ir, parasitics)
     - The tap buffers were already named apart from their nets in the clock tree script, and the
       latch taps are gone
     - all nets annotated, power and IR ran

The capture path is real, so it was repaired rather than excepted. The reset bypass is
``functional_rst_n = test_mode ? rst_n : functional_release`` in ``rxb_demod_mbist.sv``, and
nothing holds ``rst_n`` still while ``test_mode`` is high.

Results
-------

.. list-table:: Worst slack in ns, from the func run
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - -0.054
     - +0.179
     - +0.325
     - +0.186
     - +0.109
     - +0.038
   * - shift
     - +3.095
     - +3.328
     - +3.474
     - +0.186
     - +0.109
     - +0.038
   * - capture
     - -0.054
     - +0.179
     - +0.325
     - +0.186
     - +0.109
     - +0.038
   * - bist
     - -0.054
     - +0.179
     - +0.325
     - +0.186
     - +0.109
     - +0.038

Register-to-register setup has 0.691 ns at slow in func, and every setup figure of -0.054 ns is
the same ``scan_out`` path. The thinnest check of all is removal at fast, 0.031 ns from ``rst_n``
to ``u_mbist/bist_enable``, in every mode.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - R2
   * - Placed cells, cell area, utilization
     - 31,068, 560,980 um², 65.2%
   * - Wire length, router violations
     - 1,109,883 um, 0
   * - Clock latency, skew, port skew (slow)
     - 1.995 ns, 0.350 ns, 0.202 ns
   * - Power at typical, func workload
     - 22.81 mW (clock 11.99 mW)
   * - Power at typical, shift workload
     - 11.28 mW (clock 6.65 mW)
   * - Static IR drop, func workload
     - 0.235% (VDD) and 0.233% (VSS), limit 0.8%
   * - Static IR drop, shift workload
     - 0.092% (VDD) and 0.088% (VSS)
   * - DRC (862 KLayout rules)
     - 0 markers
   * - LVS
     - 69,105 instances, 31,163 nets, 127 ports, 0 faults

The IR figure feeds each TopMetal1 strap at its north and south ends only, which is how the
``[power]`` sources in ``signoff/rxb_demod.toml`` are set. The top feeds those straps along their
whole length from TopMetal2, so this is the worse case for the middle rows.

The flow's own figures followed the usual pattern. Setup read -0.292 ns at global route and
-0.058 ns after extraction, both on ``scan_out``. Global routing had no overflow, and detailed
routing ended with 0 violations after one antenna round for a single net.

Views for the top
-----------------

``make abstract-demod`` now writes the views from ``6_final.odb`` and its SPEF, one OpenROAD
session a corner, with no driving cell on ``clk``. The clock-to-output of ``frm_valid`` into the
smallest load reads 0.975 ns at fast, 1.397 ns at typical and 2.174 ns at slow, so each view carries
its own corner's clock latency. The LEF has the same pins and obstructions as the one written from
the placed database.

What failed
-----------

Timing. Six of the eight ``scan_out`` ports miss setup at the slow corner in func, capture and
bist::

    fail output_setup/func/slow_1p08V_125C: -0.054035 ns (at least 0), scan_lockup_3/Q to scan_out[3];
         6 of 60 endpoints miss, by 0.2475 ns in all

The path starts at the falling edge, so half a period (4.255 ns), the latch (0.41 ns), the port
buffer (0.19 ns) and the setup uncertainty (0.25 ns) have to fit in the 60% of the period that the
40% output budget leaves. That sum is 5.105 ns of the 5.106 ns, so a latch clocked exactly at the
mean arrival meets the budget with nothing to spare, and the tree clocks these latches about 0.05 to
0.075 ns after the mean. Placing the latch by its pin removed the long output wire of R1 but
cannot recover the last 54 ps. There are three ways out, none of them taken here: clock each
latch up to about 0.2 ns early, which keeps port skew well under its 0.5 ns limit; a false path
from the latches to ``scan_out`` in func, capture and bist, where ``scan_en`` is low and
``scan_out`` reaches only scan data pins and the tester; or a smaller output budget for
``scan_out`` in the specification.

Function. The ``reset_adc`` and ``bist`` bench runs fail on the RTL, as before, so bench,
coverage, mutants and gatesim stay open under their common rows in ``signoff/pending``.

Record. ``runs/signoff.csv`` has no row for the partition yet.

Not judged. ``levels``, ``goals``, ``faults``, ``frozen`` and ``rebuilt`` have nothing to judge at
this level.

Weak points
-----------

- Hold at the fast corner is 0.038 ns, and removal 0.031 ns. The flow repaired hold to 0.10 ns
  with placement parasitics and lost about 60 ps to routing and extraction, so a margin of
  0.10 ns is barely enough here.
- The flow extracts with the platform's single nominal rule set, while sign-off uses its own
  corner rules. The partition's timing views for the top use that same nominal SPEF at every corner.
- Repair in the other modes runs in one session by clearing the case values on every input and
  reading the mode's constraint files again. The top's modes bring clocks of their own, so the top
  still repairs its main mode only.

Record
------

Both variants were run once more on the same database with ``--record``, and their figures stand
in ``runs/signoff.csv``. Those runs repeated the verdicts above, with the same slack, power and
area. The RTL changed after R2 (commit 81c711d), so the recorded figures move once the partition
is built again.
