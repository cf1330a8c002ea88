Release 1.1 (commit adb85e8)
============================

Release 1.1 is commit adb85e8: the partition R6 and the top T15, with the sources, flow,
constraints, benches and records of both levels, and the figures of R6's and T15's recorded
signoff runs in ``runs/signoff.csv``. It was made from a clean clone of that commit in a folder
beside the project's, with ``build/`` a link to an empty build folder of its own, on this machine
(15 cores). Nothing was reused from an earlier build.

make signoff
------------

``make signoff`` ran to its end: **21 passed, 0 failed, 0 listed misses**, 14,103 s of wall time
at 15 threads. The partition's and the top's ``signoff run --release`` ran beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``build_levels`` (both levels from the sources to GDS and views)
     - PASS
     - 7,673
   * - ``signoff_demod_func``, ``signoff_demod_shift``
     - PASS, SIGNOFF PASS with 30 checks each (record: 19 of 19 items)
     - 2,562, 2,539
   * - ``signoff_top_func``, ``signoff_top_shift``
     - PASS, SIGNOFF PASS with 31 checks each (record: 20 of 20 items)
     - 3,496, 3,537
   * - ``floorplans``, ``chains``, ``hold_share_demod``, ``hold_share_top``
     - PASS (hold buffers: partition 0.88%, 344 cells; top 2.02%, 825 cells)
     - 1 to 4
   * - ``shift_top``, ``shift_final``
     - PASS (final netlists: 5,101 and 24,746 bits, none wrong)
     - 159, 197
   * - ``shift_edges``
     - PASS (6.560 ns at slow, 7.102 ns typical, 7.371 ns fast)
     - 193
   * - ``bist_gates``
     - PASS (all nine SRAMs pass; a stuck bit in each is reported)
     - 226
   * - ``ir_sum``
     - PASS (func 1.136% VDD, 1.158% VSS; shift 0.837% and 0.843%, at 1.25 times the power)
     - 1
   * - ``flat_func``, ``flat_capture``, ``flat_bist``, ``flat_shift``
     - PASS (the sessions ran)
     - 365, 348, 370, 141
   * - ``flat_timing``
     - PASS
     - 1

The flat check's summary::

    mode     corner    setup WNS    setup TNS     hold WNS     hold TNS  parasitics
    func     slow         0.1082       0.0000       0.0759       0.0000  complete
    func     fast         1.3440       0.0000       0.0233       0.0000  complete
    shift    slow         0.7437       0.0000       0.0760       0.0000  complete
    shift    fast         5.0725       0.0000       0.0233       0.0000  complete
    capture  slow         0.1082       0.0000       0.0759       0.0000  complete
    capture  fast         1.3440       0.0000       0.0233       0.0000  complete
    bist     slow         0.1082       0.0000       0.0759       0.0000  complete
    bist     fast         1.3440       0.0000       0.0233       0.0000  complete

These are the flat figures of T15 (setup +0.108 ns, hold +0.023 ns), now from a build of its own
(T15's first flat figures came from the extraction of a run that was stopped). The by-hand build
of T15 was not on this machine any more, so the builds were compared by their figures, not by
their files. Every figure that ``runs/signoff.csv`` records for R6 and T15 came out the same, to
the six digits that the file keeps: the top at setup +0.108152 ns and hold +0.024415 ns, 149.29
mW in func and 124.42 mW in shift, IR drop 0.658% (VDD) and 0.659% (VSS) in func; the partition
at setup +0.124413 ns and hold +0.023876 ns, 25.48 mW in func. The record check, which
compares each run with those figures, passed in both variants at both levels.

signoff run --release
---------------------

In the same clone, beside ``make signoff``:

- ``signoff run signoff/rxb_demod.toml -j 4 --release``, after the partition's build: **SIGNOFF
  PASS**, 30 checks (record: 19 of 19 items), in about 1,960 s.
- ``signoff run signoff/rxb_top.toml -j 4 --release``, after the partition's func run and beside
  the top's two runs: **SIGNOFF PASS**, 31 checks (record: 20 of 20 items; mutants 26 of 30 and
  19 of 20 by the design's own bench), in about 2,470 s.

The top's release run noted that the bench's runs took 41 s of CPU time in all, against the 40 s
that ``signoff`` asks for, while three top runs shared the machine. It is a note, and the run
passed. The same runs took 33.8 s in T15's func run on a quieter machine.

make handoff
------------

``make handoff`` in the same clone after ``make signoff`` ended ``HANDOFF DONE: 94 files in
build/handoff``, the same count as T14's package.

What 1.1 does not cover
-----------------------

Release 1.1 lists no miss. The items that remain are those of the integration notes' "Open
items": no tester pattern file, the mutants at a release with no margin (26 of 30 against 26),
and the top model's ``max_clock_tree_path`` for ``clk``. The stuck-at coverage in
:doc:`fault_coverage` was measured on this build's final netlists, with a tool that the release
commit does not yet contain.
