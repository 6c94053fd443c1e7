#!/bin/sh
# Four-state check of the control outputs after reset

set -u
cd "$(dirname "$0")/../.."

filelist=""
build=${BUILD_DIR:-build/xcheck}
self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
while getopts "f:b:" option; do
    case $option in
        f) filelist=$OPTARG ;;
        b) build=$OPTARG ;;
        *) echo "usage: $0 [--self-test] [-f FILES.f] [-b BUILD_DIR]"; exit 2 ;;
    esac
done
mkdir -p "$build"

# Take the four-state simulator's command from the tool layer
fourstate=$(sed -n 's/^SIM *= *//p' tools/tools.mk)
if [ -z "$fourstate" ]; then
    echo "xcheck: tools/tools.mk names no four-state simulator (SIM)"
    exit 1
fi

# List the RTL, the macro models and the kit cells
if [ -z "$filelist" ]; then
    filelist=$build/files.f
    python3 -c "
import json
for path in json.load(open('designs/rtu.json'))['files']:
    print(path)" > "$filelist"
    ls models/*.sv >> "$filelist"
    for cells in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
        echo "-v $cells" >> "$filelist"
    done
fi

# Swap in a dealer that resets ray_ready to X for the self-test, which must fail
if [ $self_test -eq 1 ]; then
    dealer=$(grep -E '(^|/)rtl/top/top_dealer\.sv$' "$filelist" | head -n 1)
    if [ -z "$dealer" ] || [ ! -f "$dealer" ]; then
        echo "xcheck: self-test FAIL, the file list names no readable rtl/top/top_dealer.sv"
        exit 1
    fi
    mkdir -p "$build/self_test"
    sed "s/^\( *ray_ready <= \)1'b0;/\11'bx;/" "$dealer" > "$build/self_test/top_dealer.sv"
    if [ "$(grep -c "^ *ray_ready <= 1'bx;" "$build/self_test/top_dealer.sv")" -ne 1 ]; then
        echo "xcheck: self-test FAIL, the reset of ray_ready was not found once in $dealer"
        exit 1
    fi
    awk -v dealer="$dealer" -v copy="$build/self_test/top_dealer.sv" \
        '$0 == dealer { print copy; next } { print }' "$filelist" > "$build/self_test/files.f"
    filelist=$build/self_test/files.f
    build=$build/self_test
    echo "xcheck: self-test with ray_ready reset to X in $build/top_dealer.sv"
fi

echo "xcheck: simulating $(grep -c -v '^-v' "$filelist") files in four states"
# shellcheck disable=SC2086
$fourstate -f "$filelist" tests/xcheck/rtu_xcheck.sv --top rtu_xcheck > "$build/xcheck.log" 2>&1
code=$?
grep -e "^xcheck" -e "XCHECK" -e "ERROR" -e "%Error" "$build/xcheck.log" | head -n 20
if [ $self_test -eq 1 ]; then
    if grep -q "^XCHECK FAIL" "$build/xcheck.log" && grep -q "ray_ready x" "$build/xcheck.log"; then
        echo "xcheck: self-test PASS, the unknown ray_ready was caught"
        exit 0
    fi
    echo "xcheck: self-test FAIL, the unknown ray_ready was not reported, see $build/xcheck.log"
    exit 1
fi
if [ $code -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/xcheck.log"; then
    echo "xcheck: FAIL, see $build/xcheck.log"
    exit 1
fi
echo "xcheck: PASS"
