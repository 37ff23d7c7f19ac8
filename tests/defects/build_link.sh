#!/usr/bin/env bash
# Partition testbench build
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/defects/build_link.sh RTL_FOLDER OUTPUT_FOLDER"
rtl=${1:?$usage}
out=${2:?$usage}
jobs=${JOBS:-2}
design=designs/rtr_link.json
config=signoff/rtr_link.toml
models="models/fakeram7_256x32.v models/fakeregfile_128x64.v"
mkdir -p "$out"

fail() {
  echo "FAIL partition bench build: $*"
  exit 1
}

# Take the partition's files from the RTL folder and the bench's from sign-off's extra bench
rtl_files=()
while read -r pattern; do
  rtl_files+=($rtl/${pattern#rtl/})
done < <(jq -r '.files[]' "$design")
mapfile -t bench_files < <(tomlq -r '.extra_bench[0].files[]' "$config")
top=$(tomlq -r '.extra_bench[0].top' "$config")
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done

# Model the kit cells that the RTL instantiates
cells=$(tests/scan_shift/cell_models.sh "$out/cells" | grep '_R_' | xargs) || fail "cell models"

# Verilate with the top bench's options
echo "partition bench build: verilating $rtl into $out/obj"
start=$SECONDS
rm -rf "$out/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module "$top" -o bench \
  --x-initial unique --x-assign unique --output-groups 2 -Itb -I"$rtl" \
  "${rtl_files[0]}" "${bench_files[@]:0:${#bench_files[@]}-1}" $models $cells "${rtl_files[@]:1}" \
  "${bench_files[-1]}" > "$out/verilate.log" 2>&1 \
  || { tail -20 "$out/verilate.log"; fail "Verilator stopped"; }
echo "partition bench build: verilated in $((SECONDS - start)) s"

# Compile
start=$SECONDS
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "the compile stopped"; }
echo "partition bench build: compiled in $((SECONDS - start)) s on $jobs jobs"
