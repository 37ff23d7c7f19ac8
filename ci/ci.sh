#!/usr/bin/env bash
# Checks on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, keep its log, and go on after a failure so that every step reports
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  echo "== $name: $*"
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SKIPPED|NA) |^SIGNOFF |^FLOORPLAN |passed, .* failed' "$log" | sed 's/^/   /'
  if (( status == 0 )); then
    echo "   ok in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "   FAILED (exit $status) in $((SECONDS - start)) s; last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
  return $status
}

# Lock, design files, bench and mutants at both levels
for level in rtr_link gardena_rtr; do
  step "$level-function" signoff run "signoff/$level.toml" --only lock,design,bench,mutants --out "$out/$level.function" -j "$threads"
done

# Coverage at both levels
for level in rtr_link gardena_rtr; do
  step "$level-coverage" signoff run "signoff/$level.toml" --only coverage --out "$out/$level.coverage" -j "$threads"
done

# Run the defect runs outside the sign-off list
step defects make defects

# Place the partition, then hold it to its constraints and floorplan
if step rtr_link-place make place LEVEL=rtr_link THREADS="$threads"; then
  step rtr_link-early signoff run signoff/rtr_link.toml --early build/rtr_link/4_place.odb --out "$out/rtr_link.early" -j "$threads"
  step rtr_link-floorplan env LEVEL=rtr_link DB=build/rtr_link/4_place.odb openroad -no_splash -exit tests/check_floorplan.tcl
  step gates-cases tests/check_gates_test.sh
else
  echo "== rtr_link-early, rtr_link-floorplan and gates-cases were not run, since placement failed"
  failed=$((failed + 3))
  failures+=(rtr_link-early rtr_link-floorplan gates-cases)
fi

# Hold the top's synthesized netlist to its constraints
if step gardena_rtr-synth make synth LEVEL=gardena_rtr THREADS="$threads"; then
  step gardena_rtr-early signoff run signoff/gardena_rtr.toml --early build/gardena_rtr/1_synth.v --out "$out/gardena_rtr.early" -j "$threads"
else
  echo "== gardena_rtr-early was not run, since synthesis failed"
  failed=$((failed + 1))
  failures+=(gardena_rtr-early)
fi

# Show the floorplan, target and hand-off checks failing on bad cases
step floorplan-cases tests/check_floorplan_test.sh
step target-cases tests/targets/run_tests.sh
step handoff-cases make handoff-test

echo "CI: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
echo "$passed passed, $failed failed"
(( failed == 0 ))
