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

![Placed top level](runs/rxb_top_place.png)

*Placed top level (run T6 of the run table under `runs/`): the four partitions as a 2x2 block with 30 um
channels, the channelizer in the west strip, the four frame banks and the descriptor queue
(turned R90) in the east strip, and the top's own logic in the routing margins.*

## Status

The RTL, the testbench, the scan chains and both levels through placement are in place. The
partition has been routed and taken through a whole `signoff` run in both power variants (run R2):
both end SIGNOFF OPEN with 23 checks passed, among them DRC, LVS, antenna, IR drop, equivalence,
crossings and every electrical check. Its one physical miss is the setup of six `scan_out` ports,
by up to 54 ps at the slow corner. The top has been taken through its clock tree, routing, fill
and a merged GDS once (run T7), but dirty: the router was stopped after two iterations with 1,757
shorts, hold repair of the test modes was not run, and its timing misses by -1.366 ns setup and
-0.419 ns hold in func. Its timing and layout checks have been run, and a whole `signoff` run of
it was started after.

The design is not signed off, and RTL freeze has not been declared. The demodulator's acquisition
changed in commit 81c711d, after R2 was built: R2 and the top's runs use the RTL before it, and the
partition grows by about 15% in cells with it, so both levels must be built again on the new RTL.

Figures name their run. The run table and the run records are under `runs/`. Placement figures
(P4, T6) are at the slow corner with OCV and uncertainty but ideal clocks. R2's figures are from
`signoff` on the routed partition at commit bef6d16. Bench figures are from `tb/run_bench.sh` at
commit 81c711d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.5106 ns) | partition: register to register +0.691 ns, worst -0.054 ns (`scan_out`) at slow, extracted; top: -1.366 ns at slow in func (FFT twiddle into the multiplier) | R2, T7 |
| Hold | no violation at any corner | partition +0.038 ns at fast in every mode; top: -0.419 ns in func and -4.25 ns in shift, test modes not repaired | R2, T7 |
| Setup and hold uncertainty, OCV | 250 ps, 50 ps, 5% | in the SDC of every mode; signoff's sdc check passes | R2 |
| Port budgets | ADC 5.0 ns in, AXI4-Stream 4.3 ns out, AXI4-Lite 8.5 ns each way | in the SDC with `at_mean_arrival`; `--early` passes on both levels | CI |
| Partition starting utilization | 56% | 55.92% over a 967.68 um square core (R2); 55.80% over 1028.16 um with the RTL of commit 81c711d | P4, CI |
| Partition outline | square | die 990.72 x 990.36 um (R2); 1051.20 x 1050.84 um with the RTL of commit 81c711d | R2, CI |
| Top outline | 3:2 rectangle | die 3294.24 x 2196.18 um around the R2-sized partition | T6 |
| Channels between partitions | at most 30 um | 30 um | T6 |
| Partition size | 16,000 cells planned, 32,000 at most | 27,523 after synthesis (R2); 31,800 with the RTL of commit 81c711d | R2, CI |
| Top's own size | 18,000 cells planned, 36,000 at most | 30,024 cells after synthesis (channelizer about 17,000) | T6 |
| Whole design | about 82,000 cells | about 157,000 with the RTL of commit 81c711d (four partitions and the top) | CI |
| Scan chains | 8 per partition and 8 at the top, at most 700 flops | 8 x 533 to 534 (partition), 8 x 637 to 638 (top); shift simulation passes | P4, T6 |
| Shift edge separation | at least 6 ns between groups | partition's own arrival spread 0.548 ns at slow (the plan leaves 2 ns); assembled top: see the open items | R2, T7 |
| Flat timing of the whole hierarchy | no violation in any mode | func: setup -0.816 ns, hold -0.491 ns at slow; shift: setup -14.66 ns, hold -4.14 ns; capture: setup -0.910 ns (bist not finished) | T7 with R2, `make flat-timing` |
| Static IR drop | 0.8% per level at the workload's power | partition 0.235% (func), 0.092% (shift); top: no figure yet (the workload fails on its final netlist) | R2, T7 |
| Hold buffers | under 8% of cell area | partition 0.81% (279 delay cells); top 5.61% (2,395 cells) | R2, T7 |
| DRC, LVS | clean | partition: 0 markers, 0 LVS faults; top: 1,757 router shorts, deck not run yet | R2, T7 |
| Workload frames delivered | at least 16 | 16 | bench `workload` |
| Frames lost, ADC samples lost | 0, 0 | 0, 0 | bench `workload` |
| Testbench runs | all pass | 9 of 10 pass; `bist` misses one frame after BIST | bench |
| Feed-delay sweep of the workload | (own test) | 26 of 26 delays pass | `tb/run_feed_sweep.sh` |
| Memory BIST on the netlist | all nine SRAMs pass, an injected fault is reported | passes on the RTL and on the routed netlists of R2 and T7 | `make bist-gates`, `make bist-rtl` |
| Line and branch coverage | 90% each | not taken while the `bist` run fails; 97.9% of lines and 97.2% of branches over nine runs at commit 4dcb620 | `signoff --only coverage` in CI |
| Four-state reset check | no control output unknown after reset | passes at both levels | `tb/fourstate` |

Open items, each with its reason, are listed in `signoff/pending`. The main ones:

- The `bist` run misses the channel 6 frame that follows BIST (15 dB, -60 kHz). The channelizer
  restarts after BIST at another sampling phase, and the carrier slips half a turn inside that
  frame's preamble. The model misses it too, fed the same samples: in a model sweep over 80
  input phases, 7 of 1,280 frames are missed. Until every run passes, `signoff` takes neither
  coverage nor mutants, and gatesim fails on that run.
- The partition is 31,800 cells against a limit of 32,000, after the acquisition change. The
  design is about twice its planned size, mainly the demodulator's loops and the channelizer's
  multipliers.
- The partition's six `scan_out` ports miss setup by up to 54 ps in func, capture and bist. The
  lockup latch launches on the falling edge, so half a period, the latch, the port buffer and
  the uncertainty fill the budget. The fix planned is a tap about 0.2 ns early for each latch,
  well inside the 0.5 ns port-skew limit.
- The partition's supply taps in `signoff/rxb_demod.toml` are placed for R2's strap positions
  and must follow the larger partition.
- The routed top (T7) is a first, dirty pass. The router was stopped after two iterations and left
  1,757 shorts, mostly Metal2 against the rails, and 46 antenna nets; the partition abstract's
  obstruction over its own pins is the suspected cause of the slow convergence, not yet checked.
  Setup misses by -1.366 ns in the FFT multiplier, and hold in func (scan data pins) and in
  shift, where the top's test modes were not repaired. The SRAM outputs, the `axil_clk` root and
  the `axil_clk` reset synchronizer break the electrical limits.
- On T7's final netlist the workload fails: every descriptor reads back as 0. The clock tree
  stage had tapped the SRAM clocks of the descriptor queue and frame bank 0 on the channelizer's
  gated delay-line clock, a branch of `clk` that runs at the ADC rate. The stage now keeps each
  tap on its SRAM's own clock root and stops otherwise (on T7's database its check finds the
  gated root for both taps), but the top has not been rebuilt with it. With those two clocks moved by hand in simulation, one frame is
  still missed because the channelizer's output on the netlist differs from the RTL's, which is
  not explained yet. The memory BIST simulation passes on the same netlists; why the wrong
  tap does not show there was not examined.
- Shift edges at the top are 2.742 ns apart at slow between the top group and `u_demod0`, against
  6 ns. In shift, `scan_clk_top` reaches the top's flops through the functional trees behind the
  hub and their balancing delays, from 2.7 to 8.3 ns, while the partitions' groups arrive within
  1 ns of each other.
- The top's clock insertion is about 6.2 ns at slow, since the partitions bring 1.8 ns of their
  own latency and the top's flops are balanced to them.
- Timing at every corner comes from one nominal extraction in the flow and in the own flat
  timing and shift-edge scripts; `signoff` extracts max and min RC for itself.
- The bench's runs took 46 to 56 s together under a loaded machine, against the 40 s that
  `signoff` asks for.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/common`, `rtl/demod`, `rtl/top` | SystemVerilog RTL, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `model/` | Python reference model (PHY, bit-accurate channelizer, fixed-point demodulator) and the generators of `tests/cases/` |
| `tb/` | top-level testbench (`rxb_top_tb`), unit testbenches (`tb/unit`), scan shift simulation (`tb/scan`), four-state reset check (`tb/fourstate`), memory BIST simulation (`tb/bist`), feed-delay sweep |
| `tests/cases/` | stimulus and expected frames, generated by `model/gen_cases.py` and `model/gen_dsp_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages: floorplan with scan flop swap, power grid, placement, scan stitching, clock tree with repair in every mode, routing, fill, GDS and the partition's views; OpenSTA scripts of the own checks (`flow/sta`) |
| `signoff/` | `signoff` configurations, the locked limits, and `signoff/pending` |
| `scripts/` | own checks: floorplan, scan chains, shift-edge separation, hold-buffer share, flat timing; test runner; layout picture |
| `doc/` | specification, interface, channelizer, demodulator, floorplan, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The test command is

    make test

which `.ci/run` calls. It runs the model's channelizer check, the unit testbenches, the
four-state reset check, the feed-delay sweep of the workload, the memory BIST simulation on the
RTL, `signoff run --only lock,design,bench,coverage` on both levels, the own checks against their
bad inputs, the flow of `rxb_demod` through placement with its floorplan and chain checks, the
scan shift simulation of the partition, and `signoff run --early` on both levels. It closes with
a line `N passed, N failed`; a test whose name stands in `signoff/pending` is reported as a
listed miss.

`make signoff` rebuilds both levels from the sources to GDS (`gds-demod`, `abstract-demod`,
`gds-top`), runs the whole `signoff` on each level in both power variants (`func` with the
workload, `shift` with the scan shift run), and then the own checks that `signoff` does not make:
floorplans, chains, the scan shift of the assembled top, shift-edge separation, hold-buffer share,
flat timing of the whole hierarchy in every mode, and the memory BIST simulation on the final
netlists. It takes several hours.

Other targets: `make place-top` (both levels through placement), `make gds-demod` and
`make abstract-demod` (the routed partition and its views, one corner a session),
`make gds-top`, `make scan-top` and `make check-chains` (scan stitching), `make shift-top`
(scan shift of the assembled top), `make check-shift-edges`, `make check-hold-share LEVEL=...`
and `make flat-timing`, `make bist-gates` (BIST on the final netlists), `make bench` (all
testbench runs outside `signoff`), `make feed-sweep`, `make cases` (regenerate the stimulus) and
`make model-report` (the demodulator model's sensitivity).

The project needs the machine's tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, OpenSTA (`sta`),
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and can
be a link to a cache folder.
