Release 1.0 (commit 31dd537)
============================

Release 1.0 is commit 31dd537: the partition R6 and the top T14, with the sources, flow,
constraints, benches and records of both levels, and the figures of T14's recorded signoff runs
in ``runs/signoff.csv``. It was made from a clean clone of that commit in a folder beside the
project's, with ``build/`` a link to a build folder of its own, on this machine (15 cores).

make signoff
------------

``make signoff`` ran to its end: **20 passed, 0 failed, 1 listed miss**, 12,963 s of wall time
at 15 threads, with other runs beside it for most of that time.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``build_levels`` (both levels from the sources to GDS and views)
     - PASS
     - 6,765
   * - ``signoff_demod_func``, ``signoff_demod_shift``
     - PASS, SIGNOFF PASS with 30 checks each
     - 2,583, 2,544
   * - ``signoff_top_func``, ``signoff_top_shift``
     - PASS, SIGNOFF PASS with 31 checks each (record: 20 of 20 items)
     - 3,197, 3,210
   * - ``floorplans``, ``chains``, ``hold_share_demod``, ``hold_share_top``
     - PASS (hold buffers: partition 0.88%, top 1.94%)
     - 2 to 6
   * - ``shift_top``, ``shift_final``
     - PASS (final netlists: 5,101 and 24,746 bits, none wrong)
     - 219, 331
   * - ``shift_edges``
     - PASS (6.560 ns at slow, 7.102 ns typical, 7.371 ns fast)
     - 209
   * - ``bist_gates``
     - PASS (all nine SRAMs pass; a stuck bit in each is reported)
     - 369
   * - ``ir_sum``
     - PASS (func 1.136% VDD, 1.158% VSS; shift 0.837% and 0.843%, at 1.25 times the power)
     - 1
   * - ``flat_func``, ``flat_capture``, ``flat_bist``, ``flat_shift``
     - PASS (the sessions ran)
     - 415, 414, 412, 146
   * - ``flat_timing``
     - **FAIL, a listed miss** (row ``flat_timing`` of that commit's ``signoff/pending``)
     - 1

The flat check's summary::

    mode     corner    setup WNS    setup TNS     hold WNS     hold TNS  parasitics
    func     slow        -0.2280      -0.2280       0.0759       0.0000  complete
    func     fast         1.3440       0.0000      -0.0175      -0.1501  complete
    shift    slow         0.7438       0.0000       0.0760       0.0000  complete
    shift    fast         5.0725       0.0000       0.0233       0.0000  complete
    capture  slow        -0.2280      -0.2280       0.0759       0.0000  complete
    capture  fast         1.3440       0.0000      -0.0175      -0.1501  complete
    bist     slow        -0.2280      -0.2280       0.0759       0.0000  complete
    bist     fast         1.3440       0.0000      -0.0175      -0.1501  complete

The builds repeat the by-hand build of T14: the partition's final database and netlist, the top's
synthesized netlist and its routed and first two ECO databases have the same SHA-1 in both build
folders. The top's signoff figures equal T14's recorded ones (setup +0.10815 ns, hold +0.024418
ns, power 149.29 mW in func and 124.42 mW in shift, IR 0.658% and 0.659% in func, mutants 26 of
30 and 19 of 20 by the design's own bench).

signoff run --release
---------------------

In the same clone, after ``make signoff``'s partition runs:

- ``signoff run signoff/rxb_demod.toml -j 4 --release``: **SIGNOFF PASS**, 30 checks.
- ``signoff run signoff/rxb_top.toml -j 4 --release``: **SIGNOFF PASS**, 31 checks (record: 20 of
  20 items; mutants 26 of 30 and 19 of 20 by the design's own bench).

What 1.0 does not sign off
--------------------------

Flat timing of the whole hierarchy. Flat, the setup from ``scan_in[5]`` into
``u_arbiter/g_skid[3].u_skid/count[2]`` (SCD) misses by 0.228 ns at slow, and the output hold of
``m_axis_tdata[5]`` by 0.018 ns at fast (18 ``m_axis_tdata`` bits miss, hold TNS -0.150 ns), in
func, capture and bist. The top's own signoff passes both paths (+0.360 ns and +0.233 ns). The
port budgets count from the mean arrival of ``clk`` at the registers; flat, that mean takes in
the partitions' registers, which are clocked later than the top's (see :doc:`route_top_t14`).
A chip using 1.0 should clock its registers at the AXI4-Stream no later than the top's own mean
arrival. T15 (:doc:`route_top_t15`) closes the item after the release.
