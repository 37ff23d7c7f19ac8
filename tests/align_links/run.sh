#!/usr/bin/env bash
# Alignment runs with each link named
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/align_links
links="xp xn yp yn zp zn tp tn"
mkdir -p "$out/logs"

# Build the bench once
tests/bench/build.sh rtl "$out" || { echo "FAIL align-links: the bench did not build"; exit 1; }

# Name each link first, at delay 10, and last, at delay 0
passed=0
failed=0
for run in align_first align_last; do
  for link in $links; do
    if tests/bench/run.sh "$out/obj/bench" "$out/logs/${run}_$link.log" +test=$run +named=$link; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E 'named link|aligned at delay' "$out/logs/${run}_$link.log" | head -1 | sed 's/^/  /' || true
  done
done

echo "align-links: $passed passed, $failed failed"
(( failed == 0 )) || { echo "FAIL align-links: logs in $out/logs"; exit 1; }
echo "PASS align-links"
