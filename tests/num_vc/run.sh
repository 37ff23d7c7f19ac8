#!/usr/bin/env bash
# Testbench at another channel count
set -euo pipefail
cd "$(dirname "$0")/../.."

num_vc=${1:-6}
out=build/num_vc
mkdir -p "$out/logs"

fail() {
  echo "FAIL num-vc $num_vc: $*"
  exit 1
}

# Copy the RTL and set NUM_VC in the copy's package
echo "num-vc: copying rtl to $out/rtl with NUM_VC $num_vc"
rm -rf "$out/rtl"
cp -r rtl "$out/rtl"
sed -i -E "s/^( *localparam int NUM_VC = )[0-9]+;/\1$num_vc;/" "$out/rtl/rtr_pkg.sv"
changed=$(diff rtl/rtr_pkg.sv "$out/rtl/rtr_pkg.sv" | grep '^>' || true)
(( $(grep -c . <<< "$changed") == 1 )) || fail "the edit changed other than one line of rtr_pkg.sv"
echo "num-vc: $(sed "s/^> *//" <<< "$changed")"

# Build the bench on the copy
tests/bench/build.sh "$out/rtl" "$out" || fail "the bench did not build"

# Run every run of the sign-off list
# The channels run takes about 16,000 cycles at NUM_VC 6, above the bench's default limit of 12,000,
# because its buffer fills and drains grow with the number of channels.
passed=0
failed=0
while read -r plusargs; do
  name=${plusargs//+/}
  name=${name// /,}
  extra=()
  if [[ $name == test=channels ]]; then
    extra=(+cycle_limit=30000)
  fi
  if tests/bench/run.sh "$out/obj/bench" "$out/logs/$name.log" $plusargs "${extra[@]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E 'phits in [0-9]+ cycles|router filled' "$out/logs/$name.log" | sed 's/^/  /' || true
done < <(jq -r '.bench.plusargs[]' designs/gardena_rtr.json)

echo "num-vc: $passed passed, $failed failed at NUM_VC $num_vc"
(( failed == 0 )) || fail "$failed runs failed, logs in $out/logs"
echo "PASS num-vc $num_vc"
