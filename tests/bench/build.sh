#!/usr/bin/env bash
# Top testbench build
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/bench/build.sh RTL_FOLDER OUTPUT_FOLDER"
rtl=${1:?$usage}
out=${2:?$usage}
jobs=${JOBS:-2}
design=designs/gardena_rtr.json
models="models/fakeram7_256x32.v models/fakeregfile_128x64.v models/gardena_pll_ctrl.sv models/gardena_pll.v"
mkdir -p "$out"

fail() {
  echo "FAIL bench build: $*"
  exit 1
}

# Take the design's files from the RTL folder
rtl_files=()
while read -r pattern; do
  rtl_files+=($rtl/${pattern#rtl/})
done < <(jq -r '.files[]' "$design")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$design")
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done

# Model the kit cells that the RTL instantiates
cells=$(tests/scan_shift/cell_models.sh "$out/cells" | grep '_R_' | xargs) || fail "cell models"

# Verilate in sign-off's order and with its options
echo "bench build: verilating $rtl into $out/obj"
start=$SECONDS
rm -rf "$out/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module "$(jq -r '.bench.top' "$design")" -o bench \
  --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 -Itb -I"$rtl" \
  "${rtl_files[0]}" "${bench_files[@]:0:${#bench_files[@]}-1}" $models $cells "${rtl_files[@]:1}" \
  "${bench_files[-1]}" > "$out/verilate.log" 2>&1 \
  || { tail -20 "$out/verilate.log"; fail "Verilator stopped"; }
echo "bench build: verilated in $((SECONDS - start)) s"

# Compile the largest file without optimization
# The bench's main sequence becomes one coroutine of several megabytes, which takes g++ minutes at -O1.
# Sign-off also moves it among the slow classes, which Verilator's makefile compiles at -O0.
largest=$(basename "$(ls -S "$out"/obj/Vbench___024root__*.cpp | grep -v Slow | head -1)" .cpp)
sed -i "/^  $largest \\\\$/d" "$out/obj/Vbench_classes.mk"
echo "VM_CLASSES_SLOW += $largest" >> "$out/obj/Vbench_classes.mk"

# Compile
start=$SECONDS
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "the compile stopped"; }
echo "bench build: compiled in $((SECONDS - start)) s on $jobs jobs"
