#!/usr/bin/env bash
# Floorplan check against good and bad cases
set -uo pipefail
cd "$(dirname "$0")/.."

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
tech_lef=$kit/asap7_tech_1x_201209.lef
cell_lefs="$tech_lef $kit/asap7sc7p5t_28_R_1x_220121a.lef"
top_lefs="$cell_lefs views/gardena_pll.lef"
passed=0
failed=0
log=$(mktemp)

# Run one case: name, expected exit (pass or fail), text the output must hold, then the environment
run_case() {
  local name=$1 expect=$2 wanted=$3
  shift 3
  echo "case: $name"
  env "$@" openroad -no_splash -exit tests/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  local ok=1
  if [[ $expect == pass && $status -ne 0 ]] || [[ $expect == fail && $status -eq 0 ]]; then
    ok=0
  fi
  if [[ -n $wanted ]] && ! grep -qF -- "$wanted" "$log"; then
    ok=0
  fi
  grep -E '^(PASS|FAIL|NA|SKIPPED) ' "$log" | sed 's/^/  /'
  if (( ok )); then
    echo "  ok: exit $status, as expected"
    passed=$((passed + 1))
  else
    echo "  wrong: exit $status, expected $expect${wanted:+ with '$wanted'}"
    tail -5 "$log" | sed 's/^/  | /'
    failed=$((failed + 1))
  fi
}

run_case "partition ports on their edges" pass "PASS    pins" \
  LEVEL=rtr_link DEF=tests/cases/rtr_link_pins_good.def LEFS="$tech_lef" \
  SETTINGS=tests/cases/rtr_link_settings_good.tcl CHECKS=pins,layers
run_case "link pin on the inner edge" fail "link_rx_phit[0] (west, not east)" \
  LEVEL=rtr_link DEF=tests/cases/rtr_link_pins_bad.def LEFS="$tech_lef" \
  SETTINGS=tests/cases/rtr_link_settings_good.tcl CHECKS=pins
run_case "spine pin in the bottom 40 um" fail "sp_arr_valid (in the bottom 40.0 um)" \
  LEVEL=rtr_link DEF=tests/cases/rtr_link_pins_bad.def LEFS="$tech_lef" \
  SETTINGS=tests/cases/rtr_link_settings_good.tcl CHECKS=pins
run_case "partition settings routing on M7" fail "max_routing_layer M7" \
  LEVEL=rtr_link DEF=tests/cases/rtr_link_pins_good.def LEFS="$tech_lef" \
  SETTINGS=tests/cases/rtr_link_settings_m7.tcl CHECKS=layers
run_case "PLL keep-out clear" pass "PASS    keepout" \
  LEVEL=gardena_rtr DEF=tests/cases/gardena_rtr_keepout_good.def LEFS="$top_lefs" \
  SETTINGS=tests/cases/rtr_link_settings_good.tcl CHECKS=keepout,macros
run_case "cell in the PLL keep-out" fail "cells in u_pll's 5.00 um keep-out: u_stray" \
  LEVEL=gardena_rtr DEF=tests/cases/gardena_rtr_keepout_bad.def LEFS="$top_lefs" \
  SETTINGS=tests/cases/rtr_link_settings_good.tcl CHECKS=keepout
run_case "wire in the PLL keep-out" fail "routed through the keep-out: stray_net" \
  LEVEL=gardena_rtr DEF=tests/cases/gardena_rtr_keepout_bad.def LEFS="$top_lefs" \
  SETTINGS=tests/cases/rtr_link_settings_good.tcl CHECKS=keepout

run_case "four whole scan chains" pass "4 chains hold 8 of 8 scan cells" \
  LEVEL=rtr_link DEF=tests/cases/rtr_link_chains_good.def LEFS="$cell_lefs" \
  SETTINGS=tests/cases/rtr_link_settings_good.tcl CHECKS=chains
run_case "scan chain cut before its output" fail "scan_in[2] (ends after 2 cells at nothing)" \
  LEVEL=rtr_link DEF=tests/cases/rtr_link_chains_bad.def LEFS="$cell_lefs" \
  SETTINGS=tests/cases/rtr_link_settings_good.tcl CHECKS=chains

rm -f "$log"
echo "$passed passed, $failed failed"
(( failed == 0 ))
