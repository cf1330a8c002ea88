Top with repeated scan hops and region trees balanced in the ECO (T14)
=====================================================================

T14 builds ``rxb_top`` around R6 from T13's placement, with two changes that answer T13's
sign-off report. It reached detailed routing and was then cut off: the machine it ran on was
replaced, and its build folder went with it before the ECO had run. Its figures below are those
of the flow's logs and of own STA sessions on its global-route database, read before the build
was lost. None of its stages after global routing has a figure, and it has no sign-off run. The
flow of commit 656f520 is T14's, with one change that does not alter what the flow builds: the
buffer-removal procedure, once in the CTS hook and once in the ECO hook, is now one procedure
shared by both.

Changes
-------

- **Scan hops.** Placement's long-wire buffers (``wire*``) on the partitions' scan hops (16 of
  them) are removed before the clock tree, and each hop gets a chain of its own along the
  channels: an ``sg13g2_buf_4`` within 15 um of the load, an ``sg13g2_buf_8`` every 500 um, and
  an ``sg13g2_buf_8`` beside the partition's ``scan_out`` pin. The chain follows the north or
  south margin lane and the vertical channel's centre, so its repeaters can be legalized. T13's
  single ``sg13g2_buf_2`` beside each ``scan_in`` had added its delay to a hop that launches half
  a cycle early and runs 2.3 mm (-0.120 ns into ``u_demod2/scan_in[5]``). T14 has 40 hops with
  136 repeaters. The longest is ``u_demod1`` to ``u_demod2`` at 2.8 mm, with 7 repeaters.
- **Region trees in the ECO.** Each func ECO round first measures the mean arrival of the
  registers under each of the hub's region buffers. It weights each region by its register count
  and takes the weighted mean as the target. A region more than 0.06 ns late loses
  single-fanout delay buffers ahead of its region buffer. A region more than 0.06 ns early gets
  ``sg13g2_buf_8`` cells there, one per 0.12 ns of the gap. The round then repairs electrical
  rules and timing as before, and writes the region figures to ``5_eco_func<N>_regions.rpt``.
  T13's routed regions had spread over 0.78 ns, which set its worst setup path.
- **Shift hold margin.** The ECO's shift round repairs hold to +0.06 ns instead of +0.03 ns,
  because T13's final routing took back 0.095 ns of what that round had repaired.

Clock tree and global route
---------------------------

The clock tree came out as T13's, since the hooks' clock-tree steps did not change: the mean arrival of ``clk``
is 4.018 ns at slow, and the partitions' about 2.74 ns. Global routing ended with no overflow.
After repair at global route (own STA on the global-route database):

.. list-table::
   :header-rows: 1

   * - Figure
     - T13
     - T14
   * - Setup at slow
     - -0.263 ns
     - -0.008 ns
   * - Hold
     - -0.365 ns
     - -0.098 ns
   * - Scan hop into ``u_demod2/scan_in[5]``
     - -0.120 ns
     - +0.23 ns
   * - Worst paths
     - FFT twiddle registers to the multiplier
     - the ``scan_out[*]`` output budgets, -0.008 to +0.17 ns

The ``scan_out`` budgets are now the worst setup paths. The partition's clock reaches its
registers at 2.892 ns, and clock to ``scan_out`` takes 2.477 ns. The hop chain takes 0.71 ns for
935 um, and the reference register's clock (in ``u_axis_out``) arrives at 4.194 ns. The
twiddle-to-multiplier path is no longer among the worst at global route, but the ECO's region
balance, which acts on the routed arrivals, has not run on T14. The input of the CTS delay buffer
``delaybuf_19_clk`` had 2.21 ns of slew at global route, which the ECO's repair of clock nets is
there to mend.

Region balance tried on T13
---------------------------

The region balance procedure was run once on T13's final database in a scratch session, where
it took about 10 s. The measured mean arrivals of the ``clk_top`` registers were north
4.207 ns, west 3.791 ns, south 3.985 ns and east 4.290 ns, against a target of 3.998 ns. So the
north and east regions are late and the west early. The east region has no delay buffer ahead
of its region buffer to remove, so a late east region can only be met by delaying the others.
That session did not route its changes, and nothing from it is in T13's figures.

Rebuild on the replacement machine
----------------------------------

The partition was rebuilt from its sources on commit 656f520 at 4 threads, and its logs repeat
R6's: 1,906,516 um of wire at global route, 6,529 violations after the detailed router's first
pass, and 1.298 m of wire at the end. The top's rebuild was started from synthesis after it, and
had not reached global routing when this record was written, so it gives no figure here.

What is left
------------

T14 is to be rebuilt to GDS on commit 656f520 or later. Then come its ECO rounds and the whole
sign-off runs in both variants, with the own checks. Its regions report will show whether the
balance brings the routed arrivals within 0.06 ns of each other. Until then the top's figures in
the README are T13's.
