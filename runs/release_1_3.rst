Release 1.3: reset repairs, R7, T17 and T18
===========================================

Release 1.2's RTL had three reset faults. We mended them in the RTL and built both levels again
from the sources, with the full top flow of release 1.1 (placement, clock trees, routing and the
ECO rounds of ``make eco-top``, the clk port round among them). The partition is R7. The top was
T17, and after a second repair of the register interface T18, which a closing ECO round finished
and which is signed off. Release 1.2's patch flow is no longer in the build.

Faults and repairs
------------------

**A frame cut by adc_rst_n took the next frame of its channel.** The ADC reset stopped the samples
at the FIFO, but nothing of it reached the partitions. ``rxb_frame_asm`` stayed in the cut
frame's PHR or PSDU and counted the symbols after the release toward its length, so a long PHR
kept the channel deaf for up to 254 symbols. The top now drives a new partition input,
``smp_restart``, while the FIFO holds its read side. On it every channel returns to the preamble
search, and a frame past its SFD frees its slot and is counted once in ``FRAMES_DROPPED``.

**A short core reset made ADC_OVERFLOW count and fed stale samples.** The FIFO's read side left
its reset three ``clk`` edges after ``rst_n`` rose, while the write side learned of the reset
only through two ``adc_clk`` flops. After a short pulse the read side took the write side's old
pointer, and then its jump to zero, for new entries. It popped stale words, ran ahead, and the
write side found the FIFO full and counted an overflow. The read side now holds until it has
seen the write side's clear rise and fall, through two flops, and for two edges more, by which
time the cleared pointer (three flops) has crossed. The ADC reset takes the same path.

**Asynchronous clears reached the other register-bus domain through logic.** The slave's state,
cleared by ``axil_rst_n`` at once, decoded what the crossing flops loaded, so a reset just before
an edge could load a request with part of an old address or data. On the other side
``cross_ack`` and ``cross_read_data``, cleared by ``rst_n`` at once, were sampled by the slave.
The slave's state and bus outputs are now cleared on an edge from ``axil_rst_n`` seen through
two flops (the outputs are also cleared at once), the acknowledge and read data on an edge from
``rst_n`` seen through two flops, and the status fields that the slave reads from ``clk`` are
copies without reset. The specification's section "Asynchronous clears" lists the flops that
each reset clears and what they feed.

Tests on release 1.2's RTL
--------------------------

The testbench's ``reset_adc`` run now cuts 16 frames with ``adc_rst_n`` (6 in their preamble, 5
between SFD and PHR end, 5 in their PSDU) and requires the next frame of every cut channel, and
``reset_core`` adds 60 short ``rst_n`` pulses with the ADC running. Both runs fail on release
1.2's RTL (``git archive 244a288 rtl`` with the new testbench) and pass on the repaired RTL::

    reset_adc  BENCH FAIL
    ERROR 1152675.2 ns: 9 frames not delivered across the ADC reset
    ERROR 1152675.2 ns: channel 11: record 37 after the ADC reset not delivered (record 16 cut in its PSDU)
    ERROR 1152675.2 ns: channel 13: record 41 after the ADC reset not delivered (record 22 cut in its PHR)
    ERROR 1153705.0 ns: channel 1 counters OK 1 BAD_FCS 0 SHORT 0 DROPPED 0; expected OK 1, DROPPED 1
    reset_core BENCH FAIL
    ERROR 375567.6 ns: ADC_OVERFLOW 1 after short core reset 22 of 38.4 ns

The register-bus fault cannot be shown by a zero-delay simulation and has no test. A first
version of the acknowledge waited three more ``clk`` edges after its data was loaded, so that a
core reset caught in the load could never come with an acknowledge. It moved every register
access by those cycles, and ``reset_axil`` then lost one frame (channel 6, a 5-byte PSDU) whose
preamble met the partition's loops in another state. We dropped the wait, so an acknowledge can
still be loaded at the very ``clk`` edge at which ``rst_n`` asserts, from logic that the reset is
clearing (listed in the README).

Register interface, second repair
---------------------------------

The first repair left two faults. The slave's state, now cleared two ``axil_clk`` edges into
``axil_rst_n``, went on from ``WRITE_ACCEPT`` or ``READ_ACCEPT`` and loaded the crossing flops
from the bus on an edge with no handshake, while the master, in reset, could drive any address and
data. And the acknowledge and read data, without a reset, still loaded at the ``clk`` edge where
``rst_n`` asserts from logic that the reset was clearing.

The slave now takes the address and write data on the edge that leaves ``IDLE`` and loads the
crossing flops from those copies. The acknowledge and read data are held in flops that the core
reset clears (``response_held``) and reach ``axil_clk`` through ``rxb_clear_crossing``: three
stages without a reset and a fourth forced to zero from the edge after the reset reads low
through two flops. The reset is seen by the third edge after it asserts, one edge before a stage
that it tore could reach the output. The ring level and the BIST state that ``STATUS`` shows take
the same crossing (the BIST state against the core reset pin alone, so that it shows during BIST),
and so does the ADC overflow Gray count into ``axil_clk``, which ``adc_rst_n`` clears in all bits
at once.

``reset_axil`` now ends with 16 accesses cut by ``axil_rst_n`` after their ready rose, at phases
spread over the ``axil_clk`` cycle, with the master driving the address of ``CONTROL``,
``IRQ_ENABLE`` or a partition register (directly or through the broadcast window) during the
reset. On commit 806ce28 it fails in all 8 write trials; the 8 read trials pass there::

    ERROR 381592.7 ns: CONTROL after a write of CHANNEL_ENABLE cut 0.18 ns past the edge, 004 and 17d23647 driven in reset (004) reads 00000003, expected 00000000
    ERROR 387822.0 ns: register 3 of partition 3 after a write of CHANNEL_ENABLE cut 4.52 ns past the edge, 70c and 28e889a3 driven in reset (70c) reads 000089a3, expected 00003b40

On the repaired RTL all 11 runs pass, with every frame delivered although each register access
now takes four ``clk`` edges longer each way. In all 8 cut writes ``CHANNEL_ENABLE`` ends at the
written value, which the interface allows.

The acknowledge fault cannot be shown by a zero-delay simulation. ``make check-reset-crossings``
(``scripts/check_reset_crossings.py``) checks the rule instead: Yosys reads the RTL of a level, sets
each mode's case analysis, and every flop that a reset clears asynchronously is followed through
logic to the flops, macros and clock gates that it reaches. One whose own asynchronous resets do
not include that reset is a violation, unless the flop feeds the first stage of a synchronizer
directly or the target is storage named with a reason in ``constraints/reset_crossings.toml``. It
fails on its bad input in ``tests/cases/rdc_bad``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Violations
     - Waived
     - Synchronizer inputs
     - Storage crossings
   * - Commit 806ce28, ``rxb_top``
     - 79 (31 into the acknowledge, read data and status copies, 48 into the ADC FIFO words)
     - 0
     - 45
     - 230
   * - Commit 9c9a6a2, ``rxb_top``
     - 0
     - 48 (the ADC FIFO words)
     - 20
     - 230
   * - Commit 9c9a6a2, ``rxb_demod``
     - 0
     - 0
     - 0
     - 14

The ADC FIFO words are not mended. ``adc_rst_n`` clears the write pointer and the capture
registers asynchronously and the words' clock-gate enables decode them, so a reset just before an
``adc_clk`` edge can write a torn sample into a word that has not been read. The mend would clear
the write side on ``adc_clk`` edges, two edges after the reset, and move the sample accounting that
``reset_adc`` holds to one sample. The check lists the 48 crossings as waived, and the README
lists the hazard as open.

A local ``.ci/run`` of commit c3f18da found the feed-delay sweep at 24 of 26 delays (26 of 26
on commit 806ce28): delay 14 misses channel 6's record 1 and delay 18 channel 9's record 3, both
9-byte frames of the first pass. We traced both with temporary probes in a copy of the testbench
and the channelizer and demodulator models (scratch scripts, not committed). In all 26 runs on
both commits every channel received exactly the channelizer model's samples, and the soft chips of
channels 4 to 11 equalled the demodulator model's. Fed those samples, the model finds no SFD for
either frame. The register change moved the case's first sample by 22 ADC samples at every
non-zero delay (78 and 82 zero samples ahead of the case at delays 14 and 18, against 56 and 60 on
commit 806ce28), and the model misses the same two frames at those phases and none at the old
ones. Over 0 to 479 zero samples the models miss 27 of 7,680 frame starts (0.35%).

.. list-table::
   :header-rows: 1

   * - Delay
     - Zeros ahead of the case
     - RTL
     - Model
   * - 13
     - 77
     - SFD of channel 6 found
     - SFD at channel sample 964
   * - 14
     - 78
     - channel 6 missed, counters 0
     - no SFD
   * - 17
     - 81
     - SFD of channel 9 found
     - SFD at channel sample 966
   * - 18
     - 82
     - channel 9 missed, counters 0
     - no SFD

The sweep now accepts a miss only where the models, run from the ``adc_clk`` edge that the
testbench prints, miss exactly the same frames under one of the LQI tables' 512 alignments, with
the channel's counters at zero (``model/check_feed_misses.py``, commit 182c03d). It passes 26 of
26, accepting delays 14 (8 of 512 alignments match) and 18 (9 of 512), and its row left
``signoff/pending``. The rule fails on two edited logs in ``make checks-bad-inputs``: a missed
frame that the model receives, and a missed frame with ``BAD_FCS`` counted.

R7 was signed off again with this RTL and testbench (``make signoff-demod
SIGNOFF_RECORD=--record``, 5,373 s beside the top's build): SIGNOFF PASS in func and shift, 34
checks each. The workload now takes 79,108 cycles (78,684 before) and 25.8844 mW, and every other
recorded figure is the same. The top's ``signoff run --only lock,design,bench,coverage,mutants`` on
the same RTL passes: lines 98.6%, branches 98.1%, mutants 27 of 30 and 19 of 20.

R7
--

The partition was built from commit 4a8a675's sources by ``make gds-demod abstract-demod`` and
signed off by ``make signoff-demod SIGNOFF_RECORD=--record`` (both runs SIGNOFF PASS with 34
checks, 4,762 s and 4,601 s beside the top's build). Commit 9240ec0 records its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Cells after synthesis
     - 31,801
     - 31,883
   * - Setup slack at slow, hold slack at fast (ns)
     - +0.124, +0.024
     - +0.145, +0.038
   * - Cell area (um²), wire length (um)
     - 636,976, 1.29776e6
     - 639,569, 1.29409e6
   * - Power in func (mW), IR drop func and shift
     - 25.48, 0.268% and 0.104%
     - 25.90, 0.258% and 0.107%
   * - Hold buffers
     - 0.88%, 344 cells
     - 0.65%, 255 cells
   * - Lines, branches, mutants (all, control)
     - 98.5%, 98.0%, 27 of 30, 19 of 20
     - 98.5%, 98.0%, 27 of 30, 19 of 20
   * - Stuck-at test coverage (``make fault-coverage``)
     - 96.98%
     - 96.97%, 1,474 patterns

Chains are 8 of 604 to 605 flops and the shift flush compares 5,100 bits with none wrong. The
bench's runs took 76 s of CPU time in the func run on the loaded machine.

T17
---

``make gds-top abstract-top`` started from R7's views and routed the top with 0 router
violations. Its ECO rounds did not close setup. The table gives the worst slack of the flow's own
extraction at slow, with the capacitance scaled as sign-off reads it, at the start of each round
(from the ``_scaled.rpt`` reports of ``flow/eco.tcl``). A round's repair estimates its own result
from the wires that it had read, and that estimate was 0.2 to 0.4 ns better than the next
extraction each time (-0.081 ns at the end of the second round below, for example), so the
estimate is not given.

.. list-table::
   :header-rows: 1

   * - Database
     - Release 1.1's two func rounds: setup, hold (ns)
     - Three func rounds with the repairs below: setup, hold (ns)
   * - after routing
     - -1.034, -0.135
     - -1.034, -0.135
   * - after the first func round
     - -0.454, +0.026
     - -0.525, +0.028
   * - after the second func round
     - -0.401, +0.033
     - -0.207, +0.033
   * - after the third func round
     - (none)
     - -0.157, -0.030

After the second round of the first build, six endpoints missed setup. Two causes stood out in the
paths of the FFT multiplier:

- ``partial_low_rr[5]`` (-0.265 ns) came through 28 single-fanout ``rebuffer`` cells in series,
  3.4 ns of delay between two xnor gates. The setup repair at global routing had strung them up.
- ``partial_low_ir[18]`` (-0.401 ns) came through an ``sg13g2_xnor2_1`` that drove 190 um of wire
  to a placement buffer at 0.76 ns of slew. The xor and xnor gates have no stronger size, so the
  round's sizing could not help.

::

     1    0.058    0.764    0.739    6.805 ^ u_channelizer/u_fft/u_multiply/_07877_/Y (sg13g2_xnor2_1)
     2    0.012    0.065    0.324    7.138 ^ u_channelizer/u_fft/u_multiply/place10919/X (sg13g2_buf_8)

Each func round now takes out chains of four or more rebuffer cells before its sizing (one chain,
28 cells, in the first round), and after sizing it puts an ``sg13g2_buf_8`` beside every gate of
such a family whose output slew is over 0.45 ns on a path within the sizing margin of 0.08 ns
(four in the first round, one in the second, none in the third). ``remove_buffers`` stopped the
incremental router with GRT-0703 on the chain, so the chain's loads are moved to its feeding net
one by one. The rounds are now stages of their own (``eco-func-top``, ``eco-func2-top``,
``eco-func3-top``, ``eco-ports-top``, ``eco-top``), each with its own database.

The chain went, and the worst path improved from -0.401 to -0.157 ns, but the third round did not
close it. After its routing, two endpoints of the multiplier and two scan outputs still missed
setup in func, and the routing had taken the func hold of ``u_channelizer/u_pfb/line_i[59]``'s scan
data pin to -0.030 ns:

::

    u_channelizer/u_fft/u_multiply/partial_low_ir[18]$_DFF_PN0_/D   11.752   11.909   -0.157 (VIOLATED)
    u_channelizer/u_fft/u_multiply/partial_low_ir[16]$_DFF_PN0_/D   11.711   11.750   -0.039 (VIOLATED)
    scan_out[1] (output)                                             9.991   10.012   -0.021 (VIOLATED)
    scan_out[7] (output)                                             9.991   10.007   -0.017 (VIOLATED)

``partial_low_ir[18]``'s worst path now runs through an ``sg13g2_xor2_1`` (``_07823_``) at 0.53 ns
of slew, which the third round did not buffer. A session that repeated the third round's steps on
its input database shows why. Its sizing reported ``EST-0027`` (no estimated parasitics, wire
load models used) and then timed the nets of the cells that it had resized with no wire, so it
put ``partial_low_ir[18]`` at +0.063 ns through another path, and no path through ``_07823_``
was within the margin. The same optimism explains the gap between each round's estimate and the
next extraction. The next run must read the scaled extraction again after the sizing, so that
the buffers and the hold repair see the wires, before it can be judged.

The port round and the shift round then ran, and fill, GDS and the views were written, all from
the scripts of commit f3aa3d0. ``signoff`` was then run on that final database in groups, each
with its own ``--out``, while the top's next build ran beside it:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only timing``
     - FAIL in ``slack`` only: setup -0.15778 ns at slow in func, capture and bist
       (``out_im[4]`` to ``partial_low_ir[18]``), 2 of 11,007 endpoints missing by 0.198 ns in
       all; hold +0.042621 ns at fast in func, +0.060165 ns in shift; the output setup of
       ``scan_out[1]`` +0.198 ns; corners, clocks, constrained, exceptions, sdc and the rest pass
   * - ``--only layout``
     - placement, antenna, grid, power (152 mW in func), routing, macros and ir pass
       (7 of 7); 667,680 um² of cells, 2.9138e6 um of wire
   * - ``--only equiv,crossings,structure,size``
     - all four pass; 30,122 cells after synthesis
   * - ``--only decks``
     - LVS passes (12 of 12, the partition and the SRAMs as black boxes); DRC was still running
       when this record was written

Sign-off's setup slack matches the flow's scaled extraction after the third round (-0.157 ns),
and the port and shift rounds took the flow's func hold miss and the scan outputs' setup miss
away. Only the two multiplier endpoints stand between T17 and timing closure.

The next build, from commit 75b6603, reads the scaled extraction again after each sizing pass.
Its first round read -0.516 ns after sizing, where the sizing had estimated -0.343 ns, and put
five buffers beside weak gates. The second round's extraction then read -0.497 ns (TNS -1.476)
and its sizing -0.284 ns. That build had not finished when this record was written. If it does not close the two endpoints, they are left for an ECO stage on the routed
database that buffers ``_07823_`` and its like.

T18
---

T18 is the top built by ``make gds-top abstract-top`` from the sources of commit 9c9a6a2 around
R7's views, with the ECO scripts of commit 75b6603 (the scaled extraction read again after each
sizing pass). Routing ended with 0 violations after three rounds of antenna repair (93 nets in the
first), in 1 h 51 min, against 73 min for T17. The flow's scaled extraction at slow:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, TNS (ns)
     - Hold (ns)
   * - after routing
     - -1.371, -15.525
     - -0.274
   * - after the first func round
     - -0.330, -0.659
     - +0.033
   * - after the second func round
     - -0.003, -0.003
     - +0.001
   * - after the third func round and the port round
     - -0.009, -0.009
     - +0.032
   * - shift, before and after the shift round
     - +2.714
     - +0.032, +0.063

The third round's sizing put the worst path at +0.096 ns, above the 0.08 ns margin within which
weak drivers get a buffer, and its routing then took the path to -0.009 ns. ``signoff`` was run on
the final database in groups, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only timing``
     - FAIL in ``slack`` only: setup -0.00943 ns at slow in func, capture and bist, 1 of 11,531
       endpoints (``twiddle_re[9]`` to ``partial_low_ir[18]``); the 75 other items of ``slack``
       pass, hold among them, and so do ``parasitics``, ``electrical`` and ``corners``; the rest
       of the group had not ended when this record was written
   * - ``--only layout``
     - placement, antenna, grid, power (153.47 mW in func), routing, macros and ir pass (7 of 7);
       691,460 um² of cells, 2.9269e6 um of wire
   * - ``--only equiv,crossings,structure,size``
     - all four pass, crossings with the two new entries for the ADC overflow count and the ADC
       reset state in ``axil_clk``; 30,593 cells after synthesis

The missing path runs from the twiddle register through an ``sg13g2_nand2_2`` that drives 150 fF
to a placement buffer at 0.74 ns of slew (0.81 ns of delay), then through the multiplier's xnor
chain and an ``sg13g2_o21ai_1`` at 0.42 ns:

::

     2  150.5327    0.7422    0.8110    6.5495 v u_channelizer/u_fft/u_multiply/_07620_/Y (sg13g2_nand2_2)
     1   72.0285    0.0925    0.4114    6.9609 v u_channelizer/u_fft/u_multiply/place12565/X (sg13g2_buf_8)
     1   24.8686    0.4234    0.5049   11.2153 ^ u_channelizer/u_fft/u_multiply/_07945_/Y (sg13g2_o21ai_1)
                                      -0.0094   slack (VIOLATED)

Both gates have no stronger size. The rounds' estimate after sizing and the next extraction
differed by +0.089 ns in the second round and -0.105 ns in the third, so a weak-driver margin of
0.08 ns does not cover the routing of a round.

Closing stage
^^^^^^^^^^^^^

We added a closing stage after the shift round (``make eco-close-top``, commit b2b6cbb). It runs
the ECO round of ``flow/eco.tcl`` on ``5_eco.odb`` with a repair of its own, so the rounds' stages
keep their inputs and were not redone. On the scaled extraction of the routed database, before
anything changes, every output over 0.40 ns of slew on the worst path of an endpoint within
0.15 ns is sized up, or gets an ``sg13g2_buf_8`` beside it where its family has no stronger cell.
Sizing and hold repair follow, and the result is extracted again and timed in each mode, one
session a mode.

::

    closing ECO: 5 endpoints within 0.15 ns
    closing ECO: 0 gates sized up, 4 buffered
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0033] No hold violations found.
    ECO: 7 new or resized cells

The routing ended with 0 violations and no antenna violation, and the stage took about 12 minutes
at 8 threads. Its own extraction, scaled as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before (ns)
     - Setup after (ns)
     - Hold after (ns)
   * - func
     - -0.009
     - +0.168
     - +0.044
   * - capture
     - -0.009
     - +0.168
     - +0.044
   * - shift
     - +2.714
     - +2.714
     - +0.062

``partial_low_ir[18]`` now had +0.210 ns, and the worst func endpoint was ``u_demod2/scan_in[4]``
at +0.168 ns. The estimate inside the stage was -0.016 ns after sizing, because the new buffers'
nets had no extracted wires and the driver nets kept their old ones.

``make signoff SIGNOFF_DEMOD=done SIGNOFF_RECORD=--record`` on commit 182c03d then passed 19 of its
20 steps in 5,658 s. The top ended SIGNOFF PASS in func and shift (setup +0.167625 ns, hold
+0.04448 ns), but flat timing failed in func, capture and bist at slow:

::

    mode     corner    setup WNS    setup TNS     hold WNS     hold TNS  parasitics
    func     slow        -0.2713      -1.9522       0.1493       0.0000  complete
    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_axis_out/m_axis_tdata[28]$_DFFE_PN0P_
         1    0.004    0.063    0.621    9.458 v hold18234/X (sg13g2_dlygate4sd3_1)
         6    0.029    0.195    0.354   11.712 ^ u_axis_out/place11391/X (sg13g2_buf_1)
         8    0.060    0.383    0.430   12.142 ^ u_axis_out/place11390/X (sg13g2_buf_1)
         8    0.043    0.277    0.416   12.558 ^ u_axis_out/place11389/X (sg13g2_buf_1)
                                        -0.271   slack (VIOLATED)

The same path had +0.232 ns in the top's own timing, whose budget for ``m_axis_tready`` starts
0.588 ns earlier at slow. The port round had seen it 0.473 ns short of the flat reference, but
could not take out the hold cell, because the port's hold at fast (+0.212 ns) needs it. The tree
of ``sg13g2_buf_1`` placement buffers behind it was never sized, since the top's own timing saw
no miss there. So the closing stage now also sizes the clk inputs' paths against the flat
reference (commit ac95a13): every cell on such a path within 0.10 ns of it goes one size up,
twice, unless it lies on the port's own hold path at fast.

::

    closing ECO: pass 0, 15 input paths within 0.688 ns, 20 cells sized up
    closing ECO: pass 1, 0 input paths within 0.688 ns, 0 cells sized up
    ECO: 27 new or resized cells

Its own extraction gave the same worst figures as before (func +0.168 ns and +0.044 ns, shift
+2.714 ns and +0.063 ns), with no ``tdata`` register among the five worst endpoints. A flat session
in func at slow on the flow's scaled extraction (not signoff's) then read +0.145 ns of setup and
+0.148 ns of hold. Fill, GDS and views were written again from the closed database, and the layout
picture was drawn from the new GDS.

Sign-off
^^^^^^^^

``make signoff SIGNOFF_DEMOD=done SIGNOFF_RECORD=--record`` on commit ac95a13 then passed 20 of 20
steps in 5,621 s, with 0 listed misses. Commit b774dc9 records the top's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff`` on the top, func and shift
     - SIGNOFF PASS, 34 checks each: setup +0.167625 ns at slow, hold +0.044103 ns at fast, shift
       +2.714124 ns and +0.063156 ns, 0 DRC markers, LVS clean, 153.5 mW (func) and 127.0 mW
       (shift), IR drop 0.775% (VSS, func), mutants 27 of 30 and 19 of 20
   * - Flat timing of the whole hierarchy
     - passes: func, capture and bist +0.1451 ns at slow and +0.0369 ns hold at fast, shift
       +2.5581 ns and +0.0369 ns (was -0.2713 ns in func before commit ac95a13)
   * - Chains, shift flush on the final netlists
     - 8 chains of 672 to 673 flops at the top; 25,006 bits shifted, 0 wrong
   * - Shift edges
     - least separation 6.664 ns at slow, 7.181 ns typical, 7.411 ns fast
   * - Hold share
     - 1.83% (782 delay cells)
   * - BIST on the final netlists, stuck-at coverage
     - pass; test coverage 96.21% at the top
   * - IR sum of both levels at 1.25 times the power
     - 1.07% (VDD) and 1.29% (VSS) in func, 0.77% and 0.96% in shift

On commit 2d3451d, ``signoff run signoff/rxb_top.toml --release`` ended SIGNOFF PASS (31 checks
passed, ``frozen``, ``rebuilt`` and ``faults`` not applicable, ``record`` 20 of 20), and ``make
handoff`` collected the package's 94 files from this build. The partition's ``--release`` run was
started beside it and stopped unfinished, for want of time.

R7's reports were read as they stood from its own run (commit 1f8cd87), since the partition's
sources and build did not change. Its testbench has printed one more line since, and R7 has not
been through ``signoff`` again.

ADC FIFO write side
-------------------

T18's RTL still let ``adc_rst_n`` clear the ADC FIFO's write pointer, the capture registers, the
write request and the read pointer's synchronizer at once, and the clock-gate enables of the
FIFO's words decode them. A reset just before an ``adc_clk`` edge could write a torn or zero sample
into a word that the ``clk`` side had not read. ``make check-reset-crossings`` listed these 48
crossings as an open hazard. The write side now has no asynchronous clear: ``adc_rst_n``, seen
through two flops without a reset (``u_adc_capture.u_run_sync``), stops the write request on an
edge, and two capture stages match the synchronizer, so the last sample written is the one at the
last rising edge before the fall. ``write_clear`` rises an edge after the writes stop and the
pointer goes to zero an edge after that. The read side sees ``write_clear`` through three flops, as
it sees the pointer, so it sees every write before the clear and the clear before the jump.

The core reset reached the write side as ``!functional_rst_n`` through two ``adc_clk`` flops, so a
``test_mode`` pulse shorter than an ``adc_clk`` period with ``clk`` stopped could fall between two
edges: the read side then waited for a clear that never came. The write side now sees the read
side's own state (``read_cleared``, low from its reset until it has seen ``write_clear`` rise), a
level that stays until the write side has cleared.

With the RTL of this change, ``make check-reset-crossings`` reports ``0 violations, 0 waived as
open hazards, 16 synchronizer inputs, 230 storage crossings, 0 unmatched entries`` for the top, and
48 violations (the capture registers, the core reset's synchronizer, the read pointer's
synchronizer and the write pointer into the words' enables) on the RTL of commit 9c9a6a2 with the
open entry taken out of ``constraints/reset_crossings.toml``.

``reset_adc`` follows the new sample rule: the first sample after a release is the one at the third
edge (``first_edge`` and ``restart_edge``), and the first cut, now 40 ``adc_clk`` edges after the release so
that the FIFO has drained what it held while its read side waited, lets through every sample up to
the one at the edge before the fall. With that the first pass fits the LQI table at capture delay 4
again (2 of 512 alignments). The second reset then dropped 643 samples, and record 40 (channel 8, 5
bytes) was not delivered. The channelizer and demodulator models, fed the same samples with the
same gap (``model/gen_cases.py``, ``cut_restart.hex``), miss record 40 at gaps of 640 and 643 and
receive every other record after the reset; at 654 and 655 they miss record 45 instead. The run now
requires exactly the records that the model receives at its own gap, and passes. ``reset_core`` now
sends a pass after its six ``test_mode`` pulses and requires its frames. With the testbench of this
change and the RTL of commit 9c9a6a2 it fails (16 frames after the resets in ``test_mode`` not
delivered, ``ADC_OVERFLOW`` 0x9648), and with the new RTL it passes (32 frames). These runs were
made with ``tb/run_bench.sh`` outside ``signoff``.

The top is being built again from this RTL as T19. T18 stays the signed-off top of the RTL of
commit 9c9a6a2.

T19
---

T19 is the top built by ``make gds-top abstract-top`` from the sources of commit f3e6cf1 around
R7's views, with the flow of T18. Synthesis gave 30,527 cells (30,593 in T18). ``signoff --only
crossings``, ``size``, ``structure`` and ``rtl`` passed on its scan database
(``-D database=build/flow/rxb_top/3_scan.odb``, each with its own ``--out``), crossings once the
read side's clear state was listed under its synthesized name (commit d64c8ca). Routing ended with
0 violations in 1 h 40 min. The flow's scaled extraction at slow:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, TNS (ns)
     - Hold (ns)
   * - after routing
     - -1.528, -26.884
     - -0.412
   * - after the first func round
     - -0.550, -4.158
     - +0.012
   * - after the second func round
     - -0.219, -2.014
     - +0.033
   * - after the third func round and the port round
     - -0.164, -0.593
     - +0.033
   * - shift, before the shift round
     - +2.574
     - -0.009
   * - func, after the shift round
     - -0.162, -0.586
     - +0.039

The closing stage with T18's settings buffered 5 gates and sized 25 cells, and its judge read func,
capture and bist at -0.215 ns (4 endpoints, TNS -0.606 ns) and shift at +2.574 ns, hold +0.039 ns
and +0.061 ns. The worst path runs from ``u_fft/u_stage2/out_re[3]``, behind the stage's clock
gate (launch clock 4.610 ns, the gate's output at 0.33 ns of slew), to
``u_multiply/partial_low_ri[17]`` on the west region's register tree (capture clock 4.116 ns), so
the path starts with 0.49 ns against it. Its data take 7.85 ns through the multiplier's xnor and
nand chain, with ``sg13g2_xnor2_1``, ``sg13g2_o21ai_1`` and three ``sg13g2_nand3_1`` gates at 0.38
to 0.40 ns of output slew, just under the stage's slew limit of 0.40 ns, and with no stronger size:

::

     1    0.028    0.390    0.423    7.489 ^ u_channelizer/u_fft/u_multiply/_08521_/Y (sg13g2_xnor2_1)
     1    0.022    0.380    0.209    8.602 ^ u_channelizer/u_fft/u_multiply/_08526_/Y (sg13g2_o21ai_1)
     1    0.028    0.399    0.402   10.120 v u_channelizer/u_fft/u_multiply/_08598_/Y (sg13g2_nand3_1)
     2    0.026    0.379    0.338   11.467 v u_channelizer/u_fft/u_multiply/_08736_/Y (sg13g2_nand3_1)
                                    -0.215   slack (VIOLATED)

A trial of the stage at 6 threads with a slew limit of 0.30 ns (a scratch copy of the hook,
outside the build) buffered 13 gates and its judge read func +0.081 ns, hold +0.039 ns. The hook
now uses 0.30 ns, and ``make gds-top abstract-top`` ran the stage again at 8 threads: it buffered
13 gates and sized up 1, sized 22 cells on the ``clk`` inputs' paths, and setup repair resized
11 more (47 new or resized cells in all), routed
with 0 violations and 0 antenna violations, and its judge reads func, capture and bist setup
+0.081 ns at slow (``partial_low_ii[18]``), hold +0.039 ns at fast, and shift +2.574 ns and
+0.061 ns.

The judge also reports a fanout of 11 on the clock buffer
``clkbuf_5_29__f_u_channelizer/u_fft/u_stage2/stage_clk`` against the limit of 8. It first
appears in the scaled report of the first func round's output, so that round gave the buffer its
extra loads; the cause has not been traced. ``signoff run --only electrical`` on the final
database (``--out build/signoff/t19-electrical``) passes 37 of 37 items, and notes that antenna
diodes count as capacitance and not as fanout; whether the three extra loads are diodes was not
checked. T19 has not been through the whole ``signoff``.
