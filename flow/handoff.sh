#!/usr/bin/env bash
# Hand-off views of one level
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
database=$DATABASE
stage=$(basename "$database" .odb)
stage_files=$(dirname "$database")/$stage
out=$HANDOFF_DIR/$level
logs=$HANDOFF_DIR/logs/$level
declare -A made_by

fail() {
  echo "FAIL    handoff $level: $*"
  exit 1
}

absolute() {
  for file in "$@"; do
    readlink -f "$file"
  done | tr '\n' ' '
}

# Check the database and the files that the flow made from it
echo "handoff $level: database $database"
case $level in
  rtr_link) build_hint="make final LEVEL=rtr_link, then make abstract" ;;
  gardena_rtr) build_hint="make eco LEVEL=gardena_rtr" ;;
  *) fail "no hand-off is defined for the level $level" ;;
esac
if [[ ! -f $database ]]; then
  fail "$database is missing; build it with $build_hint"
fi
link_views=("$LINK_VIEWS/rtr_link.lef" "$LINK_VIEWS"/rtr_link_{ss,tt,ff}.lib)
made_from_database=("$stage_files.gds" "$stage_files.spef")
if [[ $level == rtr_link ]]; then
  made_from_database+=("${link_views[@]}")
fi
for file in "${link_views[@]}" "${made_from_database[@]}"; do
  if [[ ! -s $file ]]; then
    fail "$file is missing or empty; build it with $build_hint"
  fi
done
for file in "${made_from_database[@]}"; do
  if [[ $file -ot $database ]]; then
    fail "$file is older than $database; build it again with $build_hint"
  fi
done

# Check that the kit has one extraction corner
# The flow extracts with model 0 of the rules alone, so a second corner would go without a SPEF.
rules=$PLATFORM_DIR/rcx_patterns.rules
corners=$(grep -c '^DensityModel' "$rules")
if [[ $corners != 1 ]]; then
  fail "$rules holds $corners extraction corners, and the flow writes a SPEF for the first alone"
fi

# Start from empty folders, so that no file of an earlier hand-off stays
rm -rf "$out" "$logs"
mkdir -p "$out/constraints" "$logs"

# Copy the layout, parasitics and constraints
cp "$stage_files.gds" "$out/$level.gds"
made_by[$level.gds]="stage $stage, copy of $stage_files.gds"
cp "$stage_files.spef" "$out/$level.spef"
made_by[$level.spef]="stage $stage, copy of $stage_files.spef (model 0 of rcx_patterns.rules)"
for file in constraints/${level}_func.sdc constraints/${level}_shift.sdc constraints/margins.sdc; do
  cp "$file" "$out/constraints/"
  made_by[constraints/$(basename "$file")]=$file
done

# Copy the partition's abstract and timing views, or the PLL's views for the top
if [[ $level == rtr_link ]]; then
  for file in "$LINK_VIEWS/rtr_link.lef" "$LINK_VIEWS"/rtr_link_{ss,tt,ff}.lib; do
    cp "$file" "$out/"
    made_by[$(basename "$file")]="make abstract on $database, copy of $file"
  done
  write_corners="ss"
else
  for file in views/gardena_pll.lef views/gardena_pll_{ss,tt,ff}.lib models/gardena_pll.v models/gardena_pll_ctrl.sv; do
    cp "$file" "$out/"
    made_by[$(basename "$file")]=$file
  done
  write_corners="ss tt ff"
fi

# Write the netlists, and the top's abstract and timing views, one corner a session
# With several corners loaded, the fast view would get the slow clock-to-output.
for corner in $write_corners; do
  libraries_variable=LIBS_${corner^^}
  log=$logs/write_$corner.log
  echo "handoff $level: writing views at $corner, log $log"
  LEVEL=$level CORNER=$corner DATABASE=$database OUT_DIR=$out SDC_FILE=constraints/${level}_func.sdc \
    SPEF_FILE=$stage_files.spef LIB_FILES="${!libraries_variable}" \
    $OPENROAD -no_init -no_splash -exit -threads "$THREADS" flow/handoff.tcl -log "$log" > /dev/null 2>&1 \
    || fail "the session at $corner stopped; see $log"
done
made_by[$level.v]="write_verilog on $database"
made_by[${level}_pg.v]="write_verilog -include_pwr_gnd on $database"
if [[ $level == gardena_rtr ]]; then
  made_by[$level.lef]="write_abstract_lef on $database"
  for corner in ss tt ff; do
    made_by[${level}_$corner.lib]="write_timing_model at $corner on $database"
  done
fi

# Check that every view is there
for file in "${!made_by[@]}"; do
  if [[ ! -s $out/$file ]]; then
    fail "$out/$file was not written"
  fi
done
echo "handoff $level: ${#made_by[@]} files in $out"
failures=0

# Read the LEF and Liberty views in OpenROAD
cells=$level
lefs="$TECH_LEF $out/$level.lef"
libraries=$(echo "$out"/${level}_{ss,tt,ff}.lib)
if [[ $level == gardena_rtr ]]; then
  cells="$cells gardena_pll"
  lefs="$lefs $out/gardena_pll.lef"
  libraries="$libraries $(echo "$out"/gardena_pll_{ss,tt,ff}.lib)"
fi
log=$logs/read_views.log
echo "handoff $level: reading LEF and Liberty in OpenROAD, log $log"
CELLS=$cells LEF_FILES=$lefs LIB_FILES=$libraries $OPENROAD -no_init -no_splash -exit flow/handoff_read.tcl > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
if (( status != 0 )) || ! grep -q '^handoff_read: 0 failures' "$log"; then
  echo "FAIL    views    exit $status; see $log"
  failures=$((failures + 1))
fi

# Time the netlist against the SPEF in OpenSTA, in each mode
# The SDC files source constraints/margins.sdc, so OpenSTA runs in the hand-off folder beside the copy.
timing_script=$(readlink -f flow/handoff_timing.tcl)
libraries=$(absolute $LIBS_SS)
if [[ $level == gardena_rtr ]]; then
  libraries=${libraries//$(readlink -f views/gardena_pll_ss.lib)/$(readlink -f "$out/gardena_pll_ss.lib")}
fi
for mode in func shift; do
  log=$(readlink -f "$logs")/timing_$mode.log
  echo "handoff $level: timing $level.v with $level.spef in $mode, log $log"
  (cd "$out" && LEVEL=$level MODE=$mode LIB_FILES="$libraries" NETLIST=$level.v SPEF_FILE=$level.spef \
    SDC_FILE=constraints/${level}_$mode.sdc REPORT_FILE=$(dirname "$log")/timing_$mode.txt \
    $STA -no_splash -threads "$THREADS" -exit "$timing_script") > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$log"
  if (( status != 0 )) || ! grep -q '^handoff_timing: 0 failures' "$log"; then
    echo "FAIL    timing     exit $status; see $log"
    failures=$((failures + 1))
  fi
done

# Link the netlist with supply pins in OpenSTA
log=$logs/link_pg.log
echo "handoff $level: linking ${level}_pg.v, log $log"
link_script=$(readlink -f flow/handoff_link.tcl)
(cd "$out" && LEVEL=$level LIB_FILES="$libraries" $STA -no_splash -exit "$link_script") > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
if (( status != 0 )); then
  echo "FAIL    netlist    exit $status; see $log"
  failures=$((failures + 1))
fi

# Compare the GDS with the LEF in KLayout
log=$logs/gds.log
echo "handoff $level: reading $level.gds in KLayout, log $log"
$PYTHON_EXE flow/handoff_check.py "$out/$level.gds" "$out/$level.lef" "$level" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
if (( status != 0 )); then
  echo "FAIL    gds      exit $status; see $log"
  failures=$((failures + 1))
fi

# Compile the PLL's model in Icarus
if [[ $level == gardena_rtr ]]; then
  log=$logs/pll_model.log
  echo "handoff $level: compiling gardena_pll.v in Icarus, log $log"
  if iverilog -g2012 -t null -s gardena_pll "$out/gardena_pll_ctrl.sv" "$out/gardena_pll.v" > "$log" 2>&1; then
    echo "PASS    model    gardena_pll.v compiles"
  else
    echo "FAIL    model    gardena_pll.v does not compile; see $log"
    failures=$((failures + 1))
  fi
fi

if (( failures > 0 )); then
  fail "$failures read-back checks failed, so no manifest was written"
fi

# Name the commit and any local changes
commit=$(git rev-parse --short HEAD) || fail "the commit cannot be read"
changed=$(git status --porcelain --untracked-files=no | awk '{print $2}' | tr '\n' ' ')

# Compare the scripts that each stage recorded in its stamp with this checkout
stamps=()
for stamp in "$(dirname "$database")"/[0-9]*_*.sha; do
  name=$(basename "$stamp" .sha)
  if [[ -f $stamp && $name != *.* && $name =~ ^[0-9]+_ && ${name%%_*} -le ${stage%%_*} ]]; then
    stamps+=("$stamp")
  fi
done
if (( ${#stamps[@]} == 0 )); then
  stage_record="no stage stamps beside $database"
else
  differ=$(cat "${stamps[@]}" | grep -v '  build/' | sha256sum --check 2>/dev/null | grep -v ': OK$' | sed 's/: .*//' | sort -u | tr '\n' ' ')
  stage_record="scripts and constraints of ${#stamps[@]} stages $([[ -z $differ ]] && echo "as in this checkout" || echo "changed since the stages ran: $differ")"
fi

# Write the manifest
manifest=$out/MANIFEST.txt
{
  echo "# $level hand-off"
  echo "commit    $commit${changed:+, with local changes in $changed}"
  echo "run       ${HANDOFF_RUN:-not named}"
  echo "database  $database, stage $stage, sha256 $(sha256sum "$database" | cut -d' ' -f1)"
  echo "stages    $stage_record"
  echo
  for file in $(printf '%s\n' "${!made_by[@]}" | sort); do
    printf '%s  %-32s %s\n' "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$file" "${made_by[$file]}"
  done
} > "$manifest"
echo "PASS    handoff $level: ${#made_by[@]} views in $out, listed in $manifest"
