#!/usr/bin/env bash
# Memory BIST simulation: run_bist.sh [DEMOD_NETLIST [TOP_NETLIST]], or run_bist.sh --rtl
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BIST_BUILD:-build/bist}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v")

# Sources
if [ "${1:-}" = --rtl ]; then
  out=$out/rtl
  mkdir -p "$out"
  defines=()
  sources=(rtl/common/*.sv rtl/demod/rxb_demod_pkg.sv
    $(ls rtl/demod/*.sv | grep -v rxb_demod_pkg.sv) rtl/top/*.sv tb/models/kit_cells.sv "${srams[@]}")
else
  demod_netlist=${1:-build/flow/rxb_demod/6_final.v}
  top_netlist=${2:-build/flow/rxb_top/6_final.v}
  out=$out/netlist
  mkdir -p "$out"
  for file in "$demod_netlist" "$top_netlist"; do
    [ -f "$file" ] || { echo "BIST FAIL: $file is missing"; exit 1; }
  done
  echo "netlists: $demod_netlist $top_netlist"

  # Zero-delay cell models from the typical Liberty; the SRAMs use the kit's functional models
  python3 scripts/scan_cell_models.py \
    "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$out/cells.v" > /dev/null
  defines=(-DNETLIST)
  sources=("$out/cells.v" "${srams[@]}" "$demod_netlist" "$top_netlist")
fi

start=$(date +%s)
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${defines[@]}" \
  --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module rxb_top_bist_tb \
  --Mdir "$out/obj" -o bist_tb "${sources[@]}" tb/bist/rxb_bist_monitor_pkg.sv tb/bist/rxb_sram_switch_monitor.sv tb/bist/rxb_top_bist_tb.sv \
  > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "BIST FAIL: build"; exit 1; }
built=$(date +%s)
echo "build $((built - start)) s"

# Cases: name, expected verdict, plusargs. Memories start from random contents. Every SRAM
# gets a stuck bit once, at corner addresses and bits and with both values.
cases=(
  "clean|BIST PASS|"
  "demod0_stuck1|BIST FAULT DETECTED|+fault=demod0 +fault_address=0 +fault_bit=0 +fault_value=1"
  "demod1_stuck0|BIST FAULT DETECTED|+fault=demod1 +fault_address=255 +fault_bit=31 +fault_value=0"
  "demod2_stuck1|BIST FAULT DETECTED|+fault=demod2 +fault_address=45 +fault_bit=13 +fault_value=1"
  "demod3_stuck0|BIST FAULT DETECTED|+fault=demod3 +fault_address=128 +fault_bit=7 +fault_value=0"
  "bank0_stuck0|BIST FAULT DETECTED|+fault=bank0 +fault_address=0 +fault_bit=31 +fault_value=0"
  "bank1_stuck0|BIST FAULT DETECTED|+fault=bank1 +fault_address=300 +fault_bit=22 +fault_value=0"
  "bank2_stuck1|BIST FAULT DETECTED|+fault=bank2 +fault_address=511 +fault_bit=0 +fault_value=1"
  "bank3_stuck1|BIST FAULT DETECTED|+fault=bank3 +fault_address=256 +fault_bit=16 +fault_value=1"
  "queue_stuck0|BIST FAULT DETECTED|+fault=queue +fault_address=63 +fault_bit=63 +fault_value=0"
)

status=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected plusargs <<< "$entry"
  log=$out/$name.log
  case_start=$(date +%s)
  # shellcheck disable=SC2086
  "$out/obj/bist_tb" +verilator+rand+reset+2 +verilator+seed+7 $plusargs > "$log" 2>&1 || true
  verdict=$(grep -E '^BIST (PASS|FAULT DETECTED|FAIL)$' "$log" | tail -1 || true)
  printf '%-14s %-20s %4s s, expected %s\n' "$name" "${verdict:-NO VERDICT}" "$(($(date +%s) - case_start))" "$expected"
  grep -E '^(ERROR|fault:|mbist_done after|partition|top mbist)' "$log" | sed 's/^/    /' || true
  if [ "$name" = clean ]; then
    grep -E '^SRAM' "$log" | sed 's/^/    /' || true
  fi
  if [ "$verdict" != "$expected" ]; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BIST CHECK PASS"
else
  echo "BIST CHECK FAIL"
fi
exit $status
