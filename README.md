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

The RTL, the testbench, the scan chains and both levels through placement are in place, and
the partition has been routed once to a GDS (run R1: no overflow, no router DRC, setup
+0.708 ns extracted at slow, hold +0.008 ns at fast by the flow's own extraction). The design is
not signed off: R1's timing and layout sign-off still fails on hold in the test modes, clock
skew at the scan ports and two SRAM output loads, the top has no clock tree or routing yet, and
RTL freeze has not been declared. The figures below come from commit 4b69d5f, from the
placement runs P4 and T6 of the run table under `runs/` and from `tb/run_bench.sh` on the RTL. Timing is at
the slow corner with OCV and uncertainty but ideal clocks and placement parasitics, so it is an
estimate until the design is routed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 117.5 MHz (8.5106 ns) | WNS +0.531 ns (partition), +0.242 ns (top), TNS 0, after placement | P4, T6 |
| Setup and hold uncertainty, OCV | 250 ps, 50 ps, 5% | in the SDC of every mode; `signoff --early` sdc check passes on both levels | CI |
| Hold at the fast corner | no violation | -0.512 ns (partition), -0.226 ns (top) before any hold repair; not closed | P4, T6 |
| Port budgets | ADC 5.0 ns in, AXI4-Stream 4.3 ns out, AXI4-Lite 8.5 ns each way | in the SDC with `at_mean_arrival`; `--early` passes | CI |
| Partition starting utilization | 56% | 55.92% (scan-inserted netlist and SRAM over a 967.68 um square core) | P4 |
| Partition outline | square | die 990.72 x 990.36 um | P4 |
| Top outline | 3:2 rectangle | die 3294.24 x 2196.18 um | T6 |
| Channels between partitions | at most 30 um | 30 um | T6 |
| Partition size | 16,000 cells planned, 32,000 at most | 27,524 cells after synthesis with `CORRELATORS` = 4 | P4 |
| Top's own size | 18,000 cells planned, 36,000 at most | 30,024 cells after synthesis (channelizer about 17,000) | T6 |
| Whole design | about 82,000 cells | about 140,100 (four partitions and the top) | P4, T6 |
| Scan chains | 8 per partition and 8 at the top, at most 700 flops | 8 x 533 to 534 (partition), 8 x 637 to 638 (top); shift simulation passes at both levels | P4, T6 |
| Shift edge separation | at least 6 ns between groups | not measured: no clock tree yet | |
| Static IR drop | 0.8% per level at the workload's power | not measured: no final layout | |
| Hold buffers | under 8% of cell area | not measured: no hold repair yet | |
| Workload frames delivered | at least 16 | 16 | bench `workload` |
| Frames lost, ADC samples lost | 0, 0 | 0, 0 | bench `workload` |
| Testbench runs | all pass | 9 of 10 pass; `reset_adc` misses two frames after the ADC reset | bench |
| Line and branch coverage | 90% each | 97.9% of lines, 97.2% of branches (`signoff --only coverage` over nine runs, `reset_adc` left out because it fails) | coverage run at commit 4dcb620 |
| Four-state reset check | no control output unknown after reset | passes at both levels | `tb/fourstate` |

Open items, each with its reason, are listed in `signoff/pending`. The main ones:

- The demodulator's acquisition is not robust. In the model at +-100 kHz carrier offset it
  receives 149 of 256 frames at Eb/N0 10 dB, 205 at 12 dB, 236 at 15 dB and 252 at 20 dB
  (`make model-report`). On the RTL the `reset_adc` run misses the first frames of two channels
  after the ADC reset. A frequency estimate over the known preamble is the likely fix.
- The design is far over its planned size (about 140,000 cells against 82,000), mainly the
  demodulator's timing and carrier loops and the channelizer's multipliers. Both levels are
  within the specification's cell limits.
- Mutation and coverage checks are not in CI yet: mutants need every testbench run to pass
  first, and coverage joins at RTL freeze. A trial of `signoff --only mutants` without the
  failing run stopped before drawing mutants: on the RTL as Yosys reads it, the `workload` run
  misses the channel 7 frame. The demodulator units and the channelizer are bit-exact through
  Yosys in their unit tests, so we take this for the same acquisition margin, but the cause
  is not proven.
- The top's clock tree, routing and GDS, the hand-off views, IR drop, DRC and LVS, shift-edge
  separation, hold-buffer share, flat timing and the BIST simulation on the final netlist are
  not done. The partition's route stages (`make gds-demod`) exist but are not in CI.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/common`, `rtl/demod`, `rtl/top` | SystemVerilog RTL, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `model/` | Python reference model (PHY, bit-accurate channelizer, fixed-point demodulator) and the generators of `tests/cases/` |
| `tb/` | top-level testbench (`rxb_top_tb`), unit testbenches (`tb/unit`), scan shift simulation (`tb/scan`), four-state reset check (`tb/fourstate`) |
| `tests/cases/` | stimulus and expected frames, generated by `model/gen_cases.py` and `model/gen_dsp_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages: floorplan with scan flop swap, power grid, placement, scan stitching, abstracts |
| `signoff/` | `signoff` configurations, the locked limits, and `signoff/pending` |
| `scripts/` | own checks: floorplan, scan chains; test runner; layout picture |
| `doc/` | specification, interface, channelizer, demodulator, floorplan, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The test command is

    make test

which `.ci/run` calls. It runs the unit testbenches, `signoff run --only lock,design,bench` on
both levels, the flow of `rxb_demod` through placement with its floorplan and chain checks, the
scan shift simulation of the partition, the four-state reset check, and `signoff run --early` on
both levels. It closes with a line `N passed, N failed`; a test whose name stands in
`signoff/pending` is reported as a listed miss.

Other targets: `make place-top` (both levels through placement), `make scan-top` and
`make check-chains` (scan stitching), `make shift-top` (scan shift of the assembled top),
`make bench` (all testbench runs outside `signoff`), `make cases` (regenerate the stimulus).

The project needs the machine's tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and can be a link to a cache
folder.
