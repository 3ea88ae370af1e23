#!/bin/bash
# Clock tree check against SRAM gate pairs with the two half buffers' gates swapped

set -euo pipefail

odb=$1
spef=$2
libs=$3
sdc=$4
set_rc=$5
gates=$6
work=$7
mkdir -p "$work"

# Swap the gates of the two half buffers in the pairs
swapped=$(sed -E 's/u_half_clock_gate0/u_half_gate_swap/; s/u_half_clock_gate1/u_half_clock_gate0/; s/u_half_gate_swap/u_half_clock_gate1/' <<< "$gates")
if [ "$swapped" = "$gates" ]; then
    echo "FAIL: no half buffer gates to swap in '$gates'"
    exit 1
fi
echo "clock_tree_swapped_gates: checking $(basename "$odb") with the half buffers' gates swapped"

# Expect a failure on both half buffers, each still reached through a gate of the layout
read -r -a layout <<< "$LAYOUT_SCRIPT"
set +e
ODB=$odb SPEF=$spef LIBS=$libs SDC=$sdc SET_RC_TCL=$set_rc SRAM_GATES=$swapped "${layout[@]}" scripts/clock_tree.tcl > "$work/check.log" 2>&1
status=$?
set -e
grep "^clock tree: \(SRAM\|FAIL\)" "$work/check.log" || tail -5 "$work/check.log"
if [ $status -eq 0 ] \
    || ! grep -q "^clock tree: FAIL: u_half_sram0.u_macro/clk is not clocked through u_half_clock_gate1.u_cell" "$work/check.log" \
    || ! grep -q "^clock tree: FAIL: u_half_sram1.u_macro/clk is not clocked through u_half_clock_gate0.u_cell" "$work/check.log" \
    || grep -q "^clock tree: FAIL: no clock gate" "$work/check.log"; then
    echo "FAIL: the clock tree check did not fail on the swapped half buffer gates alone (exit $status)"
    exit 1
fi
echo "clock_tree_swapped_gates: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
