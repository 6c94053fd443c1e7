#!/bin/sh
# Proofs of the directory wrapper's BIST read

set -u
cd "$(dirname "$0")/.."

work=${BUILD_DIR:-build/formal}
limit=${PROOF_SECONDS:-300}
rm -rf "$work"
mkdir -p "$work/src"

# copy the RTL, the model and the harnesses
cp rtl/common/rtu_bist_engine.sv rtl/common/rtu_rf_64x64.sv rtl/common/rtu_clock_gate.sv \
    rtl/slice/slice_bin_lookup.sv models/fakeregfile_64x64.sv formal/*.sv "$work/src/"
cp formal/*.sby "$work/"

# Write one file from another with one edit, which must match exactly once.
edit() {
    count=$(grep -c -F -- "$3" "$work/src/$1")
    if [ "$count" -ne 1 ]; then
        echo "formal: '$3' found $count times in $1, expected once"
        exit 1
    fi
    python3 -c "
import sys
text = open(sys.argv[1]).read().replace(sys.argv[3], sys.argv[4])
open(sys.argv[2], 'w').write(text)" "$work/src/$1" "$work/src/$2" "$3" "$4"
}

# make the mutant and the variants on copies
edit rtu_rf_64x64.sv rtu_rf_64x64_mutant.sv "assign bist_read = bist_ce & ~bist_we & in_range;" \
    "assign bist_read = bist_ce & 1'b1 & in_range;"
edit rtu_rf_64x64_mutant.sv rtu_rf_64x64_mutant.sv "module rtu_rf_64x64 (" "module rtu_rf_64x64_mutant ("
edit rtu_bist_engine.sv rtu_bist_engine_variant.sv "check <= ce & ~we;" "check <= ce;"

# Run one task, whose verdict must be the expected one.
failed=0
run() {
    echo "formal: $1 $2, expecting $3, limit $limit s"
    start=$(date +%s)
    (cd "$work" && exec timeout "$limit" sby -f "$1.sby" "$2") > "$work/$1_$2.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/$1_$2.log" | tail -n 1)
    [ $code -eq 124 ] && status=TIMEOUT
    [ -n "$status" ] || status=ERROR
    if [ "$status" = "$3" ]; then
        echo "formal: $1 $2 $status after $seconds s, as expected"
    else
        echo "formal: $1 $2 $status after $seconds s, expected $3, see $work/$1_$2.log"
        failed=$((failed + 1))
    fi
}

run bist_access proof PASS
run bist_access variant FAIL
run macro_read proof PASS
run macro_read variant FAIL
run lookup_use proof PASS
run lookup_use variant FAIL

if [ $failed -ne 0 ]; then
    echo "formal: FAIL, $failed of the runs gave the wrong verdict"
    exit 1
fi
echo "formal: PASS"
