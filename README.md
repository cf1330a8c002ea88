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

![Floorplan of the routed top level, run T13](runs/rxb_top_route.png)

*Routed top level of run T13, 3475.68 x 2317.14 um, drawn from its GDS without filler cells. The
four partitions (orange, each with its SRAM in grey) form a 2x2 block with 30 um channels. The
ADC capture, FIFO and channelizer fill the west strip, and the frame banks and the descriptor
queue (turned R90) stand in the east strip beside the arbiter, stream and register logic. The
top's own cells are blue.*

## Targets and results

R6 is the partition built from the sources of commit 589a7f5, and T13 the top built around it on
the flow of commit 9210a8d. Their figures come from whole `signoff --record` runs of commit
c3126f8 (the partition's on 9210a8d, whose sources are the same for it), which `runs/signoff.csv`
holds, and from the own checks on the same databases. The run records under `runs/` give the
reports behind each figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.5106 ns) | partition: +0.124 ns at slow (recovery in capture); top: **-0.172 ns** at slow in func, capture and bist (3 endpoints), +1.643 ns in shift, extracted | R6, T13 |
| Hold | no violation at any corner | partition: +0.024 ns at fast in every mode; top: +0.032 ns at fast in func, capture and bist, **-0.063 ns** at fast in shift (one endpoint) | R6, T13 |
| Setup and hold uncertainty, OCV | 250 ps, 50 ps, 5% | in the SDC of every mode; signoff's sdc check passes | R6, T13 |
| Port budgets | ADC 5.0 ns in, AXI4-Stream 4.3 ns out, AXI4-Lite 8.5 ns each way | in the SDC with `at_mean_arrival`; signoff's sdc check passes; `scan_out[6]` misses its func budget by 0.101 ns | R6, T13 |
| Partition starting utilization | 56% | 55.80% over the fixed 1028.16 um core (R3); 55.88% with the freeze RTL | R3, R6 |
| Partition outline | square, at most 1,104,700 um² | die 1051.20 x 1050.84 um, 1,104,643 um² | R6 |
| Top outline | 3:2 rectangle, at most 8,053,700 um² | die 3475.68 x 2317.14 um | T13 |
| Channels between partitions | at most 30 um | 30 um | T13 |
| Partition size | 16,000 cells planned, 32,000 at most | 31,801 after synthesis | R6 |
| Top's own size | 18,000 cells planned, 36,000 at most | 30,017 cells after synthesis (channelizer about 17,000) | T13 |
| Whole design | about 82,000 cells | about 157,000 (four partitions and the top) | R6, T13 |
| Scan chains | 8 per partition and 8 at the top, at most 700 flops | 8 x 604 to 605 flops (partition), 8 x 637 to 638 (top); the shift simulation passes on the final netlists of the partition (5,101 bits) and of the assembled top (24,746 bits) | R6, T13, `make check-chains`, `make shift-final` |
| Shift edge separation | at least 6 ns between groups | 6.235 ns at slow, 6.898 ns typical, 7.261 ns fast | T13 with R6, `make check-shift-edges` |
| Flat timing of the whole hierarchy | no violation in any mode | **func, capture and bist: setup -0.172 ns at slow** (the top's own miss, and -0.036 ns on a scan hop into `u_demod2`); hold +0.017 ns at fast; **shift: hold -0.063 ns at fast** | T13 with R6, `make flat-timing` |
| Static IR drop | 0.8% per level at the workload's power | partition 0.268% (func), 0.104% (shift); top 0.70% (VDD) and 0.66% (VSS) in func at 149.2 mW, 0.57% on both nets in shift at 124.4 mW | R6, T13 |
| IR drop of both levels | 2% per rail at 1.25 times the power | 1.19% (VDD) and 1.16% (VSS) in func, 0.84% on both rails in shift | R6 with T13, `make check-ir-sum` |
| Hold buffers | under 8% of cell area | partition 0.88% (344 delay cells); top 1.74% (702 cells) | R6, T13, `make check-hold-share` |
| Electrical | slew, capacitance, fanout; a buffer at every switching port | partition passes; top passes: no pin over a limit, every switching port buffered | R6, T13 |
| DRC, LVS | clean | partition: 0 markers, LVS clean; top: 0 markers in the kit's deck, LVS clean, 0 router violations | R6, T13 |
| Workload frames delivered | at least 16 | 16 | `signoff` bench of R6 and T13 |
| Frames lost, ADC samples lost | 0, 0 | 0, 0 | `signoff` bench of R6 and T13 |
| Testbench runs | all pass | 11 of 11, on the RTL and on both netlists from every start, at both levels | R6, T13 |
| Line and branch coverage | 90% each | partition 98.3% of lines and 97.7% of branches; top 98.6% and 98.1% by its own bench | R6; top: `make test` on commit 656f520 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 19 of 20 by its own bench; top 26 of 30 and 19 of 20 by its own bench (T13: 25 of 30) | R6; top: the `signoff` mutants run of `make test` on commit 656f520 |
| Memory BIST on the netlist | all nine SRAMs pass, an injected fault is reported | passes on the RTL and on the final netlists of R6 and T13: all nine SRAMs pass, a stuck bit in each is reported | `make bist-gates`, `make bist-rtl` |
| Four-state reset check | no control output unknown after reset | passes at both levels | `tb/fourstate` in `make test` |

## Status

The partition is signed off. R6's whole `signoff` runs end SIGNOFF PASS in both power variants
(func with the workload, shift with the scan shift run), and `signoff run --release` on it ends
SIGNOFF PASS.

The top is not signed off. T13's whole runs end SIGNOFF FAIL in both variants: 28 checks pass,
and slack and electrical fail. The slack check misses setup by 0.172 ns at slow on the FFT's path
from the north margin to the west strip, whose clock trees T13 split by region and whose routed
arrivals then spread over 0.78 ns. It also misses on a scan hop and a `scan_out` budget in func,
and on hold by 0.063 ns at one shift endpoint. The electrical check itself now passes (T12: 2 slew
pins and 38 unbuffered ports), but the runs still read its old row in `signoff/pending`, and a
row with nothing failing under it fails. A `signoff run --release` on the top was started beside
the recorded runs and stopped before its end to leave them the machine, so no release verdict of
the top is recorded. Every open item stands with its figure and cause in `signoff/pending`, and
the integration notes (`doc/integration.rst`, section "Open items") say what each means for the
chip. T13 makes all twelve supply taps reachable from the chip's ring on TopMetal2 (in T12 six lay
behind a strap of the other net).

The top's flow on main has moved on from T13's. Commit 656f520 gives each partition scan hop a
repeater chain along the channels, and makes each ECO round balance the region clock trees on
their routed arrivals. At global route these changes took setup from -0.263 ns to -0.008 ns and
hold from -0.365 ns to -0.098 ns, with no overflow (run T14, `runs/route_top_t14.rst`). T14 was
lost with its machine during detailed routing, before its ECO, so nothing after global route has
been measured. The table above stays T13's, and a `make signoff` on main builds T14.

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
took 48.7 minutes at `CI_THREADS=6`, with the partition's flow running beside it. Its longest
steps were the top's `signoff` subset (1,334 s, most of it mutants), the partition's (798 s) and
the partition's flow (222 s). That is still more than the aim of 20 minutes.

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
clean checkout has run to its end, followed by `signoff run --release` on both levels, and its
figures will be those of that run. The runs above were started by hand, stage by stage, on the
databases of this build, so they do not stand in for it. `make handoff` already collects the
package that a release hands over (described in the integration notes).
