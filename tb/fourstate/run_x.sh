#!/usr/bin/env bash
# Four-state reset check of rxb_demod and rxb_top in Icarus, with faulty copies that must fail
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xcheck
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out/mutant"

rtl=(rtl/demod/rxb_demod_pkg.sv rtl/common/*.sv)
for file in rtl/demod/*.sv; do
  [ "$file" = rtl/demod/rxb_demod_pkg.sv ] || rtl+=("$file")
done
demod=("${rtl[@]}" tb/models/kit_cells.sv
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
top=("${demod[@]}" rtl/top/*.sv
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v")

# Build and run one level. A faulty copy replaces the RTL file of the same name.
run() {
  local name=$1 level=$2
  shift 2
  local sources=()
  local file copy
  rm -f "$out/$name.log"
  if [ "$level" = rxb_demod ]; then
    sources=("${demod[@]}")
  else
    sources=("${top[@]}")
  fi
  for copy in "$@"; do
    for file in "${!sources[@]}"; do
      if [ "$(basename "${sources[$file]}")" = "$(basename "$copy")" ]; then
        sources[$file]=$copy
      fi
    done
  done
  iverilog -g2012 -DFUNCTIONAL -s "${level}_x_tb" -o "$out/$name.vvp" \
    "${sources[@]}" "tb/fourstate/${level}_x_tb.sv" > "$out/$name.build.log" 2>&1 \
    || { tail -n 20 "$out/$name.build.log"; echo "XCHECK FAIL $name: build"; return 1; }
  vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
  grep -E '^(ERROR|XCHECK)' "$out/$name.log" | sed "s/^/$name: /" | head -n 12
  grep -q '^XCHECK PASS' "$out/$name.log"
}

# Faulty copy of an RTL file without the first line that matches exactly
remove_line() {
  local file=$1 line=$2
  local copy="$out/mutant/$(basename "$file")"
  awk -v line="$line" '!done && $0 == line { done = 1; next } { print }' "$file" > "$copy"
  if [ "$(diff "$file" "$copy" | grep -c '^<')" != 1 ]; then
    echo "XCHECK FAIL: '$line' not found in $file, the faulty copy needs updating" >&2
    return 1
  fi
  echo "$copy"
}

status=0
run demod rxb_demod || status=1
run top rxb_top || status=1

# Faulty copies without the reset of the upload's active flag or of the synchronizer's output
upload=$(remove_line rtl/demod/rxb_frame_up.sv "      active     <= 1'b0;") || exit 1
synchronizer=$(remove_line rtl/common/rxb_synchronizer.sv "      q      <= RESET_VALUE;") || exit 1
for fault in "demod_upload rxb_demod $upload" "top_upload rxb_top $upload" \
  "top_synchronizer rxb_top $synchronizer"; do
  set -- $fault
  run "$@" > /dev/null || true
  if grep -q '^XCHECK FAIL' "$out/$1.log"; then
    echo "fault $1: detected ($(grep -c '^ERROR' "$out/$1.log") failing checks)"
  else
    echo "fault $1: not detected"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "XCHECK PASS"
else
  echo "XCHECK FAIL"
fi
exit "$status"
