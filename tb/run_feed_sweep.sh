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

# A delay that misses frames passes only where the demodulator model, fed the same
# samples from the same adc_clk edge, misses exactly those frames: the acquisition
# loses about 0.35% of this case's frames at some start phases.
failed=0
lost=0
for delay in $(seq "$first" "$last"); do
  log=$out/logs/delay_$delay.log
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    printf 'delay %2d  pass\n' "$delay"
  elif judged=$(${PYTHON:-python3} model/check_feed_misses.py "$log"); then
    printf 'delay %2d  pass  %s\n' "$delay" "${judged#*: accepted, }"
    lost=$((lost + 1))
  else
    printf 'delay %2d  FAIL  %s\n' "$delay" "${judged#*: }"
    failed=$((failed + 1))
  fi
done
total=$((last - first + 1))
echo "$((total - failed)) of $total feed delays pass, $lost of them with frames that the model misses too"
[ "$failed" -eq 0 ]
