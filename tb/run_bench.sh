#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every run, four at a time
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
mkdir -p "$out/logs"

runs=(workload collisions reset_core reset_axil reset_adc ring_full errors bist registers scan_shift low_threshold)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  rtl/common/*.sv
  rtl/demod/rxb_demod_pkg.sv
  $(ls rtl/demod/*.sv | grep -v rxb_demod_pkg.sv)
  rtl/top/*.sv
  tb/models/kit_cells.sv
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  tb/rxb_axis_monitor.sv
  tb/rxb_axil_monitor.sv
  tb/rxb_top_tb.sv
)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  --timescale 1ns/1ps --top-module rxb_top_tb --Mdir "$out/obj" -o rxb_top_tb \
  "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

period=8.5106
printf '%s\n' "${runs[@]}" | xargs -P 4 -I{} sh -c \
  "'$out/obj/rxb_top_tb' +verilator+seed+1 +test={} +period_ns=$period > '$out/logs/{}.log' 2>&1 || true"

status=0
for run in "${runs[@]}"; do
  log=$out/logs/$run.log
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  printf '%-12s %-10s %6s s\n' "$run" "${verdict:-NO VERDICT}" "${seconds:-?}"
  grep -h '^FIGURE' "$log" | sed 's/^/             /' || true
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 5 -E '^ERROR|%Error' "$log" | sed 's/^/             /' || true
    status=1
  fi
done
exit $status
