#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: tests/scan_shift/run.sh rtr_link|gardena_rtr [whole|broken|odd]}
case=${2:-whole}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-4}
out=build/$level/scan_sim_$case
partition_db=${SCAN_DB_rtr_link:-build/rtr_link/8_final.odb}
partition_chains=${SCAN_CHAINS_rtr_link:-build/rtr_link/reports/scan_chains.txt}
top_db=${SCAN_DB_gardena_rtr:-build/gardena_rtr/11_swap.odb}
top_chains=${SCAN_CHAINS_gardena_rtr:-build/gardena_rtr/reports/scan_chains.txt}
# The broken case cuts chain 2 of the partition and must fail there alone. The odd case takes the last flop
# off chain 1, so that the partition's chain 1 returns its stream inverted, and must pass.
broken_chain=2
odd_chain=1
mkdir -p "$out"

fail() {
  echo "FAIL scan shift $level ($case): $*"
  exit 1
}

# Check the inputs
inputs="$partition_db $partition_chains"
if [[ $level == gardena_rtr ]]; then
  inputs+=" $top_db $top_chains"
fi
for file in $inputs; do
  [[ -f $file ]] || fail "$file is missing"
done
for tool in openroad verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# Write the netlists, the partition's with one chain changed in the broken and odd cases
echo "scan shift: writing netlists into $out"
netlists=$out/rtr_link.v
edit=
case $case in
  whole) ;;
  broken) edit="BREAK_CHAIN=$broken_chain" ;;
  odd) edit="SHORTEN_CHAIN=$odd_chain" ;;
  *) fail "the case is whole, broken or odd" ;;
esac
env $edit CHAIN_REPORT=$partition_chains DB=$partition_db NETLIST=$out/rtr_link.v \
  openroad -no_init -no_splash -exit tests/scan_shift/write_netlist.tcl > "$out/netlist.log" 2>&1 || fail "netlist: see $out/netlist.log"
if [[ $level == gardena_rtr ]]; then
  DB=$top_db NETLIST=$out/gardena_rtr.v \
    openroad -no_init -no_splash -exit tests/scan_shift/write_netlist.tcl >> "$out/netlist.log" 2>&1 || fail "netlist: see $out/netlist.log"
  netlists+=" $out/gardena_rtr.v"
fi
grep '^scan netlist' "$out/netlist.log"

# Take the chain lengths from the reports; at the top, chains 0 to 31 run through the partitions
chain_lengths() {
  awk -v shortened=$([[ $case == odd && $1 == "$partition_chains" ]] && echo $odd_chain || echo -1) \
    '$1 ~ /^[0-9]+$/ { print $2 - ($1 == shortened) }' "$1"
}
lengths=$(chain_lengths "$partition_chains")
if [[ $level == gardena_rtr ]]; then
  lengths=$(for partition in 0 1 2 3 4 5 6 7; do chain_lengths "$partition_chains"; done; chain_lengths "$top_chains")
fi
lengths=$(echo $lengths)
count=$(wc -w <<< "$lengths")
longest=$(tr ' ' '\n' <<< "$lengths" | sort -n | tail -1)
(( count > 0 && longest > 0 )) || fail "no chains in the reports"
{
  echo "localparam int CHAINS = $count;"
  echo "localparam int LONGEST = $longest;"
  echo "function automatic int chain_length(int chain);"
  echo "  case (chain)"
  chain=0
  for length in $lengths; do
    echo "    $chain: return $length;"
    chain=$((chain + 1))
  done
  echo "    default: return 0;"
  echo "  endcase"
  echo "endfunction"
} > "$out/scan_lengths.svh"
echo "scan shift: $count chains of $lengths flops"

# Make the cell models
cells=$(tests/scan_shift/cell_models.sh "$out/cells" | xargs) || fail "cell models"

# Build the simulation
defines=
if [[ $level == gardena_rtr ]]; then
  defines=+define+TOP_LEVEL
fi
echo "scan shift: building with Verilator"
start=$SECONDS
verilator --binary --timing -j "$threads" --top-module scan_shift_tb $defines --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 5000 \
  -I"$out" --Mdir "$out/obj" -o scan_shift_sim \
  models/gardena_pll_ctrl.sv models/gardena_pll.v models/fakeregfile_128x64.v models/fakeram7_256x32.v \
  $cells $netlists tests/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build: see $out/build.log"; }
echo "scan shift: built in $((SECONDS - start)) s"

# Shift
start=$SECONDS
set +e
"$out/obj/scan_shift_sim" > "$out/sim.log" 2>&1
status=$?
set -e
grep -E '^(PASS|FAIL)' "$out/sim.log" | grep -v '^PASS chain' || true
echo "scan shift: simulated in $((SECONDS - start)) s, exit $status"

# Judge the result; the broken case must fail on the cut chain alone
failing=$(awk '/^FAIL chain/ { sub(":", "", $3); print $3 }' "$out/sim.log" | xargs)
if [[ $case == broken ]]; then
  expected=$broken_chain
  if [[ $level == gardena_rtr ]]; then
    expected=$(for partition in 0 1 2 3 4 5 6 7; do echo $((4 * partition + broken_chain)); done | xargs)
  fi
  if (( status != 0 )) && [[ $failing == "$expected" ]]; then
    echo "PASS scan shift $level (broken): chains $failing failed, as they must with chain $broken_chain cut"
    exit 0
  fi
  fail "expected chains $expected to fail, got '${failing}' (exit $status)"
fi
if (( status != 0 )) || ! grep -q '^PASS scan shift' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "PASS scan shift $level: $count chains"
