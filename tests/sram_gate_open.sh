#!/bin/bash
# SRAM gate check against a netlist with one gate held open, a missing netlist and a window the run never reaches

set -uo pipefail

netlist=$1
cells=$2
work=$3

# Pass the arguments after the third to the check, in which the last --config counts
shift 3
check_args=("$@")
gate=u_se_clock_gate
macro=u_se_sram.u_macro
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Tie the gate's enable high, as if its macro were accessed in every cycle
perl -0777 -pe "s/(\\\\${gate}\\.u_cell\\s+\\([^;]*?\\.ENA\\()[^)]*\\)/\${1}1'b1)/s" "$netlist" > "$work/gate_open.v"
if ! perl -0777 -ne "exit(/\\\\${gate}\\.u_cell\\s+\\([^;]*?\\.ENA\\(1'b1\\)/s ? 0 : 1)" "$work/gate_open.v"; then
    echo "FAIL: no clock gate ${gate}.u_cell found in $netlist"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "sram_gate_open: ${gate}.u_cell held open in a copy of $(basename "$netlist")"

# Run the check on one input, and match the exit and a line of the output
expect() {
    local name=$1 pattern=$2
    shift 2
    echo "sram_gate_open: $name, expecting a failure with /$pattern/"
    python3 scripts/sram_gate_check.py "$@" --work "$work/$name" > "$work/$name.log" 2>&1
    local status=$?
    sed 's/^/  /' "$work/$name.log"
    if [ "$status" -eq 0 ] || ! grep -qE "$pattern" "$work/$name.log"; then
        echo "FAIL: $name ended with exit $status, without the expected line"
        failed=$((failed + 1))
    else
        echo "sram_gate_open: $name failed as it must (exit $status)"
        passed=$((passed + 1))
    fi
}

expect gate_open "^sram gate: FAIL: .*${macro//./\\.} [0-9]+ edges for [0-9]+ accesses" \
    "${check_args[@]}" --netlist "$work/gate_open.v" --cells "$cells"
expect missing_netlist "^sram gate: FAIL: no file .*/missing\.v$" \
    "${check_args[@]}" --netlist "$work/missing.v" --cells "$cells"
expect late_window "^sram gate: FAIL: the run printed no SRAM GATE WINDOW CLOSED line" \
    "${check_args[@]}" --config tests/cases/sram_gate_late_window.toml --netlist "$netlist" --cells "$cells"

echo "$passed passed, $failed failed"
test $failed -eq 0
