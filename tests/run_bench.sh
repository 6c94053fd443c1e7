#!/bin/sh
# Testbench runner

set -u
cd "$(dirname "$0")/.."

simulator=verilator
filelist=""
build=${BUILD_DIR:-build/bench}
jobs=4
while getopts "s:f:b:j:" option; do
    case $option in
        s) simulator=$OPTARG ;;
        f) filelist=$OPTARG ;;
        b) build=$OPTARG ;;
        j) jobs=$OPTARG ;;
        *) echo "usage: $0 [-s verilator|fourstate] [-f FILES.f] [-b BUILD_DIR] [-j JOBS] [+test=NAME ...]"; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Collect the runs and the clock period from the design
design=designs/rtu.json
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
if [ $# -eq 0 ]; then
    python3 -c "
import json
for run in json.load(open('$design'))['bench']['plusargs']:
    print(run)" > "$build/runs.txt"
else
    printf '%s\n' "$@" > "$build/runs.txt"
fi

# Write the file list: RTL, macro models, kit cells as libraries, then the bench
if [ -z "$filelist" ]; then
    filelist=$build/files.f
    python3 -c "
import json
design = json.load(open('$design'))
for path in design['files']:
    print(path)" > "$filelist"
    ls models/*.sv >> "$filelist"
    for cells in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
        echo "-v $cells" >> "$filelist"
    done
    for bench in tb/rtu_tb_pkg.sv tb/rtu_tb_l1.sv tb/rtu_tb_ring.sv tb/rtu_tb.sv; do
        echo "$bench" >> "$filelist"
    done
fi

# Build once for Verilator
if [ "$simulator" = verilator ]; then
    echo "building the bench in $build/verilator"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-MODDUP --top-module rtu_tb -j "$jobs" --Mdir "$build/verilator" -o bench \
        -f "$filelist" > "$build/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$build/verilator/bench" ]; then
        grep -m 5 "%Error" "$build/build.log"
        echo "the bench does not build, see $build/build.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
else
    # Take the four-state simulator's command from the tool layer
    fourstate=$(sed -n 's/^SIM *= *//p' tools/tools.mk)
    if [ -z "$fourstate" ]; then
        echo "tools/tools.mk names no four-state simulator (SIM)"
        echo "0 passed, 1 failed"
        exit 1
    fi
fi

# Run each and read its verdict
passed=0
failed=0
while IFS= read -r run; do
    [ -n "$run" ] || continue
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$build/run.$name.log
    start=$(date +%s.%N)
    if [ "$simulator" = verilator ]; then
        # ERROR_LIMIT lets a run go on past its first errors
        # shellcheck disable=SC2086
        "$build/verilator/bench" +verilator+seed+1 +verilator+error+limit+"${ERROR_LIMIT:-1}" $run \
            +period_ns="$period" > "$log" 2>&1
    else
        # shellcheck disable=SC2086
        $fourstate -f "$filelist" --top rtu_tb $run +period_ns="$period" > "$log" 2>&1
    fi
    code=$?
    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
    verdict=$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$' "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && [ $code -eq 0 ] && ! grep -q -e "%Error" -e "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "PASS $name (${seconds} s)"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 "BENCH FAIL" "$log")
        [ -n "$reason" ] || reason=$(grep -m 1 -e "%Error" -e "ERROR" "$log")
        [ -n "$reason" ] || reason="$verdict (exit $code)"
        echo "FAIL $name (${seconds} s): $reason"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/    /'
done < "$build/runs.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
