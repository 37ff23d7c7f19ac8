#!/usr/bin/env bash
# Hand-off read-back against good and bad views
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
good_lef=tests/cases/handoff_block.lef
truncated_lef=tests/cases/handoff_block_truncated.lef
work=$(mktemp -d)
passed=0
failed=0

# Draw a layout as the LEF gives it and one 1.008 um narrower
# Layouts are binary, so they are drawn here and not kept in the repository.
$python tests/cases/handoff_block_gds.py $good_lef "$work/good.gds" 10.08 8.64 || exit 1
$python tests/cases/handoff_block_gds.py $good_lef "$work/narrow.gds" 9.072 8.64 || exit 1

# Run one case: name, expected exit (pass or fail), text the output must hold, then the command
run_case() {
  local name=$1 expect=$2 wanted=$3
  shift 3
  echo "case: $name"
  "$@" > "$work/log" 2>&1
  local status=$?
  local ok=1
  if [[ $expect == pass && $status -ne 0 ]] || [[ $expect == fail && $status -eq 0 ]]; then
    ok=0
  fi
  if ! grep -qF -- "$wanted" "$work/log"; then
    ok=0
  fi
  grep -E '^(PASS|FAIL) |ERROR' "$work/log" | sed 's/^/  /'
  if (( ok )); then
    echo "  ok: exit $status, as expected"
    passed=$((passed + 1))
  else
    echo "  wrong: exit $status, expected $expect with '$wanted'"
    tail -5 "$work/log" | sed 's/^/  | /'
    failed=$((failed + 1))
  fi
}

run_case "LEF and Liberty in OpenROAD" pass "PASS    liberty" \
  env CELLS=handoff_block LEF_FILES="$tech_lef $good_lef" LIB_FILES=tests/cases/handoff_block.lib \
  openroad -no_init -no_splash -exit flow/handoff_read.tcl
run_case "truncated LEF in OpenROAD" fail "FAIL    lef      no macro handoff_block" \
  env CELLS=handoff_block LEF_FILES="$tech_lef $truncated_lef" LIB_FILES=tests/cases/handoff_block.lib \
  openroad -no_init -no_splash -exit flow/handoff_read.tcl
run_case "GDS against its LEF in KLayout" pass "PASS    pins     6 labels" \
  $python flow/handoff_check.py "$work/good.gds" $good_lef handoff_block
run_case "GDS narrower than its LEF" fail "FAIL    outline  (0,0;9.072,8.64)" \
  $python flow/handoff_check.py "$work/narrow.gds" $good_lef handoff_block
run_case "GDS against a truncated LEF" fail "holds no complete MACRO handoff_block" \
  $python flow/handoff_check.py "$work/good.gds" $truncated_lef handoff_block

rm -rf "$work"
echo "$passed passed, $failed failed"
(( failed == 0 ))
