#!/usr/bin/env bash
# The ECO patch generator on its own cases: one patch that must pass, and bad inputs that must fail.
# Usage: bash tests/cases/eco/run.sh [OUTPUT_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases="$root/tests/cases/eco"
out=${1:-$root/build/eco_cases}
liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$out"
passed=0
failed=0

patch() {
  local name=$1 start=$2 new=$3
  python3 "$root/scripts/eco_patch.py" --start "$start" --new "$new" --liberty "$liberty" \
    --json "$out/$name.json" --tcl "$out/$name.tcl" >"$out/$name.log" 2>&1
}

result() {
  if [ "$2" = ok ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1: $2"
  fi
}

# The good case, and its patch against the expected counts
if patch keep "$cases/start.v" "$cases/new.v"; then
  counts=$(python3 -c "
import json, sys
summary = json.load(open(sys.argv[1]))['summary']
for key in ('cells_added', 'flops_added', 'reconnections', 'cells_removed'):
    value = summary[key]
    print(key, sum(value.values()) if isinstance(value, dict) else len(value) if isinstance(value, list) else value)
" "$out/keep.json")
  if [ "$counts" = "$(cat "$cases/keep.expect")" ]; then
    result keep ok
  else
    result keep "counts differ from keep.expect: $(echo $counts)"
  fi
else
  result keep "the tool failed (see $out/keep.log)"
fi

# Each bad input must fail, for its own reason. A bad netlist is the good
# case's start or new netlist with its .diff applied.
while read -r name start new reason; do
  for file in "$start" "$new"; do
    if [ "$file" = "$name.v" ]; then
      base=$(sed -n 's/^--- //p' "$cases/$name.diff")
      command patch -s -o - "$cases/$base" "$cases/$name.diff" > "$out/$file" || { result "$name" "its diff does not apply"; continue 2; }
    fi
  done
  start_path=$cases/$start
  new_path=$cases/$new
  [ "$start" = "$name.v" ] && start_path=$out/$start
  [ "$new" = "$name.v" ] && new_path=$out/$new
  if patch "$name" "$start_path" "$new_path"; then
    result "$name" "the tool passed"
  elif grep -q "FAIL: .*$reason" "$out/$name.log"; then
    result "$name" ok
  else
    result "$name" "the tool failed without '$reason' (see $out/$name.log)"
  fi
done <<CASES
bad_unknown_cell bad_unknown_cell.v new.v unknown cell or module sg13g2_and2_9
bad_statement start.v bad_statement.v unparsed
bad_floating start.v bad_floating.v nothing drives
bad_register start.v bad_register.v has no counterpart
bad_loop start.v bad_loop.v combinational loop
CASES

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
