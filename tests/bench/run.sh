#!/usr/bin/env bash
# One testbench run
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/bench/run.sh BENCH LOG PLUSARG..."
bench=${1:?$usage}
log=${2:?$usage}
shift 2
period=$(jq -r '.clocks[0].period_ns' designs/gardena_rtr.json)

# Run with sign-off's seed and period
start=$SECONDS
prlimit --fsize=50000000 --core=0 --stack=1000000000 "$bench" +verilator+seed+1 "$@" +period_ns="$period" \
  > "$log" 2>&1
status=$?

# Pass on a last bench line of BENCH PASS with no failure or error
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
cycles=$(grep -oP '^FIGURE cycles \K[0-9]+' "$log" || echo "no")
if (( status == 0 )) && [[ $verdict == "BENCH PASS" ]] \
  && ! grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
  echo "PASS $* ($cycles cycles, $((SECONDS - start)) s)"
  exit 0
fi
echo "FAIL $* (${verdict:-no verdict}, exit $status, log $log)"
grep -m 5 '^BENCH ERROR' "$log" | sed 's/^/  /'
exit 1
