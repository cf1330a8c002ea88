#!/bin/sh
# Smoke test of the top's own units; the runs with an injected fault must fail.
set -e
cd "$(dirname "$0")/../.."
build=build/top/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module rxb_top_unit_tb --Mdir $build/obj -o rxb_top_unit_tb \
  tb/models/kit_cells.sv \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  rtl/common/rxb_synchronizer.sv rtl/common/rxb_reset_sync.sv rtl/common/rxb_clock_gate.sv \
  rtl/common/rxb_sram_512x32.sv rtl/common/rxb_sram_64x64.sv rtl/common/rxb_march.sv \
  rtl/common/rxb_timestamp.sv \
  rtl/top/rxb_adc_capture.sv rtl/top/rxb_gray_sync.sv rtl/top/rxb_adc_fifo.sv \
  rtl/top/rxb_frame_skid.sv rtl/top/rxb_arbiter.sv rtl/top/rxb_frame_buf.sv \
  rtl/top/rxb_desc_queue.sv rtl/top/rxb_axis_out.sv rtl/top/rxb_axil_slave.sv \
  rtl/top/rxb_axil_regs.sv rtl/top/rxb_clear_crossing.sv rtl/top/rxb_top_mbist.sv \
  tb/unit/rxb_top_unit_tb.sv > $build/build.log 2>&1 || { tail -30 $build/build.log; exit 1; }

status=0
$build/obj/rxb_top_unit_tb > $build/normal.log 2>&1 || true
grep -E '^(ERROR|PASS|FAIL|frames)' $build/normal.log
grep -qx PASS $build/normal.log || status=1

for fault in late_rdata long_pipe; do
  $build/obj/rxb_top_unit_tb +inject=$fault > $build/$fault.log 2>&1 || true
  if grep -qx PASS $build/$fault.log; then
    echo "injected $fault: not detected"
    status=1
  else
    echo "injected $fault: detected ($(grep -m1 ERROR $build/$fault.log))"
  fi
done
exit $status
