#!/usr/bin/env bash
# Top IR check against bad and real inputs
set -uo pipefail
cd "$(dirname "$0")/.."

full=0
if [[ ${1:-} == --full ]]; then
  full=1
fi

make -s libs
db=${DESIGN:-build/gardena_rtr/11_swap.odb}
if [[ ! -f $db ]]; then
  echo "FAIL    $db is missing: run make eco LEVEL=gardena_rtr first"
  exit 1
fi
export PLATFORM_DIR=${PLATFORM_DIR:-$(make -s print-PLATFORM_DIR)}
lefs=$(make -s print-gardena_rtr_LEFS)
# Read the typical corner, as make ir-check does
libs=$(echo $(make -s print-gardena_rtr_LIBS_SS) $(make -s print-gardena_rtr_BLOCK_LIBS_SS) | sed 's/_SS_/_TT_/g; s/_ss\.lib/_tt.lib/g')
sdc=$(make -s print-gardena_rtr_SDC)
work=$(mktemp -d)
passed=0
failed=0

# Make the bad inputs
# Moving every VDD point 2 um east puts it in the gap beside its strap.
awk '/^sources.VDD/ {vdd = 1} /^sources.VSS/ {vdd = 0}
  vdd && /"M9"/ {split($0, field, ","); sub(/^ */, "", field[2]); $0 = field[1] ", " field[2] + 2.0 "," field[3]}
  {print}' signoff/gardena_rtr_power.toml > "$work/moved_power.toml"
grep -v '"M9"' signoff/gardena_rtr_power.toml > "$work/empty_power.toml"
sed 's/^ir_drop_pct = .*/ir_drop_pct = 0.01/' signoff/gardena_rtr.limits.toml > "$work/tight.limits.toml"

# Run one case: name, expected exit (pass, fail or either), text the output must hold, then the settings
run_case() {
  local name=$1 expect=$2 wanted=$3
  shift 3
  echo "case: $name"
  env LEVEL=gardena_rtr THREADS=4 DESIGN="$db" SDC_FILE="$sdc" LEF_FILES="$lefs" LIB_FILES="$libs" \
    WORK="$work/run" SOURCES_FILE=signoff/gardena_rtr_power.toml LIMITS_FILE=signoff/gardena_rtr.limits.toml "$@" \
    openroad -no_init -no_splash -exit -threads 4 flow/ir_check.tcl > "$work/log" 2>&1
  local status=$?
  local ok=1
  if [[ $expect == pass && $status -ne 0 ]] || [[ $expect == fail && $status -eq 0 ]]; then
    ok=0
  fi
  if [[ -n $wanted ]] && ! grep -qF -- "$wanted" "$work/log"; then
    ok=0
  fi
  if ! tail -1 "$work/log" | grep -qE '^(PASS|FAIL) ir_check '; then
    ok=0
  fi
  grep -E '^ir_check: +[A-Z]+ +worst' "$work/log" | sed 's/^/  /'
  tail -1 "$work/log" | sed 's/^/  /'
  if (( ok )); then
    echo "  ok: exit $status, as expected"
    passed=$((passed + 1))
  else
    echo "  wrong: exit $status, expected $expect${wanted:+ with '$wanted'}"
    tail -5 "$work/log" | sed 's/^/  | /'
    failed=$((failed + 1))
  fi
}

run_case "feed points moved off the straps" fail "is on no M9 strap of VDD" SOURCES_FILE="$work/moved_power.toml"
run_case "empty feed point list" fail "sources.VDD in $work/empty_power.toml is empty" SOURCES_FILE="$work/empty_power.toml"
run_case "missing database" fail "DESIGN: cannot read" DESIGN="$work/none.odb"

# Analyse the real inputs
# The core nets take about two minutes each. The real inputs are judged by the figures, so either
# verdict is right there as long as every net is reported.
if (( full )); then
  run_case "limit of 0.01% on the PLL supply" fail "FAIL ir_check VDDPLL" LIMITS_FILE="$work/tight.limits.toml" NETS=VDDPLL
  run_case "real inputs, every net" either "ir_check: VSSPLL worst" SPEF_FILE="${db%.odb}.spef"
else
  echo "skipped: the analysis of the real inputs (run with --full)"
fi

rm -rf "$work"
echo "$passed passed, $failed failed"
(( failed == 0 ))
