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

![Routed top level](runs/rxb_top_route.png)

*Routed top level (run T12): the four partitions as a 2x2 block with 30 um channels, the
channelizer in the west strip, the four frame banks and the descriptor queue (turned R90) in the
east strip, and the top's own logic in the routing margins. Filler cells fill the rest.*

## Status

Both levels are built by `make` from the sources to GDS, routed clean, with hand-off views. The
partition (run R6) is signed off: its whole `signoff` runs end SIGNOFF PASS in both power
variants (func with the workload, shift with the scan shift run). The top (run T12) has whole
recorded runs in both variants, and both end SIGNOFF OPEN: 28 checks pass, among them slack
(setup +0.101 ns, hold +0.012 ns), the deck, LVS, levels, clocks, power and IR, and two are
open, with their rows in `signoff/pending`. In electrical, two pins of one net exceed the slew
limit by 0.032 ns at slow, and 38 of the top's ports meet logic with no buffer between. In
mutants, the benches catch 25 of 30 against 26. The top is not signed off.

RTL freeze is declared at commit 6edddf8. From there an RTL change needs a reason from a
report, a review or a failing test. One change has been made since: the carrier's two internal
loop assertions in `rxb_carrier` are ignored while `test_mode` is high (commit 3074d8d), because
T8's scan shift run drove the partitions' RTL with random scan data and fired the first one. The
assertions are not synthesized, but the rebuilt partition (R6) came out of synthesis with
31,801 cells against R5's 31,723, which has not been traced. The outline joins the limits with
the freeze: the partition's core is fixed at 1028.16 um square (die 1051.20 x 1050.84 um) and
the top's die is 3475.68 x 2317.14 um.

Figures name their run. The run table and the run records are under `runs/`. R6's figures come
from its `signoff --record` runs on the sources of commit 589a7f5, and T12's from its whole
`signoff --record` runs in both variants on the sources of commit 14fb75b, with the list of open
items of the commit that records them, whose reasons were reworded after the runs had started.
The top's LEF and Liberty views come from `make abstract-top` on T12's database. Commits
589a7f5 and 14fb75b both hold the RTL of commit 3074d8d, and the flow that built T12 is
described in its record. The partition's views that T12 read were written again from R6's routed database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.5106 ns) | partition: +0.124 ns at slow (recovery in capture), extracted; top: +0.101 ns at slow in func, capture and bist, +2.702 ns in shift, extracted (signoff's slack check passes, 78 of 78 items) | R6, T12 |
| Hold | no violation at any corner | partition: +0.024 ns at fast in every mode; top: +0.036 ns at fast in func, capture and bist, +0.012 ns in shift | R6, T12 |
| Setup and hold uncertainty, OCV | 250 ps, 50 ps, 5% | in the SDC of every mode; signoff's sdc check passes | R6, T12 |
| Port budgets | ADC 5.0 ns in, AXI4-Stream 4.3 ns out, AXI4-Lite 8.5 ns each way | in the SDC with `at_mean_arrival`; signoff's sdc check passes | R6, T12 |
| Partition starting utilization | 56% | 55.80% over the fixed 1028.16 um core (R3); 55.85% with the freeze RTL | R3, R4 |
| Partition outline | square | die 1051.20 x 1050.84 um | R6 |
| Top outline | 3:2 rectangle | die 3475.68 x 2317.14 um | T12 |
| Channels between partitions | at most 30 um | 30 um | T12 |
| Partition size | 16,000 cells planned, 32,000 at most | 31,801 after synthesis | R6 |
| Top's own size | 18,000 cells planned, 36,000 at most | 30,017 cells after synthesis (channelizer about 17,000) | T12 |
| Whole design | about 82,000 cells | about 157,000 (four partitions and the top) | R6, T12 |
| Scan chains | 8 per partition and 8 at the top, at most 700 flops | 8 x 604 to 605 flops (partition), 8 x 637 to 638 (top); the shift simulation passes on the final netlists of the partition (5,101 bits) and of the assembled top (24,746 bits) | R6, T12, `make check-chains`, `make shift-final` |
| Shift edge separation | at least 6 ns between groups | 6.561 ns at slow, 7.107 ns typical, 7.364 ns fast | T12 with R6, `make check-shift-edges` |
| Flat timing of the whole hierarchy | no violation in any mode | func, capture and bist: setup -0.013 ns at slow on one endpoint (a scan path between partitions); hold passes at both corners in every mode (+0.025 ns in func at fast, +0.012 ns in shift); shift passes | T12 with R6, `make flat-timing` |
| Static IR drop | 0.8% per level at the workload's power | partition 0.268% (func), 0.104% (shift); top 0.46% (VDD and VSS) in func at 150.0 mW, 0.38% (VDD) and 0.39% (VSS) in shift at 124.6 mW | R6, T12 |
| Hold buffers | under 8% of cell area | partition 0.88% (344 delay cells); top 1.66% (669 cells) | R6, T12, `make check-hold-share` |
| DRC, LVS | clean | partition: 0 markers, LVS clean; top: 0 markers in the kit's deck, LVS clean, 0 router violations | R6, T12 |
| Workload frames delivered | at least 16 | 16 | `signoff` bench |
| Frames lost, ADC samples lost | 0, 0 | 0, 0 | `signoff` bench |
| Testbench runs | all pass | 10 of 10, on the RTL and on both netlists from every start, at both levels | R6, T12 |
| Line and branch coverage | 90% each | partition 98.3% of lines and 97.7% of branches; top 98.2% and 97.8% by its own bench | R6, T12 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 18 of 20; top 25 of 30 and 19 of 20 with its two extra benches, 24 of 30 by its own bench | R6, T12 |
| Memory BIST on the netlist | all nine SRAMs pass, an injected fault is reported | passes on the RTL and on the final netlists of R6 and T12: all nine SRAMs pass, a stuck bit in each is reported | `make bist-gates`, `make bist-rtl` |
| Four-state reset check | no control output unknown after reset | passes at both levels | `tb/fourstate` |

Open items, each with its reason and figure, are listed in `signoff/pending`. The main ones:

- Two pins of one net in the top exceed the 1 ns slew limit at slow by 0.032 ns (`place13440/A`
  and the diode beside it). The ECO's second round read the net at 1.16 ns and sized its driver
  up, and the net came out of the routing after it at 1.03 ns; the repair judges a net against
  the limit itself, with no margin for the wires that rerouting adds.
- 38 of the top's ports (among them `rst_n`, `adc_rst_n`, `axil_rst_n`, `mbist_en` and
  `m_axis_tready`) meet logic with no buffer between. The partition buffers every switching port
  before its clock tree, and the top does not. T10's netlist has the same ports unbuffered.
- Flat timing of the whole hierarchy misses setup by 0.013 ns at slow on one scan path between
  partitions, from `u_demod1`'s last lockup latch into `u_demod2`'s first scan flop, which the
  top's own timing, with the partition's scalar view, passes. Hold passes flat everywhere.
- In T10 a clock leaf wire of the top's register tree ran 1.1 mm round `u_demod3` to the south
  margin. In T12 four leaf buffers of that tree (`clkbuf_leaf_56` to `59`) again saw 2.0 ns of
  slew at global route, which was not traced to its wire. The sign-off clock checks pass, but
  the `u_axil_regs/rdata_in` registers' hold depends on the route (-0.656 ns before repair at
  global route). One fix tried at global route (run T11) made hold worse and was not adopted.
- The mutants of the top catch 25 of 30 against 26 with two extra benches (a memory BIST run
  with a coupling fault in one SRAM, and a workload run at a low preamble threshold), and 24 of
  30 by the design's own bench, which is what counts at a release. Four of the five left cannot
  show at the ports by the specification (registers reloaded from held signals during every
  reset, a header bit written before it is read, an equivalent compare); the fifth needs 1,024
  good frames on one channel, about an hour of simulation a run.
- The demodulator model still misses 3 of 1,280 frames at 15 dB in a sweep of the input phase,
  and its sensitivity at 10 dB is one frame lower (151 of 256) than before the second frequency
  estimate. The bench's frames all arrive.
- The bench's ten runs take 70 s together (top, run T12), against the 40 s that `signoff`
  asks for.
- While the ring is full a partition can still move one short frame into the arbiter's skid
  buffer, which the documents now describe; the bench accepts one such frame per partition.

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
RTL, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the own checks against their
bad inputs, the flow of `rxb_demod` through placement with its floorplan and chain checks, the
scan shift simulation of the partition, and `signoff run --early` on both levels. It closes with
a line `N passed, N failed`; a test whose name stands in `signoff/pending` is reported as a
listed miss.

`make signoff` rebuilds both levels from the sources to GDS (`gds-demod`, `abstract-demod`,
`gds-top`), builds the top's views (`abstract-top`), runs the whole `signoff` on each level in both power variants (`func` with the
workload, `shift` with the scan shift run), and then the own checks that `signoff` does not make:
floorplans, chains, the scan shift of the assembled top on the stitched and on the final netlists, shift-edge separation, hold-buffer share,
flat timing of the whole hierarchy in every mode, and the memory BIST simulation on the final
netlists. It takes several hours.

Other targets: `make place-top` (both levels through placement), `make gds-demod` and
`make abstract-demod` (the routed partition and its views, one corner a session),
`make gds-top` and `make abstract-top` (the routed top and its LEF and Liberty views), `make scan-top` and `make check-chains` (scan stitching), `make shift-final` (scan shift of the final netlists), `make shift-top`
(scan shift of the assembled top), `make check-shift-edges`, `make check-hold-share LEVEL=...`
and `make flat-timing`, `make bist-gates` (BIST on the final netlists), `make bench` (all
testbench runs outside `signoff`), `make feed-sweep`, `make cases` (regenerate the stimulus) and
`make model-report` (the demodulator model's sensitivity).

The project needs the machine's tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, OpenSTA (`sta`),
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and can
be a link to a cache folder.
