#!/bin/bash
# Spare table on a well-formed plan and on bad plans

set -uo pipefail

lef=$1
work=$2
mkdir -p "$work"
passed=0
failed=0

# Run one case and match its exit and a line of its output
expect() {
    local name=$1 status=$2 pattern=$3 plan=$4
    echo "spare_table_bad_plan: $name"
    python3 scripts/spare_table.py --plan "$plan" --spares scripts/l2_spare_plan.tcl --lef "$lef" \
        --output "$work/$name.rst" > "$work/$name.log" 2>&1
    local actual=$?
    sed 's/^/  /' "$work/$name.log"
    if { [ "$status" -eq 0 ] && [ "$actual" -ne 0 ]; } || { [ "$status" -ne 0 ] && [ "$actual" -eq 0 ]; } \
        || ! grep -qE "$pattern" "$work/$name.log"; then
        echo "FAIL: $name ended with exit $actual, without the expected line /$pattern/"
        failed=$((failed + 1))
    else
        echo "spare_table_bad_plan: $name ended as expected (exit $actual)"
        passed=$((passed + 1))
    fi
}

expect small 0 "2 clusters of 10 cells" tests/cases/spare_plan_small.tsv
expect bad 1 "spare table: 4 faults in " tests/cases/spare_plan_bad.tsv
expect missing 1 "FAIL: no file " "$work/missing.tsv"

# Check the small plan's table: clusters in order, and the flop 3.294 um from the tie
if [ -s "$work/small.rst" ] && grep -qE '^``spare_00`` +12\.852 +15\.120 +R0 +16\.146 ' "$work/small.rst" \
    && [ "$(grep -c '^``spare_0' "$work/small.rst")" -eq 2 ] && head -1 "$work/small.rst" | grep -q "generated"; then
    echo "spare_table_bad_plan: small table holds both clusters in order with the flop's place"
    passed=$((passed + 1))
else
    echo "FAIL: the small plan's table is not as expected"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
