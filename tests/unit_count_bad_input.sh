#!/bin/bash
# Count by unit on a well-formed report and on bad inputs

set -uo pipefail

work=$1
mkdir -p "$work"
passed=0
failed=0

# Run one case and match its exit and a line of its output
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    echo "unit_count_bad_input: $name"
    python3 scripts/unit_count.py "$@" > "$work/$name.log" 2>&1
    local actual=$?
    sed 's/^/  /' "$work/$name.log"
    if { [ "$status" -eq 0 ] && [ "$actual" -ne 0 ]; } || { [ "$status" -ne 0 ] && [ "$actual" -eq 0 ]; } \
        || ! grep -qE "$pattern" "$work/$name.log"; then
        echo "FAIL: $name ended with exit $actual, without the expected line /$pattern/"
        failed=$((failed + 1))
    else
        echo "unit_count_bad_input: $name ended as expected (exit $actual)"
        passed=$((passed + 1))
    fi
}

expect small 0 "^total +34 +17$" --report tests/cases/unit_count_small.rpt --top abraxas_aq
expect unknown_module 1 "FAIL: no unit for 1 module" --report tests/cases/unit_count_unknown_module.rpt --top abraxas_aq
expect broken_section 1 "FAIL: .*:30: line not understood" --report tests/cases/unit_count_broken_section.rpt --top abraxas_aq
expect missing_report 1 "FAIL: no cell usage report" --report "$work/missing.rpt" --top abraxas_aq
expect missing_top 1 "FAIL: the report has no section for the top abraxas_aq_l2" --report tests/cases/unit_count_small.rpt --top abraxas_aq_l2
expect missing_flat 1 "FAIL: no flat netlist" --report tests/cases/unit_count_small.rpt --top abraxas_aq --flat "$work/missing.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
