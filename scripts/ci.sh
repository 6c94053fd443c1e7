#!/bin/bash
# Continuous integration steps

set -uo pipefail
threads=${THREADS:-4}
build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"
start_all=$(date +%s)

# Run one step, log it to its own file, and leave its result in a status file
step() {
    local name=$1
    shift
    local file=$logs/$(echo "$name" | tr -c 'a-z0-9\n' '_')
    local start=$(date +%s)
    echo "ci: $name started"
    if "$@" > "$file.log" 2>&1; then
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
        echo pass > "$file.status"
    else
        tail -n 40 "$file.log" | sed "s/^/ci: $name: /"
        echo "ci: $name FAILED after $(( $(date +%s) - start )) s, see $file.log"
        echo fail > "$file.status"
        return 1
    fi
}

rm -f "$logs"/*.status

# Check the sources and the project's own checks
quick_checks() {
    step "design files" python3 scripts/check_design_files.py
    step "reference model self-test" python3 model/test_rtu_model.py
    step "four-state run" make xcheck BUILD="$build"
    step "four-state self-test" make xcheck-self-test BUILD="$build"
    step "result-to-bin latency" make latency BUILD="$build"
    step "sign-off function, slice" signoff run signoff/rtu_slice.toml --only lock,design,bench -j 2 \
        --out "$build/signoff/ci_slice_function"
}

# Run the testbench on the top's RTL with coverage, mutants and the throughput goal
top_function() {
    step "sign-off function, top" signoff run signoff/rtu.toml --only lock,design,bench,coverage,mutants,goals \
        -j "$threads" --out "$build/signoff/ci_top_function"
}

# Place the slice, check its constraints and prove its netlist, then hold both levels' constraints to the limits
# The top's synthesis reads the slice's timing view, so the top's early run follows the slice's flow.
layout() {
    step "slice flow through placement" make ci-flow THREADS="$threads" || return 1
    step "scan shift self-test, slice" make scan-sim-self-test LEVEL=rtu_slice THREADS="$threads"
    step "slice floorplan check" make floorplan-check FLOORPLAN_LEVELS=rtu_slice FLOORPLAN_STAGES=6_place BUILD="$build"
    step "floorplan check self-test" make floorplan-check-self-test FLOORPLAN_LEVELS=rtu_slice \
        FLOORPLAN_SELF_TEST_STAGES=6_place BUILD="$build"
    step "early sign-off, slice" signoff run signoff/rtu_slice.toml --early "$build/rtu_slice/6_place.def" \
        -j "$threads" --out "$build/signoff/ci_slice_early" &
    local slice_early=$!
    step "top synthesis" make synth LEVEL=rtu THREADS="$threads" \
        && step "early sign-off, top" signoff run signoff/rtu.toml --early "$build/rtu/1_synth.v" \
            -j "$threads" --out "$build/signoff/ci_top_early"
    wait $slice_early
}

# Run the three groups side by side, each at its own thread count
quick_checks &
top_function &
layout &
wait

passed=$(grep -l pass "$logs"/*.status 2>/dev/null | wc -l)
failed=$(grep -l fail "$logs"/*.status 2>/dev/null | wc -l)
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start_all )) s"

# Count every step, so that one skipped after a failure also fails the run
[ "$failed" -eq 0 ] && [ "$passed" -eq 14 ]
