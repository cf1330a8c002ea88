Partition on the guarded carrier RTL (R6)
=========================================

R6 is ``rxb_demod`` rebuilt from its sources, from synthesis to GDS, after the one RTL change
since freeze. T8's sign-off had run the ``scan_shift`` bench on the final netlist, where the top
simulates the partitions as RTL, and the random scan data fired the carrier's first internal loop
assertion. Commit 3074d8d makes both of the carrier's loop assertions ignored while ``test_mode``
is high. The assertions are not synthesized, so no logic changed, but R5 had been built from the
RTL before the change, and the partition was built again from its sources.

The build ran on the sources of commit 589a7f5 at 4 threads, with every stage from synthesis on.
The flow's own figures followed the pattern of R5. Setup read +0.222 ns after the clock tree
stage, -0.415 ns at global route on estimated wires, and +0.438 ns on the final extraction, with
hold at +0.024 ns. The lines of the build log that matter:

.. code-block:: text

   core 1028.16 x 1028.16 um, starting utilization 55.88%
   [INFO GRT-0018] Total wirelength: 1906516 um
   [INFO DRT-0199]   Number of violations = 6529.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   ECO: 1 new or resized cells
   Design area 686464 um^2 65% utilization.

Global routing had no overflow. The detailed router went 6529, 1377, 1154, 7 and 0 over five
iterations, and the two antenna rounds after it each fixed one net with a diode. The ECO stage
found one net over the slew limit and buffered it, as it did in R5. The log does not name the net.

Sign-off
--------

Both power variants were run whole with ``--record`` on the same sources::

    SIGNOFF PASS rxb_demod-func: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rxb_demod-shift: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The thinnest setup item is a recovery check in capture, where ``rst_n`` reaches the reset pins
through the test-mode bypass, and the thinnest hold item is a scan data pin in the timing loop::

    recovery/capture/slow_1p08V_125C 0.12441 ns (at least 0), rst_n to u_frame_asm/channel_state[153]$_DFF_PN0_/RESET_B
    hold/func/fast_1p32V_m40C 0.023877 ns (at least 0), u_timing/g_context[2].step_bank[6]$_DFF_PN0_/Q to u_timing/offset[9]$_DFF_PN0_/SCD

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - Cells after synthesis
     - 31,723
     - 31,801
   * - Standard-cell area
     - 638,264 um²
     - 636,976 um²
   * - Wire length
     - 1.296 m
     - 1.298 m
   * - Setup slack at slow, worst mode
     - +0.184 ns (capture)
     - +0.124 ns (capture, recovery)
   * - Setup slack at slow, func
     - +0.312 ns
     - +0.405 ns
   * - Hold slack at fast
     - +0.034 ns
     - +0.024 ns
   * - Power, func and shift workloads
     - 25.67 mW, 12.73 mW
     - 25.48 mW, 12.48 mW
   * - Static IR drop, func and shift
     - 0.273%, 0.114%
     - 0.268%, 0.104%
   * - Hold buffers (``make check-hold-share``)
     - 0.73% (285 cells)
     - 0.88% (344 cells)
   * - Lines and branches covered
     - 98.3%, 97.7%
     - 98.3%, 97.7%
   * - Mutants caught, all and control
     - 86.7%, 90%
     - 86.7%, 90%
   * - Verdict, both variants
     - SIGNOFF PASS
     - SIGNOFF PASS

R5's figures come from its record and its recorded runs. R6's chains are 8 x 604 to 605
flops, and the scan shift simulation passes through its final netlist (5,101 bits).

What is left
------------

- Synthesis gave 78 more cells than R5 from RTL whose logic did not change. This has not been
  traced.
- Hold at the fast corner is 24 ps, 10 ps less than R5's.
- R6's timing views were written again later for T12, with sign-off's corner scaling and the
  derate raise. The routed database itself was not rebuilt, and the whole sign-off above was not
  repeated after that.
