# Busiaro-RXB

Busiaro-RXB is a receiver bank that takes the whole 2.4 GHz band from an 80 MS/s complex ADC and
receives IEEE 802.15.4 O-QPSK frames on all sixteen channels (11 to 26) at once. A polyphase
filter bank with a 16-point FFT splits the band, four identical hardened demodulator partitions
(`rxb_demod`, each with its own carrier and timing loops per channel, a correlator bank, SFD
search, frame assembly and a 256x32 PSDU store) recover the frames, and the top (`rxb_top`)
stores good frames in a 64-slot ring of four 512x32 banks with a 64x64 descriptor queue and sends
them out on a 32-bit AXI4-Stream. Control and status use AXI4-Lite. The design is built for IHP
SG13G2 at 117.5 MHz, with full scan in five staggered shift groups and March C- BIST on all nine
SRAMs.

![Floorplan of the routed top level, run T18](runs/rxb_top_route.png)

*Routed top level of run T18 (release 1.3), 3475.68 x 2317.14 um, drawn from its GDS without
filler cells. The four partitions (orange, each with its SRAM in grey) form a 2x2
block with 30 um channels. The ADC capture, FIFO and channelizer fill the west strip, and the
frame banks and the descriptor queue (turned R90) stand in the east strip beside the arbiter,
stream and register logic. The top's own cells are blue. T16, the top of release 1.2, has the same
floorplan.*

## Targets and results

R7 is the partition built from the sources of commit 4a8a675, which mend release 1.2's reset
faults, and T18 the top built around R7 from the sources of commit 9c9a6a2 on the full top flow,
closed by the ECO stages of commit ac95a13. R7's figures come from the whole `signoff --record`
runs of `make signoff-demod` on commit 9c9a6a2, and T18's from those of `make signoff
SIGNOFF_DEMOD=done` on commit ac95a13 (`runs/signoff.csv`), with the own checks of that build.
Where a row names T15, the figure is release 1.1's and later tops did not change it. The run
records under `runs/` give the reports behind each figure: `runs/release_1_3.rst` for R7 and
T18, `runs/route_top_t15.rst` for T15.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.5106 ns) | partition: +0.145 ns at slow; top: +0.168 ns at slow in func, capture and bist, +2.714 ns in shift, extracted | R7, T18 |
| Hold | no violation at any corner | partition: +0.038 ns at fast in every mode; top: +0.044 ns at fast in func, capture and bist, +0.063 ns at fast in shift | R7, T18 |
| Setup and hold uncertainty, OCV | 250 ps, 50 ps, 5% | in the SDC of every mode; signoff's sdc check passes | R6, T15 |
| Port budgets | ADC 5.0 ns in, AXI4-Stream 4.3 ns out, AXI4-Lite 8.5 ns each way | in the SDC with `at_mean_arrival`; met in the top's own timing (worst `scan_out[1]` at +0.137 ns setup at slow, output hold +0.278 ns at fast) and flat (`scan_in[5]` +0.522 ns setup at slow, `m_axis_tdata[1]` +0.063 ns hold at fast) | R6, T15 |
| Partition starting utilization | 56% | 55.80% over the fixed 1028.16 um core (R3); 55.88% with the freeze RTL | R3, R6 |
| Partition outline | square, at most 1,104,700 um² | die 1051.20 x 1050.84 um, 1,104,643 um² | R6, R7 |
| Top outline | 3:2 rectangle, at most 8,053,700 um² | die 3475.68 x 2317.14 um, 8,053,637 um² | T15 |
| Channels between partitions | at most 30 um | 30 um | T15 |
| Partition size | 16,000 cells planned, 32,000 at most | 31,883 after synthesis | R7 |
| Top's own size | 18,000 cells planned, 36,000 at most | 30,593 cells after synthesis (channelizer about 17,000) | T18 |
| Whole design | about 82,000 cells | 149,596 after synthesis (four partitions and the top) | R7, T18 |
| Scan chains | 8 per partition and 8 at the top, at most 700 flops | 8 x 604 to 605 flops (partition), 8 x 672 to 673 (top); the shift simulation passes on the final netlists of the partition (5,100 bits, R7) and of the assembled top (25,006 bits, 0 wrong, T18 with R7) | R7, T18, `make check-chains`, `make shift-final` |
| Shift edge separation | at least 6 ns between groups | 6.664 ns at slow, 7.181 ns typical, 7.411 ns fast | T18 with R7, `make check-shift-edges` |
| Flat timing of the whole hierarchy | no violation in any mode | passes: func, capture and bist setup +0.145 ns at slow, hold +0.037 ns at fast; shift +2.558 ns and +0.037 ns | T18 with R7, `make flat-timing-mode` and `flat-timing-check` |
| Static IR drop | 0.8% per level at the workload's power | partition 0.258% (func), 0.107% (shift); top 0.600% (VDD) and 0.775% (VSS) in func at 153.5 mW, 0.513% and 0.663% in shift at 127.0 mW | R7, T18 |
| IR drop of both levels | 2% per rail at 1.25 times the power | 1.07% (VDD) and 1.29% (VSS) in func, 0.77% and 0.96% in shift | R7 with T18, `make check-ir-sum` |
| Hold buffers | under 8% of cell area | partition 0.65% (255 delay cells); top 1.83% (782 cells, the 51 `sg13g2_dlygate4sd1_1` output delay cells of the port round among them) | R7, T18, `make check-hold-share` |
| Electrical | slew, capacitance, fanout; a buffer at every switching port | partition passes; top passes: no pin over a limit (worst slew 0.583 of 0.595 ns, fanout 8 of 8), every switching port buffered | R7, T18 |
| DRC, LVS | clean | partition: 0 markers, LVS clean; top: 0 markers in the kit's deck, LVS clean, 0 router violations | R7, T18 |
| Workload frames delivered | at least 16 | 16 | `signoff` bench of R7 and T18 |
| Frames lost, ADC samples lost | 0, 0 | 0, 0 | `signoff` bench of R7 and T18 |
| Testbench runs | all pass | 11 of 11, on the RTL and on both netlists from every start, at both levels | R7, T18 |
| Line and branch coverage | 90% each | partition 98.5% of lines and 98.0% of branches; top 98.7% and 98.2%, by the design's own bench | R7, T18 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 19 of 20; top 27 of 30 and 19 of 20, both by the design's own bench | R7, T18 |
| Stuck-at coverage | none given | test coverage 96.97% (partition, R7) and 96.21% (top, T18), one capture of each level by the project's own fault simulator; no tester pattern file | R7, T18 (the `make signoff` build of commit ac95a13), `make fault-coverage` |
| Memory BIST on the netlist | all nine SRAMs pass, an injected fault is reported | passes on the RTL and on the final netlists of R7 and T18: all nine SRAMs pass, a stuck bit in each is reported | `make bist-gates`, `make bist-rtl` |
| Four-state reset check | no control output unknown after reset | passes at both levels | `tb/fourstate` in `make test` |

## Status

**Release 1.3 is not cut yet. The partition R7 and the top T18 end SIGNOFF PASS in func and shift,
and every own check passes, but T18 is built from the RTL of commit 9c9a6a2, and the ADC FIFO's
write side has changed since (commit f3e6cf1): the top is built again from it as
T19, which is built to GDS but not signed off. R7 is signed off again with the new RTL and
testbench, and its `signoff --release` run passes.** Release 1.3 mends three
reset faults of release 1.2's RTL (`runs/release_1_3.rst`): a frame cut by `adc_rst_n` made its
channel take the next frame as the rest of its PSDU, a short core reset let the ADC FIFO pop stale
samples and count `ADC_OVERFLOW`, and asynchronous clears of the register interface reached the
other clock domain through logic. The first repair of the last one left two faults, which commit
9c9a6a2 mends: a write that the master drove while `axil_rst_n` was low landed in the register
that it named, and the acknowledge and read data could still be loaded as `rst_n` asserted. The
partitions get a new input, `smp_restart`, so both levels were built again from the sources
rather than patched. Last, `adc_rst_n` cleared the ADC FIFO's write side and capture registers at
once, in front of the words' clock gates, so a reset just before an `adc_clk` edge could write a
torn sample; the write side now stops on an edge from `adc_rst_n` seen through two flops, and
sees a core reset as the read side's own state, which stays low until the write side has cleared
(`runs/release_1_3.rst`, section "ADC FIFO write side").

- RTL of commit f3e6cf1 (the ADC FIFO's write side): `make check-reset-crossings` finds 0
  violations and waives none on both levels (48 on commit 9c9a6a2 without its waiver). `reset_adc`
  and `reset_core` pass with `tb/run_bench.sh`; the new check of `reset_core` (frames after six
  `test_mode` pulses shorter than an `adc_clk` period) fails on commit 9c9a6a2's RTL. `reset_adc`
  now requires, after its second reset, exactly the frames that the models receive from the same
  samples at the run's gap (`tests/cases/cut_restart.hex`); at the run's gap of 643 samples they
  and the RTL both miss record 40.

- RTL of commit 9c9a6a2: every testbench run, the unit tests and the four-state check pass, and
  `make check-reset-crossings` finds no reset-domain crossing outside its listed exceptions (79
  violations on commit 806ce28). The new cut trials of `reset_axil` fail on commit 806ce28 and pass
  now, as do those of `reset_adc` and `reset_core` on release 1.2's RTL.
- R7: `make signoff-demod SIGNOFF_THREADS=3 SIGNOFF_RECORD=--record` on commit 806bcf8, with the
  top's RTL and testbench of the ADC FIFO change, ended SIGNOFF PASS in func and shift with 34
  checks each (6,301 s beside T19's build), the testbench on the RTL and on the synthesized and
  final netlists among them: setup +0.145053 ns, hold +0.037859 ns, mutants 27 of 30 and 19 of
  20. Only the func power moved (25.8806 mW against 25.8844 mW, not traced; the workload still
  takes 79,108 cycles); the run before it, with the RTL of commit 9c9a6a2, is
  recorded by commit 1f8cd87.
- T18: `make gds-top abstract-top` built the top around R7 from commit 9c9a6a2's sources, with
  three func ECO rounds, the port round, the shift round and a closing round (commits b2b6cbb and
  ac95a13). `make signoff SIGNOFF_DEMOD=done SIGNOFF_RECORD=--record` on commit ac95a13 passed 20
  of 20 steps in 5,621 s: the top ends SIGNOFF PASS in func and shift with 34 checks each (setup
  +0.168 ns at slow, hold +0.044 ns at fast, 0 DRC markers, LVS clean), flat timing passes in
  every mode (setup +0.145 ns, hold +0.037 ns), and so do the chains, the shift flush on the final
  netlists, shift edges, hold share, BIST on the final netlists, stuck-at coverage and the IR sum.
  Commit b774dc9 records its figures.
- The feed sweep passes 26 of 26 delays. On the RTL of commit 9c9a6a2 it accepted one missed frame
  at each of delays 14 and 18, and on the RTL of commit f3e6cf1, whose capture stage moves the
  samples by an `adc_clk` edge, one at each of delays 10, 16 and 20 (a local `.ci/run`), because
  the channelizer and demodulator models, fed the same samples from the same edge, miss the same
  frame (*Busiaro-RXB demodulator*, section "Sampling phase"). At delay 10 one of the 512
  alignments matches.
- T17, the top built from the RTL of commit 4a8a675, missed setup by 0.158 ns at two endpoints
  of the FFT multiplier (`runs/release_1_3.rst`, section "T17"). T18 replaces it.

What is still open:

- T19, the top from the RTL of commit f3e6cf1, is built to GDS by `make gds-top abstract-top`
  with the closing stage's slew limit at 0.30 ns, and has not been through `signoff`. The flow's
  judge of the closing stage, on its own extraction scaled as sign-off scales it, reads func,
  capture and bist setup +0.081 ns at slow and hold +0.039 ns at fast, shift +2.574 ns and
  +0.061 ns (`runs/release_1_3.rst`, section "T19"). The judge also reports the clock buffer
  `clkbuf_5_29__f_u_channelizer/u_fft/u_stage2/stage_clk` at a fanout of 11 against 8, while
  `signoff run --only electrical` on T19's final database passes 37 of 37 items and notes that it
  counts antenna diodes as capacitance, not as fanout; whether the three extra loads are diodes
  was not checked. Until T19 passes `make signoff SIGNOFF_DEMOD=done SIGNOFF_RECORD=--record`, the
  RTL in main is not the RTL of the signed-off top.
- Release 1.3's cut. On commit 5a35939, `signoff run signoff/rxb_demod.toml --release` ended
  SIGNOFF PASS for R7 (30 checks passed; `frozen`, `rebuilt`, `levels` and `faults` not
  applicable). The top's `--release` run on commit 2d3451d passed for T18, which T19 replaces, and
  the integration notes still give release 1.2's figures.
- The demodulator misses about 0.1% of frames even at high SNR (20 and 18 of 20,000 at 30 and 40
  dB in the model, *Busiaro-RXB demodulator*, section "Performance"). The testbench's runs
  require every frame. The feed sweep accepts a miss only where the models, fed the same samples,
  miss exactly the same frames (`model/check_feed_misses.py`). On the RTL of commit f3e6cf1 it
  accepts one frame at each of delays 10, 16 and 20, which the models miss too. A fault that drops
  exactly the frames that the models lose under one of the 512 allowed alignments would pass the
  sweep. On this case the
  models miss 0.35% of frame starts, so a change that moves the frames against the ADC stream can
  lose a frame in another run to the demodulator rather than to the change.
  `reset_adc` judges the frames after its second reset the same way, against the models at the
  run's own gap: a fault that drops exactly the frames that the models lose at that gap would
  pass there too.
- Mutants with no margin at the top: 26 of 30, the least that passes, in the mutants run of a
  local `.ci/run` on the RTL of commit f3e6cf1 (27 of 30 on commit 9c9a6a2's). The survivors
  are partition 3's `u_corr_bank.total_valid` never reset (new in this draw),
  `u_store.g_header[1].fcs_good` never reset, a stuck counter bit of `FRAMES_OK`, an inverted
  state bit in `rxb_axis_out`, and in control `u_sync.sym_valid` never reset; the partition's (R7)
  are `u_mbist.march_done`, `u_frame_up.slot`, a timing history bank and, in control,
  `u_mbist.state`. None has a better test. For the top's five, the specification (section
  "Verification") gives the reason: the counter bit needs 1,024 frames, the state bit changes
  nothing while the last beat leaves only in `FINISH`, and the three stale registers are loaded
  on the reset's own `clk` edge and are never read before they are written. One more surviving
  mutant in a later draw fails the top's `signoff`.
- Run time. The bench's runs took 93 s of CPU time in all in R7's func run of commit 806bcf8 (76
  s in its run of commit 9c9a6a2's RTL) and 93 to 95 s in the `--only` runs, on a machine busy
  with layout runs; release 1.2's took 32.9 s. `signoff` notes
  that over 40 s makes gatesim and mutants slow, and the runs passed. The new `reset_adc` run
  adds about 35% to its own simulated cycles. Not measured on an idle machine.
- The ECO flow of release 1.2 left weaknesses (`runs/eco_top_keep_bad_fcs.rst`): the patch
  generator connects a new gate at a signal's driver rather than at its nearest buffered copy,
  and the flow counted 9 loads on `adc_sync_rst_n` where signoff counts at most 8. That flow is
  out of the build now (see "Building and testing").
- The integration notes (`doc/integration.rst`, section "Open items") list the rest: no tester
  pattern file (stuck-at coverage comes from the project's own fault simulator, see
  `runs/fault_coverage.rst`), the mutants at a release with no margin, and the top's timing model,
  whose `max_clock_tree_path` for `clk` leaves out the partitions' own 1.71 ns of clock latency at
  slow.

T15 closes flat timing with an ECO round on the port budgets of `clk` (commit c4df59c). The
budgets count from the register nearest the mean arrival of `clk`; flat, that mean takes in the
partitions' registers, which are clocked later than the top's, so each budget starts 0.588 ns
later at slow and 0.251 ns later at fast than in the top's own timing. The round holds every
`clk` port to both references: it removed one of the five hold cells on `scan_in[5]` and put 42
`sg13g2_dlygate4sd1_1` cells ahead of the AXI4-Stream output buffers. T14 gave each partition
scan hop a repeater chain along the channels and made each ECO round balance the region clock
trees on their routed arrivals (commit 656f520), which took the top from T13's setup miss of
0.172 ns to +0.108 ns, and its shift hold from -0.063 ns to +0.024 ns.

RTL freeze is declared at commit 6edddf8. Three RTL changes have been made since: release 1.3's
reset repairs (commits 4a8a675 and 9c9a6a2, and the ADC FIFO's write side, commit f3e6cf1), release 1.2's `CONTROL.KEEP_BAD_FCS` (commit a3ad5b0), and before
it, the carrier's two internal loop
assertions in `rxb_carrier` are ignored while `test_mode` is high (commit 3074d8d), because T8's
scan shift run drove the partitions' RTL with random scan data and fired the first one. The assertions are not synthesized, but R6 came out of synthesis with 31,801 cells against
R5's 31,723, which has not been traced.

## Building and testing

The test command is

    make test

which `.ci/run` calls. It runs the model's channelizer check, the unit testbenches, the
four-state reset check, the feed-delay sweep of the workload, the memory BIST simulation on the
RTL, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the own checks
against their bad inputs, the reset-domain crossing check of both levels' RTL
(`make check-reset-crossings`), the flow of `rxb_demod` through placement with its floorplan and chain
checks, the scan shift simulation of the partition, and `signoff run --early` on both levels. It
closes with a line `N passed, N failed`, and a test whose name stands in `signoff/pending` is
reported as a listed miss. On commit 656f520, `.ci/run` from a clean clone with an empty HOME
took 48.7 minutes at `CI_THREADS=6` on this machine, with the partition's flow running beside it.
Its longest steps were the top's `signoff` subset (1,334 s, most of it mutants), the partition's
(798 s) and the partition's flow (222 s). The CI run that landed commit c879fbd took 1,411 s. A local `.ci/run` of commit 4687931 took
1,907 s at `CI_THREADS=6` beside the sign-off runs, and one of commit dfea17f took 742 s at the
default of one thread a core (15) on an otherwise idle machine; both ended 16 passed, 0 failed.
One of commit 9bc7437 at the default took 727 s on an idle machine: 16 passed, 0 failed. One of
commit cf77973, with the fault simulator's bad inputs, took 1,572 s at `CI_THREADS=6` while
release 1.1's last signoff runs went on beside it, and one of commit 2824a38 at the default took
747 s on an idle machine: both 16 passed, 0 failed.

A local `.ci/run` of commit 6f7abf1, with the
ECO patch generator's cases, took about 66 minutes at `CI_THREADS=6` beside the layout runs: 17
passed, 0 failed. One of commit 94be010 took 1,796 s at `CI_THREADS=6` beside the start's build,
and one of commit 8145252 2,012 s beside the top's release run: 17 passed, 0 failed each. Since
release 1.3 the patch generator's cases are no longer part of `make test`. A local `.ci/run` of
commit 9240ec0 took 3,153 s at `CI_THREADS=6` beside the top's build: 16 passed, 0 failed. One of commit
b774dc9, with the feed sweep's model judge, took 3,220 s at `CI_THREADS=3` beside T18's sign-off
and release runs: 17 passed, 0 failed. One of commit f3e6cf1, with the ADC FIFO's new write side,
took 2,926 s at `CI_THREADS=6` beside T19's build: 17 passed, 0 failed.

`make signoff` rebuilds both levels from the sources to GDS with their views, runs the whole
`signoff` on each level in both power variants, and then the own checks that `signoff` does not
make: floorplans, chains, the scan shift of the assembled top on the stitched and on the final
netlists, shift-edge separation, hold-buffer share, flat timing of the whole hierarchy in every
mode, the memory BIST simulation on the final netlists, the stuck-at fault coverage of both
levels' final netlists, and the static IR drop of both levels added together. It takes several
hours. `make signoff SIGNOFF_RECORD=--record` also writes both levels' figures into
`runs/signoff.csv`, after a change that moves them. `make signoff-demod` runs the partition's
share (its feed points and both signoff runs) on its own, so that it can go on while the top is
built, and `make signoff SIGNOFF_DEMOD=done` then runs the rest and reads the partition's reports
as they stand. `make handoff` then collects the hand-off package described in the integration
notes.

Release 1.2's functional ECO is no longer part of the build. Its scripts stay in the tree
(`scripts/eco_patch.py`, `scripts/eco_netlist.py`, `scripts/eco_chains.py`,
`flow/rxb_top/change.tcl` and the cases in `tests/cases/eco`) and run at commit 244a288, whose
`make start-top change-top eco-top` rebuilds release 1.1's top from commit adb85e8 and patches it,
and whose `make eco-cases` runs the patch generator on its good and bad cases. The patch steps of
that commit's `flow/rxb_top/eco_hook.tcl` and its `[frozen]` section are not in main.

Other targets: `make place-top` (both levels through placement), `make gds-demod` and
`make abstract-demod` (the routed partition and its views), `make gds-top` and
`make abstract-top` (the routed top and its LEF and Liberty views), `make scan-top` and
`make check-chains`, `make shift-final`, `make shift-top`, `make check-shift-edges`,
`make check-hold-share LEVEL=...`, `make flat-timing`, `make crossings` and `make arrivals` (the slack of the
`axil_clk` and `clk` crossings and the mean clock arrivals that the integration notes quote), `make bist-gates`, `make bench` (all
testbench runs outside `signoff`), `make feed-sweep`, `make cases` (regenerate the stimulus),
`make model-report` (the demodulator model's sensitivity), `make fault-coverage LEVEL=...`
(the stuck-at fault coverage of a level's capture cycle, see `runs/fault_coverage.rst`) and
`make fault-crosscheck LEVEL=...` (the fault simulator's capture against Icarus). The layout picture above is drawn by
`python3 scripts/layout_picture.py build/flow/rxb_top/6_final.gds runs/rxb_top_route.png`, and
the pin table of the integration notes by
`python3 scripts/pin_table.py build/flow/rxb_top/views/rxb_top.lef doc/rxb_top_pins.inc`.

The top's ECO on its routed database is six stages, each with its own database and each redone
only when its input database or scripts change: three func rounds (`eco-func-top`,
`eco-func2-top`, `eco-func3-top`), the round on the port budgets (`eco-ports-top`), the round
on scan-shift hold (`eco-top`) and a closing round (`eco-close-top`). The closing round sizes or
buffers the slow gates of every path within 0.15 ns and the paths of the `clk` inputs against the
flat timing's reference, and is judged on its own extraction in every mode
(`build/flow/rxb_top/reports/5_eco_close_judged_*.rpt`).

The documents start at `doc/index.rst`, and `runs/runs.rst` holds the table of runs.

## Tools

The project needs the machine's tools: the `signoff` command, which is the project's sign-off
(only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, OpenSTA (`sta`),
Python 3 with NumPy, g++ with the z3 library (`libz3-dev`, which `.ci/run` installs when it is
missing) for the fault simulator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and can
be a link to a cache folder.

## Release

Release 1.3 is not cut (see "Status"); release 1.2 is the last release.

**Release 1.2 is commit 8145252**: the partition R6 and the top T16. It adds `CONTROL.KEEP_BAD_FCS`
(bit 1), which keeps frames with a bad FCS and delivers them with the descriptor's FCS-good bit 0
(*Busiaro-RXB specification*, section "Frame arbiter and ring"). With the bit clear the block
behaves as release 1.1. The top is made as a functional ECO on release 1.1's routed top, with the
partition R6 and its views as released: `make start-top` rebuilds release 1.1's top from commit
adb85e8 (`git archive` into `build/release_1_1/src`, built there by that commit's own Makefile),
`make change-top` computes the patch with `scripts/eco_patch.py` and places and routes it with
every start cell locked (`flow/rxb_top/change.tcl`), and `make eco-top final-top gds-top
abstract-top` repairs and finishes it. The top's signoff configuration freezes placement, ports,
pins, pin order and outline against the start. `runs/eco_top_keep_bad_fcs.rst` holds the record
of the ECO and `runs/release_1_2.rst` that of the release.

- `make signoff SIGNOFF_RECORD=--record` on commit c3f6811, whose build held the start and the
  ECO's stages from this session's runs of the same committed files: 24 steps passed, 0 failed,
  0 listed misses, in 5,728 s at 15 threads. Both levels end SIGNOFF PASS in func and shift (34
  checks each), and every own check passes, flat timing in every mode among them (setup +0.108 ns
  at slow, hold +0.023 ns at fast). Commit 8145252 adds the figures that the top's runs recorded.
- `signoff run signoff/rxb_top.toml --release` on commit 8145252, after `make signoff`: **SIGNOFF
  PASS**, 32 checks passed and 2 not applicable (record: 20 of 20 items; mutants 26 of 30 and 19
  of 20 by the design's own bench), in about 3,200 s beside a local `.ci/run`.
- `make handoff` after it collected the 94 files that the integration notes describe.
- The ECO: 28 cells added, 14 removed, 1 resized in place, 0 moved, 138 nets rerouted (signoff's
  `frozen`); setup +0.108150 ns and hold +0.024408 ns against T15's +0.108152 ns and +0.024415
  ns; wire length 2.77545e6 to 2.77987e6 um.

**Release 1.1 is commit adb85e8**: the partition R6 and the top T15, with the
sources, flow, constraints, benches and the recorded figures of their signoff runs. From a clean
clone of that commit, with an empty build folder of its own, `make signoff` ran to its end, and
`signoff run --release` ran on both levels in the same clone. `runs/release_1_1.rst` holds the
record.

- `make signoff`: 21 steps passed, 0 failed, 0 listed misses, 14,103 s at 15 threads. The
  signoff runs of both levels end SIGNOFF PASS in func and shift (30 checks at the partition, 31
  at the top, each run's record check included), and every own check passes, flat timing in every
  mode among them (setup +0.108 ns at slow, hold +0.023 ns at fast).
- Every figure that `runs/signoff.csv` records for R6 and T15 came out the same.
- `signoff run --release`: partition SIGNOFF PASS (30 checks); top SIGNOFF PASS (31 checks).
- `make handoff` after it collected the 94 files that the integration notes describe.

Nothing is listed as a miss in 1.1. What stays open is listed under "Status". The stuck-at
coverage tool (`make fault-coverage`) came after the release commit, and its figures were
measured on the release build's final netlists.

**Release 1.0 is commit 31dd537**: the partition R6 and the top T14 (`runs/release_1_0.rst`).
`make signoff` ended 20 passed, 0 failed and 1 listed miss, flat timing, in 12,963 s, and
`signoff run --release` passed on both levels. Flat, the setup of `scan_in[5]` into the top's
first scan flop missed by 0.228 ns at slow and the output hold of `m_axis_tdata[5]` by 0.018 ns
at fast, in func, capture and bist, because flat timing counts the port budgets from the mean
arrival of `clk` over all registers, the partitions' included. T15 closes it. An earlier attempt
at 1.0 on commit 6d8bf18 rebuilt both levels byte-identically, but the top's func run failed its
record check, because that commit's `runs/signoff.csv` still held T13's figures (see
`runs/route_top_t14.rst`). A release commit must carry the recorded figures of the runs it
repeats.

A release takes about four hours on this machine: builds about two hours, the partition's and
then the top's signoff runs about 45 and 60 minutes, flat timing about 7, with the
`signoff run --release` of each level beside them.
