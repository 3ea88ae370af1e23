#!/bin/bash
# GDS layer comparison against a moved cell, a changed M9, an unknown layer and missing or broken files

set -uo pipefail

work=$1
python=${2:-python3}
gds=${3:-}
top=${4:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lyt=$platform/KLayout/asap7.lyt
lyp=$platform/KLayout/asap7.lyp
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Build the small block from the kit's cells, unless a layout is given
if [ -z "$gds" ]; then
    gds=$work/small.gds
    top=gds_small_block
    "$python" tests/gds_layer_diff_cases.py block --case tests/cases/gds_small_block.txt \
        --cells "$platform/gds/asap7sc7p5t_28_R_220121a.gds" --lyt "$lyt" --output "$gds" \
        || { echo "FAIL: could not build the small block"; echo "0 passed, 1 failed"; exit 1; }
fi
echo "gds_layer_diff_bad_input: changed copies of $gds"

# Write each changed copy, and a copy cut short
for kind in copy m3 moved m9 unknown; do
    "$python" tests/gds_layer_diff_cases.py change --input "$gds" --kind "$kind" --lyt "$lyt" --output "$work/$kind.gds" \
        || { echo "FAIL: could not write the $kind copy"; echo "0 passed, 1 failed"; exit 1; }
done
head -c 4096 "$gds" > "$work/truncated.gds"

# Compare one copy with the layout, and match the exit and a line of the output
expect() {
    local name=$1 status=$2 pattern=$3 after=$4
    shift 4
    echo "gds_layer_diff_bad_input: $name, expecting exit $status and /$pattern/"
    "$python" scripts/gds_layer_diff.py "$gds" "$after" --top "$top" --lyt "$lyt" --lyp "$lyp" "$@" > "$work/$name.log" 2>&1
    local actual=$?
    grep -E "FAIL|PASS|differ:|run time" "$work/$name.log" | sed 's/^/  /'
    if [ "$actual" -ne "$status" ] || ! grep -qE "$pattern" "$work/$name.log"; then
        echo "FAIL: $name ended with exit $actual, without the expected line"
        failed=$((failed + 1))
    else
        echo "gds_layer_diff_bad_input: $name ended as expected (exit $actual)"
        passed=$((passed + 1))
    fi
}

expect same 0 "^gds layer diff: PASS: no layer changed$" "$work/copy.gds"
expect m3_wire 0 "^gds layer diff: PASS: changes on M3 only" "$work/m3.gds"
expect moved_cell 1 "^gds layer diff: FAIL: GATE \(7/0\), below M1" "$work/moved.gds"
expect m9_changed 1 "^gds layer diff: FAIL: M9 \(90/0\), above M7" "$work/m9.gds"
expect unknown_layer 1 "^gds layer diff: FAIL: unknown layer 200/0" "$work/unknown.gds"
expect missing_file 1 "^gds layer diff: FAIL: no file .*/missing\.gds$" "$work/missing.gds"
expect truncated_file 1 "^gds layer diff: FAIL: cannot read" "$work/truncated.gds"
top_given=$top
top=other_top
expect missing_top 1 "^gds layer diff: FAIL: no top cell other_top in" "$work/copy.gds"
top=$top_given

echo "$passed passed, $failed failed"
test $failed -eq 0
