Release 1.2 (commit 8145252)
============================

Release 1.2 is commit 8145252: the partition R6 and the top T16, which is release 1.1's top with
``CONTROL.KEEP_BAD_FCS`` made as a functional ECO (see :doc:`eco_top_keep_bad_fcs`). Commit
8145252 differs from commit c3f6811, on which ``make signoff`` ran, only in ``runs/signoff.csv``,
which holds the figures that the top's two runs in that ``make signoff`` recorded.

Unlike release 1.1, the build was not made from an empty folder inside the release run. The
start (release 1.1's top, rebuilt from commit adb85e8 by ``make start-top``), the partition, the
change stage, the repair rounds, fill, GDS and views were built in this session's build folder
by the same targets, from files committed in commits 94be010 to c3f6811, and ``make signoff``
found every stage's inputs unchanged. One file was copied by hand: the start's floorplan report,
with the command that commit c3f6811 adds to ``change-top``, after the first ``make signoff``
stopped at the floorplan check for want of it. That run was stopped, the fix was committed, and
the run below started again.

make signoff
------------

``make signoff SIGNOFF_RECORD=--record`` on commit c3f6811 ran to its end: **24 passed, 0 failed,
0 listed misses**, 5,728 s of wall time at 15 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``build_levels``, ``start_check`` (release 1.1's figures on the start: record 8 of 8)
     - PASS
     - 2, 340
   * - ``signoff_demod_func``, ``signoff_demod_shift``
     - PASS, SIGNOFF PASS with 34 checks each, R6's figures
     - 2,004, 1,992
   * - ``signoff_top_func``, ``signoff_top_shift`` (recording)
     - PASS, SIGNOFF PASS with 34 checks each, ``frozen``, ``equiv`` and ``rtl`` among them
     - 3,237, 3,204
   * - ``floorplans``, ``chains``, ``hold_share_demod``, ``hold_share_top``
     - PASS (top chains 637 to 639 flops; hold buffers 2.03% of the top's cell area, 827 cells)
     - 1 to 3
   * - ``shift_top``, ``shift_final``
     - PASS (assembled top, final netlists: 24,744 bits, none wrong)
     - 119, 9
   * - ``shift_edges``
     - PASS (6.572 ns at slow, 7.110 ns typical, 7.375 ns fast)
     - 233
   * - ``bist_gates``
     - PASS (all nine SRAMs pass; a stuck bit in each is reported)
     - 12
   * - ``fault_coverage_demod``, ``fault_coverage_top``
     - PASS (test coverage 96.98% and 96.09%)
     - 249, 261
   * - ``ir_sum``
     - PASS (func 1.137% VDD, 1.158% VSS; shift 0.837% and 0.843%, at 1.25 times the power)
     - 1
   * - ``flat_func``, ``flat_capture``, ``flat_bist``, ``flat_shift``, ``flat_timing``
     - PASS
     - 475, 457, 464, 175, 1

The simulations of ``shift_final`` and ``bist_gates`` reused binaries that the stopped run had
built from the same netlists, hence their short times.

The flat check's summary::

    mode     corner    setup WNS    setup TNS     hold WNS     hold TNS  parasitics
    func     slow         0.1081       0.0000       0.0769       0.0000  complete
    func     fast         1.3438       0.0000       0.0233       0.0000  complete
    shift    slow         0.7548       0.0000       0.0770       0.0000  complete
    shift    fast         5.0765       0.0000       0.0233       0.0000  complete
    capture  slow         0.1081       0.0000       0.0769       0.0000  complete
    capture  fast         1.3438       0.0000       0.0233       0.0000  complete
    bist     slow         0.1081       0.0000       0.0769       0.0000  complete
    bist     fast         1.3438       0.0000       0.0233       0.0000  complete

signoff run --release
---------------------

In the same build, after ``make signoff`` and with ``runs/signoff.csv`` of commit 8145252,
``signoff run signoff/rxb_top.toml -j 4 --release``: **SIGNOFF PASS**, 32 checks passed and 2 not
applicable (``rebuilt``, ``faults``), in about 3,200 s. Its record check passed 20 of 20 items
against the figures that ``make signoff`` recorded, and the design's own bench caught 26 of 30
mutants and 19 of 20 in control logic. A local ``.ci/run`` of commit 8145252 shared the machine
with it (17 passed, 0 failed, 2,012 s), and the run noted that the bench's runs took 42 s of CPU
time in all, against the 40 s that ``signoff`` asks for. It is a note, and the run passed; the
same runs took 32.9 s in ``make signoff``'s func run of the top.

make handoff
------------

``make handoff`` after it ended ``HANDOFF DONE: 94 files in build/handoff``, the same count as
release 1.1's package.

What 1.2 does not cover
-----------------------

Release 1.2 lists no miss. The partition's ``signoff run --release`` was not run again, since R6
is release 1.1's and its two runs in this ``make signoff`` repeat its recorded figures. The items
that remain are those of the integration notes' "Open items": no tester pattern file, the mutants
at a release with no margin (26 of 30 against 26), and the top model's ``max_clock_tree_path``
for ``clk``. The fault simulator's cross-check against Icarus has not been run on T16.
