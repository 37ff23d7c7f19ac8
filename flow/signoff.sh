#!/usr/bin/env bash
# Full sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

# Each level's runs repeat exactly only at the thread count its records name: 8 for the partition,
# 10 for the top
link_threads=${LINK_THREADS:-8}
top_threads=${TOP_THREADS:-10}
threads=${THREADS:-8}
out=build/signoff
failures=()

# Run one step and go on after a failure, so that every step reports
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "   $name ok in $((SECONDS - start)) s"
  else
    echo "   $name FAILED in $((SECONDS - start)) s"
    failures+=("$name")
  fi
}

# Build both levels to GDS, the top through its ECO stage
step rtr_link-layout make final LEVEL=rtr_link THREADS="$link_threads"
step rtr_link-views make abstract THREADS="$link_threads"
step gardena_rtr-layout make eco LEVEL=gardena_rtr THREADS="$top_threads"

# Run the sign-off command at each level, the partition first
step rtr_link-signoff signoff run signoff/rtr_link.toml --out "$out/rtr_link" -j "$threads"
step gardena_rtr-signoff signoff run signoff/gardena_rtr.toml --out "$out/gardena_rtr" -j "$threads"

# Run the project's own checks
step targets make targets THREADS="$threads"
step flat-timing make -k flat-timing TOP_RUN="$out/gardena_rtr" LINK_RUN="$out/rtr_link" THREADS="$threads"
step rtr_link-scan-sim make scan-sim LEVEL=rtr_link
step gardena_rtr-scan-sim make scan-sim LEVEL=gardena_rtr
step four-state make four-state

echo "signoff: ${#failures[@]} steps failed${failures[*]:+ (${failures[*]})}"
(( ${#failures[@]} == 0 ))
