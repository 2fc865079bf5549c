#!/usr/bin/env bash
# Kamakura-TSU checks for every landing

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"

# Thread budget
# Steps run side by side while their threads add up to at most 13 of the 15
# cores. Synthesis and layout (make place) take 8, as the tool settings pin
# them, the sign-off function step 4 (-j 4, its bench runs and mutants),
# equivalence 4, each gate-level simulation 2 and every other script 1. The
# early sign-off run gets 9 (-j 9), so that its nine timing runs (three modes
# at three corners), and then its three audits, each go in one round. At -j 6
# both went in two rounds, and the step took 833 s instead of about 460 s.
thread_budget=13

names=()
declare -A threads after command shown expect state started ended

# Declare a step: name, threads, the step it waits for (- for none), command
step() {
    local name=$1
    threads[$name]=$2
    after[$name]=$3
    shift 3
    command[$name]=$(printf '%q ' "$@")
    shown[$name]=$*
    expect[$name]=pass
    state[$name]=waiting
    names+=("$name")
}

# Declare a step that must fail on its bad input
step_fails() {
    step "$@"
    expect[$1]=fail
}

# Check the tools are there
for tool in signoff make python3 verilator openroad; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL tools: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Steps start in the order listed, as soon as the step they wait for has
# passed and their threads fit, so the long ones stand first.

# Lock, design, bench, coverage and mutants
step function 4 - signoff run signoff/kamakura_tsu.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/ci/function

# Synthesis through placement, with the flow's own checks
step place 8 - make place

# Telemetry rail off, four-state, on the RTL
step teloff-x-rtl 2 - make check-teloff-x-rtl CHECK_DIR=build/ci/teloff-x-rtl

# Checks of the placed layout
# Targets that depend on the placed files get them as old (-o), so that makes
# started side by side never rewrite the flow's input stamps at the same time.
placed_netlist=build/flow/kamakura_tsu.placed.v
placed_def=build/flow/kamakura_tsu.placed.def
placed_old=(-o "$placed_def" -o "$placed_netlist")
step early 9 place signoff run signoff/kamakura_tsu.toml --early $placed_def -j 9 --out build/ci/early
step teloff-x 2 place make check-teloff-x CHECK_NETLIST=$placed_netlist CHECK_DEF=$placed_def \
    CHECK_DIR=build/ci/teloff-x
step equivalence 4 place make "${placed_old[@]}" eq
step scan-shift 2 place make check-scan-shift CHECK_DIR=build/ci/scan-shift
step check-floorplan 1 place make "${placed_old[@]}" check-floorplan
step bump-sources 1 place make "${placed_old[@]}" check-bump-sources
step tel-clamps 1 place make check-tel-clamps
step slvt-share 1 place make check-slvt-share
step spares 1 place make "${placed_old[@]}" check-spares
step port-buffers 1 place make check-port-buffers

# Memory views, rebuilt and compared with the committed ones
views_rebuilt=build/ci/views-rebuilt
step views-rebuilt 1 - bash -c "${PYTHON_EXE:-python3} scripts/ram_views.py --out $views_rebuilt/model \
    --gds $views_rebuilt/gds && diff -r --exclude '*.gds' views $views_rebuilt/model"
step views 1 views-rebuilt python3 tests/test_ram_views.py --gds $views_rebuilt/gds
step_fails views-damaged 1 views-rebuilt python3 tests/test_ram_views.py --gds $views_rebuilt/gds \
    --lef tsu_ram2p_256x64=tests/cases/tsu_ram2p_256x64_damaged.lef

# Bad inputs of the layout checks
step check-floorplan-case 1 - make check-floorplan-case
step bump-sources-case 1 - make check-bump-sources-case
step drop-case 1 - make check-drop-case
step outline-case 1 - make check-outline-case
step abstract-obs-case 1 - make check-views-abstract-obs-case
step teloff-rail-case 2 - make check-teloff-rail-case CHECK_DIR=build/ci/teloff-rail-case
step run-figures-case 1 - make run-figures-case CHECK_DIR=build/ci/run-figures-case
step teloff-x-rtl-case 2 - make check-teloff-x-rtl-case CHECK_DIR=build/ci/teloff-x-rtl-case
step unit-sizes-case 1 - make unit-sizes-case
step spares-case 1 - make check-spares-case CHECK_DIR=build/ci/spares-case
step port-buffers-case 1 - make check-port-buffers-case CHECK_DIR=build/ci/port-buffers-case

passed=0
failed=0
missed=()
used=0
declare -A running
ci_start=$SECONDS

# Start a step in the background
launch() {
    local name=$1
    started[$name]=$((SECONDS - ci_start))
    state[$name]=running
    used=$((used + threads[$name]))
    echo "== $name (from ${started[$name]} s, threads ${threads[$name]}): ${shown[$name]}"
    eval "${command[$name]}" >"$log_dir/$name.log" 2>&1 </dev/null &
    running[$!]=$name
}

# Count a step that did not run or did not do what it must
miss() {
    local name=$1
    state[$name]=failed
    failed=$((failed + 1))
    missed+=("$name")
}

# Count a finished step
finish() {
    local name=$1 status=$2
    local log="$log_dir/$name.log"
    ended[$name]=$((SECONDS - ci_start))
    local took=$((ended[$name] - started[$name]))
    if [ "${expect[$name]}" = pass ] && [ "$status" -eq 0 ]; then
        state[$name]=passed
        passed=$((passed + 1))
        echo "PASS $name ($took s)"
    elif [ "${expect[$name]}" = fail ] && [ "$status" -ne 0 ]; then
        state[$name]=passed
        passed=$((passed + 1))
        echo "PASS $name: the bad input failed, as it must"
    elif [ "${expect[$name]}" = fail ]; then
        miss "$name"
        echo "FAIL $name: the bad input passed, log in $log"
    else
        miss "$name"
        tail -25 "$log"
        echo "FAIL $name ($took s), log in $log"
    fi
}

# Run the steps
while :; do
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        need=${after[$name]}
        if [ "$need" != - ]; then
            case ${state[$need]:-unknown} in
                passed) ;;
                waiting | running) continue ;;
                failed)
                    miss "$name"
                    echo "FAIL $name: not run, because $need failed"
                    continue ;;
                *)
                    miss "$name"
                    echo "FAIL $name: waits for $need, which is no step"
                    continue ;;
            esac
        fi
        if [ $((used + threads[$name])) -le $thread_budget ] || [ "$used" -eq 0 ]; then
            launch "$name"
        fi
    done
    [ ${#running[@]} -gt 0 ] || break
    wait -n -p done_pid "${!running[@]}"
    status=$?
    name=${running[$done_pid]}
    unset "running[$done_pid]"
    used=$((used - threads[$name]))
    finish "$name" "$status"
done
for name in "${names[@]}"; do
    if [ "${state[$name]}" = waiting ]; then
        miss "$name"
        echo "FAIL $name: never started"
    fi
done

# Report the schedule
echo
echo "schedule (s from the start, threads):"
for name in "${names[@]}"; do
    if [ -n "${ended[$name]:-}" ]; then
        printf '  %-22s %5d %5d  %d\n' "$name" "${started[$name]}" "${ended[$name]}" "${threads[$name]}"
    fi
done
echo "wall time $((SECONDS - ci_start)) s"

echo
if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
