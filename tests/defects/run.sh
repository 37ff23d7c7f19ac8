#!/usr/bin/env bash
# Defect runs outside the sign-off list
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/defects}
mkdir -p "$out/logs"
passed=0
failed=0
failures=()
missed=()

# Listed misses: runs that fail on the present RTL, with the reason given in the README
# Each still runs and prints its verdict. One that passes again must leave this list.
declare -A listed=()

fail() {
  echo "FAIL defects: $*"
  exit 1
}

# Run one bench run and keep its verdict
run() {
  local bench=$1 name=$2
  shift 2
  if tests/bench/run.sh "$bench" "$out/logs/$name.log" "$@"; then
    if [[ -n ${listed[$name]:-} ]]; then
      failed=$((failed + 1))
      failures+=("$name passes but is still listed as a miss")
    else
      passed=$((passed + 1))
    fi
  elif [[ -n ${listed[$name]:-} ]]; then
    missed+=("$name")
    echo "MISS $name (listed: ${listed[$name]})"
    grep -m 3 'BENCH ERROR' "$out/logs/$name.log" | sed 's/^/  /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    grep -m 3 'BENCH ERROR' "$out/logs/$name.log" | sed 's/^/  /'
  fi
}

# Run the credit runs, whose long packets need more than the bench's default limits
credit_runs() {
  local bench=$1 suffix=$2
  for test in moved_then_waits node_waiting never_moved; do
    run "$bench" "$test$suffix" +test=$test +cycle_limit=40000 +watchdog_ns=60000
  done
  for latency in 12 15; do
    run "$bench" "stopped_stream_latency_$latency$suffix" +test=stopped_stream +latency=$latency \
      +cycle_limit=40000 +watchdog_ns=60000
  done
}

# Build the top bench at the built NUM_VC and the partition bench
tests/bench/build.sh rtl "$out/top" || fail "the top bench did not build"
tests/defects/build_link.sh rtl "$out/link" || fail "the partition bench did not build"

# Run the top bench's cut, credit, configuration and slot runs
for test in input_cuts cut_twice turn_back waiting_channel waiting_output node_stream reply_coord \
  node_markers reset_align config_behind_read config_beside_node; do
  run "$out/top/obj/bench" "$test" +test=$test
done

# Run the credit runs of the top bench
credit_runs "$out/top/obj/bench" ""

# Run the partition bench's route run
run "$out/link/obj/bench" route_write +test=route_write

# Run the node stream on copies of the RTL at NUM_VC 4 and 6, and the credit and configuration runs at 6
for num_vc in 4 6; do
  copy=$out/num_vc_$num_vc
  rm -rf "$copy/rtl"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i -E "s/^( *localparam int NUM_VC = )[0-9]+;/\1$num_vc;/" "$copy/rtl/rtr_pkg.sv"
  grep -q "localparam int NUM_VC = $num_vc;" "$copy/rtl/rtr_pkg.sv" || fail "NUM_VC $num_vc was not set in the copy"
  tests/bench/build.sh "$copy/rtl" "$copy" || fail "the bench at NUM_VC $num_vc did not build"
  run "$copy/obj/bench" "node_stream_num_vc_$num_vc" +test=node_stream
  if (( num_vc == 6 )); then
    credit_runs "$copy/obj/bench" "_num_vc_$num_vc"
    run "$copy/obj/bench" "config_behind_read_num_vc_$num_vc" +test=config_behind_read
    run "$copy/obj/bench" "config_beside_node_num_vc_$num_vc" +test=config_beside_node
  fi
done

echo "defects: $passed passed, $failed failed, ${#missed[@]} listed misses (${missed[*]:-none})"
(( failed == 0 )) || fail "${failures[*]}; logs in $out/logs"
echo "PASS defects with ${#missed[@]} listed misses"
