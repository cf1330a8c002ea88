#!/usr/bin/env bash
# Workload run at every feed delay from 0 to 25 ADC cycles: run_feed_sweep.sh [FIRST LAST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
first=${1:-0}
last=${2:-25}
out=build/sweep
mkdir -p "$out/logs"

# The bench is the one that tb/run_bench.sh builds.
bash tb/run_bench.sh scan_shift > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
bench=build/bench/obj/rxb_top_tb
[ -x "$bench" ] || { echo "SWEEP FAIL: $bench is missing"; exit 1; }

seq "$first" "$last" | xargs -P 4 -I{} sh -c \
  "'$bench' +verilator+seed+1 +test=workload +feed_delay={} +period_ns=8.5106 > '$out/logs/delay_{}.log' 2>&1 || true"

failed=0
for delay in $(seq "$first" "$last"); do
  log=$out/logs/delay_$delay.log
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    printf 'delay %2d  pass\n' "$delay"
  else
    printf 'delay %2d  FAIL  %s\n' "$delay" "$(grep -m1 -E 'missing|ERROR' "$log" || echo 'no verdict')"
    failed=$((failed + 1))
  fi
done
total=$((last - first + 1))
echo "$((total - failed)) of $total feed delays pass"
[ "$failed" -eq 0 ]
