#!/bin/sh
# Build and run the demodulator datapath testbench for 4, 8 and 16 correlators
set -e

build=build/dsp
mkdir -p $build
sources="rtl/demod/rxb_demod_pkg.sv rtl/common/rxb_clock_gate.sv tb/models/kit_cells.sv
  rtl/demod/rxb_demod_in.sv rtl/demod/rxb_carrier.sv rtl/demod/rxb_timing.sv
  rtl/demod/rxb_corr_bank.sv rtl/demod/rxb_sync.sv tb/unit/rxb_dsp_tb.sv"

for correlators in ${CORRELATORS:-4 8 16}; do
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    --top-module rxb_dsp_tb -GCORRELATORS=$correlators \
    --Mdir $build/obj_$correlators -o rxb_dsp_tb $sources
  for name in ${CASES:-dsp_spread dsp_burst dsp_tight}; do
    $build/obj_$correlators/rxb_dsp_tb +case=$name | tee $build/$name.$correlators.log | tail -n 3
    grep -q '^PASS' $build/$name.$correlators.log
  done
done
