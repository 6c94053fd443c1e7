#!/bin/bash
# Continuous integration steps

set -uo pipefail
threads=${THREADS:-4}
build=${BUILD:-build}
passed=0
failed=0

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED after $(( $(date +%s) - start )) s"
    fi
}

# Check the sources and the project's own checks
step "design files" python3 scripts/check_design_files.py
step "floorplan check self-test" python3 scripts/check_floorplan.py --self-test
step "reference model self-test" python3 model/test_rtu_model.py

# Run the testbench on the RTL of both levels, with coverage, mutants and the throughput goal at the top
step "sign-off function, slice" signoff run signoff/rtu_slice.toml --only lock,design,bench -j "$threads"
step "sign-off function, top" signoff run signoff/rtu.toml --only lock,design,bench,coverage,mutants,goals -j "$threads"

# Check the RTL in four states and the result-to-bin latency
step "four-state run" make xcheck BUILD="$build"
step "four-state self-test" make xcheck-self-test BUILD="$build"
step "result-to-bin latency" make latency BUILD="$build"

# Place the slice, check its constraints and prove its netlist
step "slice flow through placement" make ci-flow THREADS="$threads"
step "scan shift self-test, slice" make scan-sim-self-test LEVEL=rtu_slice THREADS="$threads"
step "top synthesis" make synth LEVEL=rtu THREADS="$threads"
step "slice floorplan check" python3 scripts/check_floorplan.py rtu_slice "$build/rtu_slice/6_place.def" --flow flow

# Hold both levels' constraints to the limits
step "early sign-off, slice" signoff run signoff/rtu_slice.toml --early "$build/rtu_slice/6_place.def" -j "$threads"
step "early sign-off, top" signoff run signoff/rtu.toml --early "$build/rtu/1_synth.v" -j "$threads"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
