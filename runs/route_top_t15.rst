Top with an ECO round on the port budgets (T15)
===============================================

T15 is T14 (the top around R6) with one more ECO round, on the port budgets of ``clk``, to close
flat timing of the whole hierarchy. It is built on the flow of commit c4df59c from T14's routed
database in the by-hand build: ``make eco-top final-top gds-top abstract-top`` at 8 threads,
which ran T14's two func rounds again, then the new round, then the shift round. Everything
before the ECO is T14's (the stages up to routing report their inputs unchanged).

Cause
-----

T14's flat sessions missed setup by 0.228 ns at slow from ``scan_in[5]`` into
``u_arbiter/g_skid[3].u_skid/count[2]`` (SCD) and output hold by 0.018 ns at fast at
``m_axis_tdata[5]``, with most ``m_axis_tdata`` bits within 0.02 ns of it, in func, capture and
bist. The top's own sign-off timing passed the same paths at +0.360 ns and +0.233 ns. The port
budgets count from the register that ``at_mean_arrival`` picks, the one nearest the mean arrival
of ``clk`` over the registers that the session sees. With the partitions' timing views those are
the top's registers only (mean 4.130 ns at slow on T14); flat they are all registers, and the
partitions' are clocked later (mean 4.854 ns), so each budget starts later: 0.588 ns at slow
and 0.251 ns at fast, as the two paths' slacks give it. A later reference costs the setup of an
input and the hold of an output; the other two sides gain.

An own flat session on T14 (``report_checks -through`` the partitions' pins, func) showed why
the top's trees cannot simply be moved to the partitions' arrival: scan hops from the top into
the partitions and between them have as little as +0.411 ns of setup at slow, so delaying the
top's 4,685 registers by about 0.72 ns would break them. The fix is made at the ports instead.

Change
------

``flow/rxb_top/ports.tcl``, sourced by the ECO hook in a round of its own between the second
func round and the shift round (``ECO_STEP=ports``, func constraints, the scaled extraction of
the round before):

- each input budgeted against ``clk`` (``scan_in[*]``, ``m_axis_tready``) whose setup at slow is
  short of 0.588 ns plus a 0.10 ns margin loses delay cells (``sg13g2_dlygate*``) on its worst
  path, longest first, as long as its hold at fast keeps 0.06 ns;
- each output budgeted against ``clk`` whose hold at fast is short of 0.251 ns plus a 0.06 ns
  margin gets ``sg13g2_dlygate4sd1_1`` cells (``port_hold_delay<N>``, nets
  ``port_hold_net<N>``) ahead of its port buffer, one at a time, and the round stops if its setup
  at slow falls under 0.10 ns.

On this database the round removed one cell from ``scan_in[5]`` (``hold17439``, 0.826 ns at
slow, 0.288 ns at fast; setup +0.348 ns and hold +1.269 ns at fast before it) and added 42 cells
at the AXI4-Stream outputs (one at 34 of them, two at ``m_axis_tdata[0]``, ``[4]``, ``[5]`` and
``[6]``); their setup at slow stays at +2.678 ns or more in the round. The shift round after it
inserted 24 hold buffers (T14's inserted 25).

A first try of the round named the new cells and their nets alike (``port_hold_delay<N>``). The
SPEF readers then took the nets' nodes (``port_hold_delay17679:10``) for pins of the cells: the
abstract stage's session printed STA-1652 over 1,000 times and left nodes unread. The nets got a
name of their own and the ECO ran again; the abstract stage then printed none.

Sign-off of T15
---------------

``signoff run signoff/rxb_top.toml -j 4 --record -D variant=shift -D workload=test=scan_shift``
(shift, with the scan shift run) on this build, with the sources of commit c4df59c, ends
**SIGNOFF PASS** with 30 checks. The func run was started beside it at 4 threads and was killed
by the kernel's out-of-memory killer about 25 minutes in, after its slack, electrical, routing
and LVS checks had passed: the machine's 47 GB were shared with the release build's four signoff
runs, four flat sessions and gate-level compiles. It was run again alone beside the release's
last run: ``signoff run signoff/rxb_top.toml -j 8 --record``, which ends **SIGNOFF PASS** with 30 checks.

.. list-table::
   :header-rows: 1

   * - Check
     - T14
     - T15
   * - slack, setup at slow
     - +0.108 ns (func, capture, bist), output setup +0.137 ns at ``scan_out[1]``; +0.873 ns in
       shift
     - the same
   * - slack, hold
     - +0.061 ns in func at fast, +0.024 ns in shift at fast; worst output hold at fast +0.233 ns
       (``m_axis_tdata[5]``)
     - +0.061 ns in func at fast, +0.024 ns in shift at fast; worst output hold at fast +0.278 ns
       (``s_axil_rdata[25]``, on ``axil_clk``)
   * - electrical
     - passes (worst slew 0.564 of 0.595 ns, fanout 7 of 8)
     - the same
   * - power
     - 149.3 mW (func), 124.4 mW (shift)
     - 149.3 mW (func), 124.4 mW (shift)
   * - IR
     - 0.658% VDD and 0.659% VSS (func); 0.575% VDD and 0.571% VSS (shift)
     - 0.658% VDD and 0.659% VSS (func); 0.575% VDD and 0.571% VSS (shift)
   * - drc, lvs, routing
     - passes, 0 markers
     - passes, 0 markers
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - wire, cells
     - 2.775 m, 659,957 um²
     - 2.775 m, 660,550 um²

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make flat-timing-mode`` for each mode and ``flat-timing-check``, each
       level's extracted corners from its signoff run)
     - **passes**: func, capture and bist setup +0.108 ns at slow and hold +0.023 ns at fast
       (inside ``u_demod2``, as in the partition's own timing); shift +0.744 ns and +0.023 ns
       (T14: setup -0.228 ns, hold -0.018 ns)
   * - Port paths, flat (an own session, func)
     - ``scan_in[5]`` setup +0.522 ns at slow (T14: -0.228 ns), hold +0.510 ns at fast for the
       worst ``scan_in`` path; AXI4-Stream and status outputs' hold at fast at least +0.063 ns
       (``m_axis_tdata[1]``; T14: -0.018 ns)
   * - Hold buffers (``make check-hold-share``)
     - top 2.02% (825 cells: 779 ``sg13g2_dlygate4sd3_1``, 42 ``sg13g2_dlygate4sd1_1`` of the
       port round, 4 ``sg13g2_buf_2``); T14 1.94%
   * - Shift edges (``make check-shift-edges``)
     - passes: 6.560 ns at slow, 7.102 ns typical, 7.371 ns fast (as T14)
   * - Scan shift and BIST on the final netlists (``make shift-final``, ``make bist-gates``)
     - pass: 24,746 bits through the assembled top, none wrong; all nine SRAMs pass after 5,131
       cycles and a stuck bit in each is reported
   * - Floorplan, chains (``make check-floorplan``, ``make check-chains``)
     - pass
   * - IR sum (``make check-ir-sum``)
     - passes: 1.14% (VDD) and 1.16% (VSS) in func, 0.84% on both rails in shift, at 1.25 times
       the power against 2% (as T14)

The flat sessions read the parasitics of the first func run, which the second run extracts
again from the same database; they were not run again on the second run's files. ``make
handoff`` on this build ends HANDOFF DONE with 94 files.
