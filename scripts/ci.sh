#!/usr/bin/env bash
# Kamakura-TSU checks for every landing
#
# Runs each step, reports it as it ends, and closes with one line
# "N passed, N failed". Exit status is 1 if any step failed.

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
missed=()

# Run one step and count it
step() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        tail -25 "$log"
        echo "FAIL $name ($((SECONDS - start)) s), log in $log"
    fi
}

# Expect a step to fail on its bad input
step_fails() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    echo "== $name (must fail): $*"
    if "$@" >"$log" 2>&1; then
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL $name: the bad input passed"
    else
        passed=$((passed + 1))
        echo "PASS $name: the bad input failed, as it must"
    fi
}

# Check the tools are there
for tool in signoff make python3 verilator openroad; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL tools: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Memory views, rebuilt and compared with the committed ones
step views-rebuilt bash -c "${PYTHON_EXE:-python3} scripts/ram_views.py --out build/views_rebuilt --gds build/views \
    && diff -r --exclude '*.gds' views build/views_rebuilt"
step views python3 tests/test_ram_views.py
step_fails views-damaged python3 tests/test_ram_views.py \
    --lef tsu_ram2p_256x64=tests/cases/tsu_ram2p_256x64_damaged.lef

# Lock, design, bench, coverage and mutants
step function signoff run signoff/kamakura_tsu.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_function

# Synthesis through placement, with the flow's own checks
step place make place

# Floorplan and scan targets
step check-floorplan make check-floorplan
step check-floorplan-case make check-floorplan-case

# Bump feed points of the configuration against the grid
step bump-sources make check-bump-sources
step bump-sources-case make check-bump-sources-case
step drop-case make check-drop-case
step teloff-rail-case make check-teloff-rail-case CHECK_DIR=build/checks/bad

# Equivalence of the placed netlist with the RTL
step equivalence make eq

# Constraints and taps of the placed layout
step early signoff run signoff/kamakura_tsu.toml --early build/flow/kamakura_tsu.placed.def \
    --out build/ci/signoff_early

# Own checks on the placed netlist
step tel-clamps make check-tel-clamps
step slvt-share make check-slvt-share
step scan-shift make check-scan-shift

echo
if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
