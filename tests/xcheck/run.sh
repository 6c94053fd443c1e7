#!/bin/sh
# Four-state check of the control outputs after reset

set -u
cd "$(dirname "$0")/../.."

filelist=""
build=${BUILD_DIR:-build/xcheck}
while getopts "f:b:" option; do
    case $option in
        f) filelist=$OPTARG ;;
        b) build=$OPTARG ;;
        *) echo "usage: $0 [-f FILES.f] [-b BUILD_DIR]"; exit 2 ;;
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

echo "xcheck: simulating $(grep -c -v '^-v' "$filelist") files in four states"
# shellcheck disable=SC2086
$fourstate -f "$filelist" tests/xcheck/rtu_xcheck.sv --top rtu_xcheck > "$build/xcheck.log" 2>&1
code=$?
grep -e "^xcheck" -e "XCHECK" -e "ERROR" -e "%Error" "$build/xcheck.log" | head -n 20
if [ $code -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/xcheck.log"; then
    echo "xcheck: FAIL, see $build/xcheck.log"
    exit 1
fi
echo "xcheck: PASS"
