KEEP_BAD_FCS as an ECO on release 1.1's top (T16, not finished)
================================================================

Release 1.2 adds ``CONTROL.KEEP_BAD_FCS``. We make it as a functional ECO on release 1.1's routed
top (T15), with the partition R6 and its views left as released. This record gives what has been
run so far: the start rebuilt from release 1.1's sources, the patch, the change stage on the start
and a trial of the flow on an earlier database of the same build. The repair rounds, the final
stages and the signoff runs of T16 have not run, so nothing here is signed off.

The change
----------

The arbiter reads the bit with a frame's first header word into a new register, ``store_frame``,
which takes over from ``fcs_good`` wherever the arbiter decides whether a frame goes into the ring.
``fcs_good`` still fills the descriptor's FCS-good bit, and ``fcs_error`` now also pulses with the
descriptor of a kept bad frame. The register block gets the bit itself, ``keep_bad_fcs``, written
and read back in bit 1 of ``CONTROL``. Both are new flops. Nothing else in the RTL changed.

The start
---------

``make start-top`` exports commit adb85e8 with ``git archive`` into ``build/release_1_1/src`` and
runs that commit's own ``make final-top`` there, so the start comes from committed files only and
never from main's RTL. In this session it was built from an empty build folder (partition and
top) on a machine shared with other runs: the top's final database was written at 21:39, 4 h 24 min
after the start.

``make start-check-top`` runs signoff's placement, routing, parasitics, slack and record checks on
that database with release 1.1's own configuration, so the record check compares it with T15's
recorded figures. It passed, and every figure is T15's:

::

    PASS  record       8 of 8 items passed, 0 s
    figures: die_area_um2=8.0536e+06 core_area_um2=7.9308e+06 cell_area_um2=6.6055e+05 wire_length_um=2.7754e+06 period_ns=8.5106 setup_slack_ns=0.10815 hold_slack_ns=0.024415

The patch
---------

``scripts/eco_patch.py`` compares the start's final netlist (``6_final.v``) with main's
synthesized netlist. Registers are matched by name; four flops whose names Yosys numbers
(``u_adc_capture/_275_`` to ``_277_`` and ``u_arbiter/_881_``) came out renamed between the two
synthesis runs and are matched by the nets on their outputs. Every net gets a signature from
4,096 random patterns, and every endpoint near the change is proved with z3.

::

    eco_patch: endpoints: 109 changed (60 of them only on patterns that simulation missed), 2 on new flops, 89 near the change proved equal
    eco_patch: round 1: loads of u_arbiter/_159_ moved to the inverse of current net eco_keep_net_0; 51 -> 5 endpoints differ
    eco_patch: round 2: loads of u_arbiter/_185_ moved to new net u_arbiter/_178_; 5 -> 4 endpoints differ
    eco_patch: 5 endpoint cones copied; patch has 20 cells
    eco_patch: endpoints changed: 109; pins moved: 6; start nets reused: 31; cells added: 20 plus 2 flops; removed: 14
    eco_patch: PASS: 204 endpoints proved, 823 proofs in all

Most of the 109 changed endpoints follow from one net: ``u_arbiter/_159_`` was the old
``!fcs_good`` term of ``take``, and its loads now read ``!store_frame``. Copying every changed
endpoint's cone instead would have cost 348 cells. The patch is the same on the routed start and
on release 1.1's scan netlist.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells
   * - Added
     - 5 ``a22oi_1``, 4 ``o21ai_1``, 3 ``inv_1``, 3 ``nand3_1``, 2 ``nand2_1``, 2 ``nor2_1``,
       1 ``a21oi_1``, and the flops ``u_arbiter/store_frame`` and ``u_axil_regs/keep_bad_fcs``
       (``sdfrbpq_1``)
   * - Removed (dead once the registers read the new cones)
     - 14: 3 ``a22oi_1``, 2 ``buf_4``, 2 ``o21ai_1``, and one each of ``a221oi_1``, ``buf_1``,
       ``inv_1``, ``nand2_1``, ``nand2b_1``, ``nand3_1``, ``nor3_1``. They are listed under
       ``except`` in the top's ``[frozen]`` section.
   * - Pins moved to new nets
     - 6

Each new flop takes clock, reset and scan enable from the nearest start flop of its module that
hangs on the same clock root and whose clock leaf has fewer than 8 sinks, and it goes into that
flop's chain just ahead of it: ``store_frame`` ahead of ``u_arbiter/state[0]`` (50.1 um away,
chain 7, now 638 flops) and ``keep_bad_fcs`` ahead of ``u_axil_regs/enable`` (47.0 um, chain 5,
now 639). The generator's own choice, the nearest flop in its netlist, put ``keep_bad_fcs`` on
``far_clock_016666``, a local clock buffer that the tree stage had placed beside two distant
sinks, so the change stage picks by distance instead.

The change stage on the start
-----------------------------

``make change-top`` (8 threads) took the start's final database, removed its fill, applied the
patch, legalized the new cells with every start cell locked, destroyed the wires of the 73 nets
whose pins changed and routed them again, with antenna repair. An instance-by-instance comparison
with the start database, fill aside, gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (T15)
     - After the change stage
   * - Cells added
     - 
     - 24: the 20 cells, the 2 flops and 2 ``sg13g2_antennanp``
   * - Cells removed, resized, moved
     - 
     - 14, 0, 0 (fill: all 178,098 cells taken out, to be placed again in the final stage)
   * - Nets routed again
     - 
     - 73
   * - Router's wire length
     - 2,775,449 um
     - 2,779,645 um
   * - Setup and hold in func, the first repair round's extraction (nominal; scaled to slow)
     - 
     - -0.317 ns; -1.046 ns at one endpoint, ``u_axil_regs/cross_read_data[1]``; hold +0.063 ns

The first func repair round (``ECO_STEP=patch``, on the commit before the one that adds this
record) found what the patch left behind:

::

    u_axil_regs/_1571_/Y                    0.90    4.83   -3.93 (VIOLATED)
    u_arbiter/_471_/Y                       0.90    1.59   -0.69 (VIOLATED)
    place11079/X                              8      9        (VIOLATED)
    u_adc_reset_sync/_7_/Y                    8      9        (VIOLATED)
    ECO electrical: 0 drivers sized up, 3 repeaters, 2 nets split for fanout
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.518 | ... | u_axil_regs/cross_read_data\[1\]$_DFFE_PN0P_/D
        final |       0 |       4 |        0 |      0 |     1 |    +0.0% |    0.098 | ... | u_axil_regs/cross_read_data\[1\]$_DFFE_PN0P_/D

Two start gates now drive far-away loads through the patch without the repair buffers that their
old nets had (``_1571_`` at 4.83 ns of slew and 0.33 pF), and each new flop's reset net went from
8 to 9 loads, because the change stage checked only the clock leaf for room. The round put
repeaters on the slow nets and sized 4 cells up for the one setup miss, but with a single func
round nothing judges those repeaters on extracted wires. Two changes follow, in the commit that
adds this record, and the change stage and rounds must run again with them: the change stage
takes a new flop's clock, its reset and its scan enable each from the nearest flop of its module
whose net on that pin has room, and ``eco-top`` runs two func rounds before the shift round, as
release 1.1's flow did. A first try that asked for room on all three nets of one flop found no
such flop in ``u_arbiter``. The change stage run again with the new rule took:

::

    patch: u_arbiter/store_frame$_DFFE_PN0P_/CLK from u_arbiter/state\[0\]$_DFF_PN1_, 50.1 um away
    patch: u_arbiter/store_frame$_DFFE_PN0P_/RESET_B from u_arbiter/state\[3\]$_DFF_PN0_, 14.8 um away
    patch: u_arbiter/store_frame$_DFFE_PN0P_/SCE from u_arbiter/state\[3\]$_DFF_PN0_, 14.8 um away
    patch: u_axil_regs/keep_bad_fcs$_DFFE_PN0P_/CLK from u_axil_regs/enable$_DFFE_PN0P_, 47.0 um away
    patch: u_axil_regs/keep_bad_fcs$_DFFE_PN0P_/RESET_B from u_axil_regs/irq_enable$_DFFE_PN0P_, 28.7 um away
    patch: u_axil_regs/keep_bad_fcs$_DFFE_PN0P_/SCE from u_axil_regs/settle_count\[1\]$_DFFE_PN0N_, 22.0 um away

It ended with the same patch as the first: 24 cells added, 14 removed, 73 nets routed again,
wire length 2,779,629 um, no antenna violation, and the new flops in chains 7 (638 flops) and 5
(639). The table above is the first change stage's. The start-cell comparison and the repair
rounds have not been run on this second one. The 4
resized cells are start cells, so the freeze's placement check will show whether legalization
kept them in place.

Trial on the routed database before the ECO rounds
--------------------------------------------------

Before the start's final database existed, the change stage ran on the same build's
``5_route.odb`` (routed, before release 1.1's four ECO rounds), with the patch computed against
its netlist (the same 20 cells and 14 removals). This checked the flow, not T16's figures.

.. list-table::
   :header-rows: 1

   * - Trial result
     - Figure
   * - Cells added
     - 28: the 20 cells, the 2 flops and 6 ``sg13g2_antennanp`` from antenna repair
   * - Cells removed, resized, moved
     - 14, 0, 0 (instance by instance against the start database)
   * - Nets routed again
     - 73
   * - Wire length
     - 2,771,659 um before, 2,775,837 um after the whole detailed route
   * - Chains
     - ``check_chains.py`` passes on the patched netlist: 8 chains of 637 to 639 flops
   * - Scan shift of the assembled top (Verilator, R6's final netlist inside)
     - SHIFT PASS, 24,744 bits compared, 0 wrong
   * - Func repair round (``ECO_STEP=patch``)
     - its extraction read setup -0.538 ns nominal and -1.248 ns scaled, against -0.128 ns and
       -0.492 ns in release 1.1's own first round on the same database; it sized up 42 drivers
       and 18 cells for setup and inserted 14 hold buffers (its routing had not ended when this
       record was written)

The trial's setup loss comes from the patch: the start's ``_159_`` had a buffered net behind it,
and its loads now hang on one new ``inv_1``. On the final start the func round has to size that
driver up, or give it repeaters, and the round may resize start cells, which the freeze allows
only where they keep their places. That has not been judged on the real start.

Not run
-------

- The two repair rounds after the change stage, fill, GDS and views have not run to their end.
- No signoff run of T16 (func or shift), so ``frozen``, ``equiv``, ``rtl`` and ``slack`` on the
  patched top are open, and ``runs/signoff.csv`` still holds T15's figures.
- None of the own checks on T16 (flat timing, shift edges, hold share, chains and shift flush on
  the final netlist, BIST, floorplan, IR sum), and no fault coverage of the new netlist.
- No ``make signoff``, no ``signoff run --release`` and no ``make handoff`` of release 1.2.
