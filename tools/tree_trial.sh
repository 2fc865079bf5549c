#!/usr/bin/env bash
# Clock tree trial at the tree step
# Runs the flow's clock tree stage (ORFS do-cts on laypnr) on a build's placed
# database with the settings of one line of tools/tree_trials.txt, in a folder
# of its own, then times the tree of clk at the slow corner with placement
# estimates (scripts/clock_breakdown.tcl) and summarizes it.
# Usage: tools/tree_trial.sh NAME BUILD_FLOW_DIR
# Environment: TRIAL_LIBS (slow-corner Liberty), FLOW_HOME and LAYOUT_EXE (as tools.mk names them)
set -euo pipefail
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LAYOUT_EXE=${LAYOUT_EXE:-/usr/local/bin/laypnr}
name=$1
build=$(realpath "$2")
root=$PWD
line=$(grep -E "^$name[[:space:]]*\|" tools/tree_trials.txt) || { echo "tree trial: no trial $name in tools/tree_trials.txt"; exit 1; }
args=$(echo "$line" | cut -d'|' -f2 | sed -e 's/^ *//' -e 's/ *$//')
settings=$(echo "$line" | cut -d'|' -f3 | sed -e 's/^ *//' -e 's/ *$//')
flow_args=$(printf 'include flow/late_stages.mk\nall:\n\t@echo $(CTS_ARGS)\n' | KTSU_ROOT=$root make --no-print-directory -f - all)
case $args in
  +*) args="$flow_args ${args#+}" ;;
esac
base=orfs/results/asap7/kamakura_tsu/base
test -s "$build/$base/3_place.odb" || { echo "tree trial: no placed database in $build"; exit 1; }
trial=$build/trials/$name
rm -rf "$trial" && mkdir -p "$trial/flow/$base" "$trial/flow/orfs/logs/asap7/kamakura_tsu/base" \
  "$trial/flow/orfs/reports/asap7/kamakura_tsu/base" "$trial/tables"
cp -r "$build/orfs/objects" "$trial/flow/orfs/"
cp "$build/$base/1_2_yosys.v" "$build/$base/1_2_yosys.sdc" "$build/$base/3_place.odb" "$build/$base/3_place.sdc" \
  "$trial/flow/$base/"
cp "$build/orfs/reports/asap7/kamakura_tsu/base/scan_chains.txt" "$trial/flow/orfs/reports/asap7/kamakura_tsu/base/"
ln -s "$build/synth" "$trial/flow/synth"
echo "tree trial $name: $args $settings" | tee "$trial/settings.txt"
env $settings KTSU_BUILD="$trial/flow" HOLD_REPAIR_ARGS=-hold_missed_only \
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  OPENROAD_EXE="$LAYOUT_EXE" NUM_CORES=4 \
  -o "$trial/flow/$base/1_2_yosys.v" -o "$trial/flow/$base/1_2_yosys.sdc" \
  PRE_CTS_TCL="$root/flow/trials/pre_cts.tcl" CTS_ARGS="$args" do-4_1_cts > "$trial/cts.log" 2>&1 || { tail -20 "$trial/cts.log"; echo "tree trial $name: the tree stage failed"; exit 1; }
log=$trial/flow/orfs/logs/asap7/kamakura_tsu/base/4_1_cts.log
grep -E 'CTS-0901|top tree:|tel branch:' "$log" | tee "$trial/builder.txt"
grep -q 'CTS-0901' "$trial/builder.txt" || { echo "tree trial $name: the builder reported no latency"; exit 1; }
CLOCK_LIBS="$TRIAL_LIBS" CLOCK_ODB=$trial/flow/$base/4_1_cts.odb CLOCK_RC=$root/flow/set_rc.tcl \
  PLATFORM_DIR="$FLOW_HOME/platforms/asap7" CLOCK_SDC=$root/constraints/kamakura_tsu_func.sdc CLOCK_NAME=clk \
  CLOCK_OUT=$trial/tables "$LAYOUT_EXE" -exit -no_init -threads 4 scripts/clock_breakdown.tcl > "$trial/tables/timing.log" 2>&1
grep -q '^clock breakdown: written to' "$trial/tables/timing.log" || { tail -5 "$trial/tables/timing.log"; echo "tree trial $name: the tree was not timed"; exit 1; }
python3 scripts/tree_trial_summary.py "$trial/tables" | tee "$trial/summary.txt"
