#!/usr/bin/env bash
# Runs the named test commands side by side within a thread budget, and closes with "N passed, N failed".
# Usage: run_tests.sh [-j THREADS] [[--threads N] [--after NAME,...] "name=command"]...
# A test whose name stands as a key in signoff/pending is a listed miss: its failure is
# reported but does not fail the run, and its passing is reported as a row to remove.
set -uo pipefail
set -m

root=$(cd "$(dirname "$0")/.." && pwd)
logs="$root/build/tests"

# Steps
budget=1
names=()
commands=()
threads=()
after=()
step_threads=1
step_after=
while [ $# -gt 0 ]; do
  case $1 in
    -j) budget=$2; shift 2 ;;
    --threads) step_threads=$2; shift 2 ;;
    --after) step_after=${2//,/ }; shift 2 ;;
    *=*)
      names+=("${1%%=*}")
      commands+=("${1#*=}")
      threads+=("$step_threads")
      after+=("$step_after")
      step_threads=1
      step_after=
      shift ;;
    *) echo "run_tests: cannot read argument '$1'"; exit 2 ;;
  esac
done

declare -A index
for i in "${!names[@]}"; do
  [ -z "${index[${names[$i]}]:-}" ] || { echo "run_tests: ${names[$i]} is named twice"; exit 2; }
  index[${names[$i]}]=$i
done
for i in "${!names[@]}"; do
  for first in ${after[$i]}; do
    [ -n "${index[$first]:-}" ] && [ "${index[$first]}" -lt "$i" ] \
      || { echo "run_tests: ${names[$i]} waits for $first, which is not an earlier step"; exit 2; }
  done
done

# Under make -n this script still runs, because the recipe names $(MAKE), so
# list the steps and stop.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags != *=* && $flags == *n* ]]; then
  for i in "${!names[@]}"; do
    echo "${names[$i]}: ${threads[$i]} threads, after ${after[$i]:-nothing}: ${commands[$i]}"
  done
  exit 0
fi
mkdir -p "$logs"

listed() {
  [ -f "$root/signoff/pending" ] && grep -Eq "^$1([[:space:]]|$)" "$root/signoff/pending"
}

# State of each step: waiting, running, PASS or FAIL
state=()
pids=()
started=()
seconds=()
for i in "${!names[@]}"; do
  state[$i]=waiting
  rm -f "$logs/${names[$i]}.log" "$logs/${names[$i]}.status"
done
in_use=0
running=0
passed=0
failed=0
missed=0
begin=$(date +%s)

stop_all() {
  for i in "${!names[@]}"; do
    [ "${state[$i]}" = running ] && kill -TERM -- "-${pids[$i]}" 2>/dev/null
  done
  wait
  echo "run_tests: stopped" 2>/dev/null
  exit 130
}
trap stop_all INT TERM HUP PIPE

report() {
  local i=$1 verdict=$2 name=${names[$1]}
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
    if listed "$name"; then
      echo "$name: PASS (${seconds[$i]} s), but signoff/pending lists it: remove the row"
    else
      echo "$name: PASS (${seconds[$i]} s)"
    fi
  elif listed "$name"; then
    missed=$((missed + 1))
    echo "$name: FAIL (${seconds[$i]} s), a listed miss in signoff/pending"
  else
    failed=$((failed + 1))
    echo "$name: FAIL (${seconds[$i]} s); last lines of build/tests/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# A step starts once the steps it waits for have ended, passed or not, as in a
# serial run, and its threads fit the budget. A step wider than the budget
# starts alone.
start_ready() {
  local i first ready
  for i in "${!names[@]}"; do
    [ "${state[$i]}" = waiting ] || continue
    ready=yes
    for first in ${after[$i]}; do
      case ${state[${index[$first]}]} in
        waiting|running) ready=no ;;
      esac
    done
    [ $ready = yes ] || continue
    if [ $running -gt 0 ] && [ $((in_use + threads[i])) -gt "$budget" ]; then
      continue
    fi
    (cd "$root" && bash -c "${commands[$i]}") > "$logs/${names[$i]}.log" 2>&1 \
      && echo PASS > "$logs/${names[$i]}.status" || echo FAIL > "$logs/${names[$i]}.status" &
    pids[$i]=$!
    started[$i]=$(date +%s)
    state[$i]=running
    in_use=$((in_use + threads[i]))
    running=$((running + 1))
  done
}

start_ready
while [ $running -gt 0 ]; do
  sleep 1
  for i in "${!names[@]}"; do
    [ "${state[$i]}" = running ] && [ -s "$logs/${names[$i]}.status" ] || continue
    wait "${pids[$i]}" 2>/dev/null
    state[$i]=$(cat "$logs/${names[$i]}.status")
    rm -f "$logs/${names[$i]}.status"
    seconds[$i]=$(( $(date +%s) - started[i] ))
    in_use=$((in_use - threads[i]))
    running=$((running - 1))
    report "$i" "${state[$i]}"
  done
  start_ready
done

# Summary in the order of the steps
{
  printf '%-22s %-5s %8s\n' step result seconds
  for i in "${!names[@]}"; do
    printf '%-22s %-5s %8s\n' "${names[$i]}" "${state[$i]}" "${seconds[$i]}"
  done
  echo "wall time $(( $(date +%s) - begin )) s with at most $budget threads"
} | tee "$logs/summary.txt"
echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
