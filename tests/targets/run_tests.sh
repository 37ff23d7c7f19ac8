#!/usr/bin/env bash
# Target checks against good and bad cases
set -uo pipefail
cd "$(dirname "$0")/../.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/lef
cases=tests/targets/cases
lefs="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef $cases/rtr_link_outline.lef"
work=build/targets/tests
mkdir -p "$work"

# Write the flat timing cases, which hold netlists and SPEF and so are not kept in the repository
flat_cases=$work/cases
rm -rf "$flat_cases"
tclsh $cases/make_cases.tcl flat "$flat_cases" > /dev/null || { echo "the flat timing cases could not be written"; exit 1; }
passed=0
failed=0
log=$(mktemp)

# Run one case: name, expected exit (pass or fail), text the output must hold, the check, then the environment
run_case() {
  local name=$1 expect=$2 wanted=$3 check=$4
  shift 4
  echo "case: $name"
  if [[ $check == flat_timing || $check == budgets ]]; then
    env "$@" WORK="$work" sta -no_splash -exit "tests/targets/$check.tcl" > "$log" 2>&1
  else
    env "$@" LEFS="$lefs" openroad -no_splash -exit "tests/targets/$check.tcl" > "$log" 2>&1
  fi
  local status=$?
  local ok=1
  if [[ $expect == pass && $status -ne 0 ]] || [[ $expect == fail && $status -eq 0 ]]; then
    ok=0
  fi
  if [[ -n $wanted ]] && ! grep -qF -- "$wanted" "$log"; then
    ok=0
  fi
  local shown='^(PASS|FAIL|NA) |^WARNING:|^forwarded '
  if [[ $check == budgets ]]; then
    shown='^FAIL |^worst (setup|hold) margin'
  fi
  grep -E "$shown" "$log" | sed 's/^/  /'
  if (( ok )); then
    echo "  ok: exit $status, as expected"
    passed=$((passed + 1))
  else
    echo "  wrong: exit $status, expected $expect${wanted:+ with '$wanted'}"
    tail -5 "$log" | sed 's/^/  | /'
    failed=$((failed + 1))
  fi
}

# Partition utilization
run_case "partition at 52%" pass "52.0% of the core" utilization DESIGN=$cases/rtr_link_good.def
run_case "partition at 26%" fail "26.0% of the core" utilization DESIGN=$cases/rtr_link_sparse.def
run_case "top given as the partition" fail "the design is gardena_rtr, not rtr_link" utilization DESIGN=$cases/gardena_rtr_good.def
run_case "no partition database" fail "there is no $cases/missing.odb" utilization DESIGN=$cases/missing.odb

# Channels at the top
run_case "channels of 10 um and strips of 8 um" pass "widest 10.00 um" channels DESIGN=$cases/gardena_rtr_good.def
run_case "row channels of 14 um" fail "widest 14.00 um (u_link_xp to u_link_yp), 6 over" channels DESIGN=$cases/gardena_rtr_wide.def
run_case "three rows of partitions" fail "6 instances of rtr_link, not 8" channels DESIGN=$cases/gardena_rtr_six.def

# SLVT share
run_case "partition with 30% SLVT" pass "rtr_link 29.8%, 62 of 208 cells" slvt DESIGN=$cases/rtr_link_good.def
run_case "partition with 40% SLVT" fail "rtr_link 39.9%" slvt DESIGN=$cases/rtr_link_slvt.def
run_case "no design named" fail "DESIGN is not set" slvt DESIGN=

# Cells at both levels
run_case "cells of both levels" pass "1672 placed: 8 at the top + 8 x 208 in rtr_link" cells \
  TOP=$cases/gardena_rtr_good.def PARTITION=$cases/rtr_link_good.def
run_case "no partition database" fail "there is no $cases/missing.odb" cells \
  TOP=$cases/gardena_rtr_good.def PARTITION=$cases/missing.odb

# Flat timing and skew
flat=(CORNER=SS MODE=func SDC=$cases/flat_func.sdc)
run_case "flat timing and skew met" pass "PASS    skew" flat_timing "${flat[@]}" \
  TOP_RUN=$flat_cases/flat_good/top LINK_RUN=$flat_cases/flat_good/link
run_case "slow path into every partition" fail "FAIL    setup        SS func: worst -" flat_timing "${flat[@]}" \
  TOP_RUN=$flat_cases/flat_slow/top LINK_RUN=$flat_cases/flat_slow/link
run_case "partition clock 12 buffers late" fail "FAIL    skew" flat_timing "${flat[@]}" CHECKS=skew \
  TOP_RUN=$flat_cases/flat_skewed/top LINK_RUN=$flat_cases/flat_skewed/link
run_case "partition SPEF without its clock nets" fail "drivers with loads have no parasitics" flat_timing "${flat[@]}" \
  TOP_RUN=$flat_cases/flat_good/top LINK_RUN=$flat_cases/flat_unannotated/link
run_case "no SPEF for the fast corner" fail "there is no $flat_cases/flat_good/top/parasitics/FF.spef" flat_timing \
  CORNER=FF MODE=func SDC=$cases/flat_func.sdc TOP_RUN=$flat_cases/flat_good/top LINK_RUN=$flat_cases/flat_good/link
run_case "partition linked as a black box" fail "u_link_xp is not linked to the rtr_link netlist" flat_timing "${flat[@]}" \
  TOP_RUN=$flat_cases/flat_good/top LINK_RUN=$flat_cases/flat_good/link LINK_NETLIST=$flat_cases/flat_good/top/layout/final.v
run_case "trial without parasitics" pass "WARNING: NO_SPEF=1" flat_timing "${flat[@]}" NO_SPEF=1 \
  TOP_RUN=$flat_cases/flat_good/top LINK_RUN=$flat_cases/flat_good/link

# Forwarded clocks
run_case "forwarded clock matched to its transmit register" pass "PASS    forwarded    SS: worst" flat_timing "${flat[@]}" \
  CHECKS=timing,skew,forwarded TOP_RUN=$flat_cases/flat_good/top LINK_RUN=$flat_cases/flat_good/link
run_case "forwarded clock 12 buffers late" fail "FAIL    forwarded    SS: worst" flat_timing "${flat[@]}" CHECKS=forwarded \
  TOP_RUN=$flat_cases/flat_forward_late/top LINK_RUN=$flat_cases/flat_forward_late/link

# Partition budgets
run_case "top within every budget" pass "PASS    u_link_tn    sp_ outputs, 1 of 1 pins timed" budgets "${flat[@]}" \
  TOP_RUN=$flat_cases/flat_good/top LINK_RUN=$flat_cases/flat_good/link
run_case "slow path inside every partition" pass "PASS    u_link_xp    sp_ inputs" budgets "${flat[@]}" \
  TOP_RUN=$flat_cases/flat_slow/top LINK_RUN=$flat_cases/flat_slow/link
run_case "spine input 16 buffers late" fail "FAIL    u_link_zn    sp_ inputs, 1 of 1 pins timed: setup uses" budgets "${flat[@]}" \
  TOP_RUN=$flat_cases/flat_spine_slow/top LINK_RUN=$flat_cases/flat_spine_slow/link
run_case "partition clock 12 buffers late" fail "worst hold margin: -" budgets "${flat[@]}" \
  TOP_RUN=$flat_cases/flat_skewed/top LINK_RUN=$flat_cases/flat_skewed/link
run_case "partition constraints of another mode" fail "the flat constraints create no clk_test" budgets "${flat[@]}" \
  LINK_SDC=constraints/rtr_link_shift.sdc TOP_RUN=$flat_cases/flat_good/top LINK_RUN=$flat_cases/flat_good/link
run_case "no SPEF for the fast corner" fail "there is no $flat_cases/flat_good/top/parasitics/FF.spef" budgets \
  CORNER=FF MODE=func SDC=$cases/flat_func.sdc TOP_RUN=$flat_cases/flat_good/top LINK_RUN=$flat_cases/flat_good/link

rm -f "$log"
echo "$passed passed, $failed failed"
(( failed == 0 ))
