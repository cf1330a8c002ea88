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

![Floorplan of the routed top level, run T14](runs/rxb_top_route.png)

*Routed top level of run T14, 3475.68 x 2317.14 um, drawn from its GDS without filler cells. The
four partitions (orange, each with its SRAM in grey) form a 2x2 block with 30 um channels. The
ADC capture, FIFO and channelizer fill the west strip, and the frame banks and the descriptor
queue (turned R90) stand in the east strip beside the arbiter, stream and register logic. The
top's own cells are blue.*

## Targets and results

R6 is the partition built from the sources of commit 589a7f5, rebuilt from the same sources on
commit c879fbd with the same result. T14 is the top built around it on the flow of commit
656f520. Their figures come from whole `signoff --record` runs, which `runs/signoff.csv` holds:
the partition's on commit c879fbd and the top's on commit 6d8bf18, whose sources and flow are the
same. They also come from the own checks on the same databases. A `make signoff` from a clean
checkout of commit 6d8bf18 rebuilt both levels to byte-identical netlists, DEF and views. The run
records under `runs/` (`runs/route_top_t14.rst` for T14) give the reports behind each figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.5106 ns) | partition: +0.124 ns at slow (recovery in capture); top: +0.108 ns at slow in func, capture and bist, +0.873 ns in shift, extracted | R6, T14 |
| Hold | no violation at any corner | partition: +0.024 ns at fast in every mode; top: +0.061 ns at fast in func, capture and bist, +0.024 ns at fast in shift | R6, T14 |
| Setup and hold uncertainty, OCV | 250 ps, 50 ps, 5% | in the SDC of every mode; signoff's sdc check passes | R6, T14 |
| Port budgets | ADC 5.0 ns in, AXI4-Stream 4.3 ns out, AXI4-Lite 8.5 ns each way | in the SDC with `at_mean_arrival`; met in the top's own timing (worst `scan_out[1]` at +0.137 ns); **missed in flat timing** (see below) | R6, T14 |
| Partition starting utilization | 56% | 55.80% over the fixed 1028.16 um core (R3); 55.88% with the freeze RTL | R3, R6 |
| Partition outline | square, at most 1,104,700 um² | die 1051.20 x 1050.84 um, 1,104,643 um² | R6 |
| Top outline | 3:2 rectangle, at most 8,053,700 um² | die 3475.68 x 2317.14 um, 8,053,637 um² | T14 |
| Channels between partitions | at most 30 um | 30 um | T14 |
| Partition size | 16,000 cells planned, 32,000 at most | 31,801 after synthesis | R6 |
| Top's own size | 18,000 cells planned, 36,000 at most | 30,017 cells after synthesis (channelizer about 17,000) | T14 |
| Whole design | about 82,000 cells | about 157,000 (four partitions and the top) | R6, T14 |
| Scan chains | 8 per partition and 8 at the top, at most 700 flops | 8 x 604 to 605 flops (partition), 8 x 637 to 638 (top); the shift simulation passes on the final netlists of the partition (5,101 bits) and of the assembled top (24,746 bits, 0 wrong) | R6, T14, `make check-chains`, `make shift-final` in the `make signoff` of commit 6d8bf18 |
| Shift edge separation | at least 6 ns between groups | 6.560 ns at slow, 7.102 ns typical, 7.371 ns fast | T14 with R6, `make check-shift-edges` |
| Flat timing of the whole hierarchy | no violation in any mode | **func, capture and bist: setup -0.228 ns at slow** (`scan_in[5]` into the top's first scan flop), **hold -0.018 ns at fast** (`m_axis_tdata[5]` output hold); shift passes (+0.744 ns, +0.023 ns) | T14 with R6, `make flat-timing` |
| Static IR drop | 0.8% per level at the workload's power | partition 0.268% (func), 0.104% (shift); top 0.658% (VDD) and 0.659% (VSS) in func at 149.3 mW, 0.575% and 0.571% in shift at 124.4 mW | R6, T14 |
| IR drop of both levels | 2% per rail at 1.25 times the power | 1.14% (VDD) and 1.16% (VSS) in func, 0.84% on both rails in shift | R6 with T14, `make check-ir-sum` |
| Hold buffers | under 8% of cell area | partition 0.88% (344 delay cells); top 1.94% (784 cells) | R6, T14, `make check-hold-share` |
| Electrical | slew, capacitance, fanout; a buffer at every switching port | partition passes; top passes: no pin over a limit (worst slew 0.564 of 0.595 ns, fanout 7 of 8), every switching port buffered | R6, T14 |
| DRC, LVS | clean | partition: 0 markers, LVS clean; top: 0 markers in the kit's deck, LVS clean, 0 router violations | R6, T14 |
| Workload frames delivered | at least 16 | 16 | `signoff` bench of R6 and T14 |
| Frames lost, ADC samples lost | 0, 0 | 0, 0 | `signoff` bench of R6 and T14 |
| Testbench runs | all pass | 11 of 11, on the RTL and on both netlists from every start, at both levels | R6, T14 |
| Line and branch coverage | 90% each | partition 98.5% of lines and 98.0% of branches; top 98.6% and 98.1% (98.5% and 98.0% by the design's own bench) | R6, T14 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 19 of 20; top 26 of 30 and 19 of 20, both by the design's own bench | R6, T14 |
| Memory BIST on the netlist | all nine SRAMs pass, an injected fault is reported | passes on the RTL and on the final netlists of R6 and T14: all nine SRAMs pass, a stuck bit in each is reported | `make bist-gates` in the `make signoff` of commit 6d8bf18, `make bist-rtl` |
| Four-state reset check | no control output unknown after reset | passes at both levels | `tb/fourstate` in `make test` |

## Status

**Both levels pass `signoff`.** R6's whole `signoff` runs end SIGNOFF PASS in both power variants
(func with the workload, shift with the scan shift run), and `signoff run --release` on it ends
SIGNOFF PASS. T14's whole runs of the top end SIGNOFF PASS in both variants as well, with 30
checks passing, and `signoff run --release` on T14 ends SIGNOFF PASS with 31. `make handoff` on
this build collects its package (94 files), whose figures `runs/handoff_t14.rst` quotes.

**Flat timing of the whole hierarchy fails**, so the closure is not complete. The flat session
misses setup by 0.228 ns at slow from `scan_in[5]` into the top's first scan flop, and output hold
by 0.018 ns at fast at `m_axis_tdata[5]`, in func, capture and bist. Both are port budgets, which
count from the mean arrival of `clk` at the registers. That mean is 4.130 ns over the top's own
registers and 4.854 ns over the partitions' (flat, at slow), so the flat budgets start later than
the top's own. The top's region trees are balanced to the top's registers, not to the partitions'
registers behind each boundary, and the `scan_in[5]` path carries five hold buffers (3.1 ns at
slow) from the route stage, more than its hold needs (sign-off reads +1.27 ns of hold slack there
at fast). The item stands with its figures in
`signoff/pending` and in the integration notes (`doc/integration.rst`, section "Open items").

T14 gives each partition scan hop a repeater chain along the channels and makes each ECO round
balance the region clock trees on their routed arrivals (commit 656f520). That took the top from
T13's setup miss of 0.172 ns to +0.108 ns, and its shift hold from -0.063 ns to +0.024 ns.

RTL freeze is declared at commit 6edddf8. One RTL change has been made since: the carrier's two
internal loop assertions in `rxb_carrier` are ignored while `test_mode` is high (commit 3074d8d),
because T8's scan shift run drove the partitions' RTL with random scan data and fired the first
one. The assertions are not synthesized, but R6 came out of synthesis with 31,801 cells against
R5's 31,723, which has not been traced.

## Building and testing

The test command is

    make test

which `.ci/run` calls. It runs the model's channelizer check, the unit testbenches, the
four-state reset check, the feed-delay sweep of the workload, the memory BIST simulation on the
RTL, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the own checks
against their bad inputs, the flow of `rxb_demod` through placement with its floorplan and chain
checks, the scan shift simulation of the partition, and `signoff run --early` on both levels. It
closes with a line `N passed, N failed`, and a test whose name stands in `signoff/pending` is
reported as a listed miss. On commit 656f520, `.ci/run` from a clean clone with an empty HOME
took 48.7 minutes at `CI_THREADS=6` on this machine, with the partition's flow running beside it.
Its longest steps were the top's `signoff` subset (1,334 s, most of it mutants), the partition's
(798 s) and the partition's flow (222 s). The CI run that landed commit c879fbd took 1,411 s. A local `.ci/run` of commit 4687931 took
1,907 s at `CI_THREADS=6` beside the sign-off runs, and one of commit dfea17f took 742 s at the
default of one thread a core (15) on an otherwise idle machine; both ended 16 passed, 0 failed.

`make signoff` rebuilds both levels from the sources to GDS with their views, runs the whole
`signoff` on each level in both power variants, and then the own checks that `signoff` does not
make: floorplans, chains, the scan shift of the assembled top on the stitched and on the final
netlists, shift-edge separation, hold-buffer share, flat timing of the whole hierarchy in every
mode, the memory BIST simulation on the final netlists, and the static IR drop of both levels
added together. It takes several hours.
`make handoff` then collects the hand-off package described in the integration notes.

Other targets: `make place-top` (both levels through placement), `make gds-demod` and
`make abstract-demod` (the routed partition and its views), `make gds-top` and
`make abstract-top` (the routed top and its LEF and Liberty views), `make scan-top` and
`make check-chains`, `make shift-final`, `make shift-top`, `make check-shift-edges`,
`make check-hold-share LEVEL=...`, `make flat-timing`, `make bist-gates`, `make bench` (all
testbench runs outside `signoff`), `make feed-sweep`, `make cases` (regenerate the stimulus) and
`make model-report` (the demodulator model's sensitivity). The layout picture above is drawn by
`python3 scripts/layout_picture.py build/flow/rxb_top/6_final.gds runs/rxb_top_route.png`, and
the pin table of the integration notes by
`python3 scripts/pin_table.py build/flow/rxb_top/views/rxb_top.lef doc/rxb_top_pins.inc`.

The documents start at `doc/index.rst`, and `runs/runs.rst` holds the table of runs.

## Tools

The project needs the machine's tools: the `signoff` command, which is the project's sign-off
(only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, OpenSTA (`sta`),
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and can
be a link to a cache folder.

## Release

Release 1.0 has not been made. It is to be cut from a commit on which one `make signoff` from a
clean checkout has run to its end, followed by `signoff run --release` on both levels.

Commit 6d8bf18 (T14 with R6) was tried as the release commit, and cannot be it. A `make signoff`
from a clean clone of it rebuilt both levels to netlists, DEF and views byte-identical to the
build whose recorded runs the table above quotes, and its floorplan, chain, hold-share,
scan-shift (stitched and final netlists) and memory BIST steps passed, as did the partition's
signoff runs. The top's func run ended SIGNOFF FAIL on its record check alone (30 checks passed):
that commit's `runs/signoff.csv` still held T13's recorded figures (setup -0.172 ns), since
T14's were recorded and committed after it, and a run that does not record compares its figures
with the recorded ones. The build was stopped before its top shift run and flat timing had
ended. `signoff run --release` ended SIGNOFF PASS on the partition in that clone, and on the top
on the by-hand build of the same sources, whose databases are byte-identical to the clone's.

The next candidate is a commit that carries T14's recorded figures, such as this README's. On it
a `make signoff` from a clean checkout rebuilds everything and is expected to take about three hours on
this machine (builds about 1 hour, the partition's and then the top's signoff runs about 40 and
55 minutes, flat timing about 20). Flat timing stays open as listed under "Status" unless it is
closed first. `make handoff` collects the package that a release hands over (described in the
integration notes).
