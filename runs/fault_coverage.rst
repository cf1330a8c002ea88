Stuck-at fault coverage of the release build of commit adb85e8
==============================================================

Until this run the project had no stuck-at coverage figure. The project's
own fault simulator for the capture cycle (``scripts/atpg``, run by ``make fault-coverage
LEVEL=rxb_demod`` or ``LEVEL=rxb_top``) ran on the final netlists of both levels from the release
build of commit adb85e8, each copied into the build folder first. The figures rest on the
simulator's capture model below, not on a commercial ATPG.

How the figures are made
------------------------

The tool reads the cell functions from the kit's typical Liberty (through
``scripts/scan_cell_models.py``) and the level's netlist, and builds the capture cycle as one
combinational frame. The loaded flop states and the input ports drive it, and the captured flop
values and the output ports are observed. The ports are set as in the ``capture`` mode:
``test_mode`` 1, ``scan_en`` 0, every reset high and ``mbist_en`` 0. A flop behind a clock gate
captures only when the gate's enable is 1. At the top each pattern pulses either ``clk`` with
``axil_clk`` or ``adc_clk``, never both, so that no pattern relies on a capture across the
asynchronous ADC crossing. The scan clocks stay low.

Each level is treated on its own. The partition's ports are primary inputs and outputs. At the
top, the four ``rxb_demod`` instances are black boxes whose outputs are primary inputs and whose
inputs are primary outputs. SRAM outputs are unknown in the frame and SRAM inputs are not
observed, because the macros are black boxes too.

Every pin of every standard cell gets a stuck-at-0 and a stuck-at-1 fault. Filler, decap and
antenna cells carry no faults. Faults are collapsed by equivalence (an input at its controlling
value with the output it forces, and the two ends of a net with a single load), and both counts
are given. Random patterns are simulated 64 at a time until 16 blocks in a row find nothing new
or 32,768 patterns have run. Each fault left over then goes to z3, first with the SRAM outputs as
free variables, which proves a fault redundant when no pattern exists, and again with them
unknown when a pattern found that way fails on them. A fault that z3 does not decide within
20,000,000 resource units (up to several seconds here) is reported as aborted. The limit counts
solver work rather than time, so that a run gives the same classes on a busy machine. Every
pattern from z3 is simulated again before its faults count as detected.

Faults that capture cannot test fall into these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
     - Tested by
   * - Clock tree
     - Pins of the clock buffers, clock muxes and the clock pins of flops, latches and gates
     - Chain flush
   * - Scan path
     - Scan data pins, lockup latches and the cells and flop outputs that only feed the chains
     - Chain flush
   * - Scan enable
     - Scan enable pins and their buffers stuck at 0
     - Chain flush
   * - Async reset
     - Reset pins and the reset tree stuck at the inactive level
     - A reset pattern, not capture
   * - Tied
     - Pins held by ``test_mode``, ``mbist_en`` or a tie cell at the stuck value, or blocked by them
     - Nothing
   * - SRAM input only
     - Logic whose faults reach only SRAM inputs
     - Nothing in capture
   * - Needs SRAM read data
     - Faults that only an SRAM output of known value would show
     - Nothing in a single capture
   * - Redundant
     - Faults that z3 proved no pattern can show
     - Nothing

The coverage figures are counted as ATPG tools usually count them. Faults that the chain flush
tests (the first three classes) are detected by implication. Test coverage is the detected faults
over all faults but the tied, unused and redundant ones, and fault coverage is the detected faults
over all faults. The async reset and SRAM classes stay in both denominators, because a reset
pattern or a pattern with SRAM reads could test them and the tool writes neither. Capture coverage
is the faults detected in capture over all faults outside the untestable classes, which shows how
well the patterns cover what a single capture can reach. Undetected and aborted faults count as
testable in every figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rxb_demod``
     - ``rxb_top``
   * - Netlist (sha1)
     - ``6_final.v`` (edc8dae)
     - ``6_final.v`` (8e1c9ba)
   * - Standard cells, flops
     - 35,581, 4,835 (3,120 behind 99 clock gates)
     - 37,870, 5,098 (2,612 behind 38 clock gates)
   * - Faults, full and collapsed
     - 242,880 and 168,540
     - 244,742 and 169,351
   * - Detected
     - 201,349 and 130,141
     - 194,606 and 125,739
   * - Undetected, aborted
     - 0, 6 (6 collapsed)
     - 0, 26 (18 collapsed)
   * - Clock tree
     - 16,414
     - 17,196
   * - Scan path
     - 10,708
     - 12,536
   * - Scan enable
     - 6,668
     - 7,006
   * - Async reset
     - 6,536
     - 5,723
   * - Tied
     - 75
     - 3,211
   * - SRAM input only
     - 509
     - 2,022
   * - Needs SRAM read data
     - 270
     - 1,636
   * - Redundant
     - 345
     - 780
   * - Test coverage (collapsed)
     - 96.98% (96.33%)
     - 96.09% (95.92%)
   * - Fault coverage (collapsed)
     - 96.81% (96.16%)
     - 94.52% (94.07%)
   * - Capture coverage (collapsed)
     - 99.99% (99.99%)
     - 99.98% (99.98%)
   * - Patterns kept (random, z3)
     - 1,464 (1,353 of 32,768, 111)
     - 1,020 (877 of 26,496, 143)
   * - Run time
     - 301 s, 291 s of it in z3
     - 335 s, 299 s of it in z3

Both runs were ``make fault-coverage`` with ``NETLIST`` (and at the top ``PARTITION_NETLIST``)
naming the copies of the release build's netlists. The class counts are full counts. Two runs of
the partition gave the same counts. These lines come from the partition's report::

  detected                                             201349     130141
  aborted (undecided)                                       6          6
  test coverage        96.98% (96.33% collapsed), detected in capture or by the chain flush, over all but tied, unused and redundant faults
  fault coverage       96.81% (96.16% collapsed), detected in capture or by the chain flush, over all faults
  capture coverage     99.99% (99.99% collapsed), detected in capture, over all but the untestable classes

The flop counts agree with the chain reports of the same build (4,835 and 5,098 scan flops). The
three classes that the chain flush tests make up 13.9% of the partition's faults and 15.0% of the
top's. What the figures leave out is mostly the async reset class (2.7% and 2.3% of all faults)
and, at the top, the faults around the SRAMs (1.5%). The partition's redundant faults
lie mostly in the SFD search, the timing loop and the carrier (89, 64 and 33 collapsed), and its
six aborted faults in the timing loop and the carrier. Its faults that need SRAM read data are the
PSDU store's read registers and their buffers. At the top the redundant faults lie mostly in the
channelizer (481 of 572 collapsed), and so do all 18 aborted ones. The faults that need SRAM read
data are the read registers of the frame banks and the descriptor queue (384 and 192 collapsed). Of
the 2,698 collapsed tied faults, 2,125 are the reset pins of flops without a reset, which tie cells
hold high, and the rest is logic that ``test_mode`` and ``mbist_en`` block.

Cross-check
-----------

``make fault-crosscheck`` simulates 8 kept patterns of a level again in Icarus with the Liberty
cell models and the kit's SRAM models, loads every flop, pulses the pattern's clock group and
compares every captured value and output that the fault simulator knows. At the top the
partitions are stubs whose outputs the testbench drives. On the final netlists the partition
compared 38,840 values and the top 40,288, none different. On the small cases of
``tests/cases/atpg`` a flipped expectation makes it fail.

What the model leaves out
-------------------------

- Faults on the clock tree, the scan path and the scan enable stuck at 0 are counted as tested by
  the chain flush (``make shift-final``). The flush was not simulated with these faults.
- A stuck select of a clock mux is counted as clock tree. Stuck at the scan clock it would stop
  the capture, which a capture pattern would see.
- The frame is a single capture with zero delay. Faults that need two captures or a known SRAM
  read are not targeted, and transition faults are not covered.
- The kept patterns are the first to detect a fault in simulation order. They are not compacted,
  and no tester pattern file has been written.
