#!/usr/bin/env bash
# Runs the named test commands, one after the other, and closes with "N passed, N failed".
# A test whose name stands as a key in signoff/pending is a listed miss: its failure is
# reported but does not fail the run, and its passing is reported as a row to remove.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
logs="$root/build/tests"
mkdir -p "$logs"

passed=0
failed=0
missed=0

listed() {
  [ -f "$root/signoff/pending" ] && grep -Eq "^$1([[:space:]]|$)" "$root/signoff/pending"
}

while [ $# -gt 0 ]; do
  name=${1%%=*}
  command=${1#*=}
  shift
  start=$(date +%s)
  if (cd "$root" && bash -c "$command") >"$logs/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  seconds=$(( $(date +%s) - start ))

  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
    if listed "$name"; then
      echo "$name: PASS (${seconds} s), but signoff/pending lists it: remove the row"
    else
      echo "$name: PASS (${seconds} s)"
    fi
  elif listed "$name"; then
    missed=$((missed + 1))
    echo "$name: FAIL (${seconds} s), a listed miss in signoff/pending"
  else
    failed=$((failed + 1))
    echo "$name: FAIL (${seconds} s); last lines of build/tests/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
done

echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
