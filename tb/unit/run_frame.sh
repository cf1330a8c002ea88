#!/bin/sh
# Unit test of the partition's frame side, built in build/part/frame
set -e
cd "$(dirname "$0")/../.."

build=build/part/frame
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module rxb_frame_tb -Mdir $build/obj \
  rtl/demod/rxb_demod_pkg.sv \
  rtl/common/rxb_clock_gate.sv rtl/common/rxb_sram_256x32.sv \
  rtl/common/rxb_timestamp.sv rtl/common/rxb_crc16.sv rtl/common/rxb_march.sv \
  rtl/demod/rxb_frame_asm.sv rtl/demod/rxb_psdu_store.sv rtl/demod/rxb_frame_up.sv \
  rtl/demod/rxb_demod_regs.sv rtl/demod/rxb_demod_mbist.sv \
  tb/models/kit_cells.sv \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/unit/rxb_frame_tb.sv > $build/build.log 2>&1 || { cat $build/build.log; exit 1; }

# three seeds, each of which must pass
status=0
for seed in 1 2 3; do
  $build/obj/Vrxb_frame_tb +verilator+seed+$seed "$@" > $build/run_$seed.log 2>&1 || true
  grep -v "^- " $build/run_$seed.log | tail -n 3
  grep -q "^BENCH PASS" $build/run_$seed.log || status=1
done
exit $status
