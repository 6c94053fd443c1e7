#!/bin/bash
# Sign-off run of both levels

set -uo pipefail
build=${BUILD:-build}
threads=${THREADS:-8}
flags=${SIGNOFF_FLAGS:-}

# Record the figures in an everyday run only
# A release run compares its figures with runs/signoff.csv, and the command refuses to record in it.
if [[ " $flags " != *" --release "* ]]; then
    flags="$flags --record"
fi
logs=$build/signoff_logs
mkdir -p "$logs"
start=$(date +%s)
failed=()

# Report a finished part of the run
finish() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        echo "signoff: $name passed after $(( ($(date +%s) - start) / 60 )) min"
    else
        echo "signoff: $name FAILED after $(( ($(date +%s) - start) / 60 )) min"
        failed+=("$name")
    fi
}

# Run the sign-off command on one level in the background, at its own core count
run_level() {
    local level=$1 jobs=$2
    echo "signoff: sign-off command on $level with $jobs cores, log in $logs/$level.log"
    signoff run "signoff/$level.toml" -j "$jobs" $flags > "$logs/$level.log" 2>&1 &
}

# Build the slice to GDS with its views, check its placement and shift its chains
make final check abstract scan-sim LEVEL=rtu_slice SCAN_STAGE=final THREADS="$threads" BUILD="$build"
finish "slice layout" $?
[ ${#failed[@]} -eq 0 ] || exit 1

# Start the slice's sign-off beside the top's layout and the own checks
run_level rtu_slice 8
slice_run=$!

# Build the top to GDS with its views meanwhile
make final check abstract scan-sim LEVEL=rtu SCAN_STAGE=final THREADS="$threads" BUILD="$build"
finish "top layout" $?
if [ ${#failed[@]} -ne 0 ]; then
    wait $slice_run
    exit 1
fi

# Run the project's own checks of the routed unit beside the slice's sign-off
# The floorplan check reads both levels' placed and routed DEFs, the top's with its pin order and feed points.
for check in floorplan-check floorplan-check-self-test xcheck proofs targets flat-timing flat-timing-self-test \
    ir-drop bist-sim bist-sim-self-test; do
    make "$check" BUILD="$build" > "$logs/$check.log" 2>&1
    status=$?
    tail -n 3 "$logs/$check.log"
    finish "$check" $status
done

# Take a level's verdict from the last line of its log, which must be SIGNOFF PASS
# The command ends with status 0 on an open verdict too.
verdict() {
    local level=$1 line
    line=$(tail -n 1 "$logs/$level.log")
    echo "signoff: $level: $line"
    [[ $line == "SIGNOFF PASS"* ]]
    finish "sign-off of $level" $?
}

# Wait for the slice's verdict, which the top's check of levels takes when the top's run starts
# A top run started beside the slice's failed that check, so the top's sign-off follows, on all but one core.
wait $slice_run
verdict rtu_slice
if [ ${#failed[@]} -ne 0 ]; then
    echo "signoff: failed: ${failed[*]}, so the top's sign-off is not started"
    exit 1
fi
run_level rtu 14
wait $!
verdict rtu

# Count the cells that layout added and take the worst paths from both sign-off reports
make cell-growth BUILD="$build" > "$logs/cell-growth.log" 2>&1
status=$?
tail -n 3 "$logs/cell-growth.log"
finish "cell-growth" $status

echo "signoff: finished in $(( ($(date +%s) - start) / 60 )) min"
if [ ${#failed[@]} -ne 0 ]; then
    echo "signoff: failed: ${failed[*]}"
    exit 1
fi
