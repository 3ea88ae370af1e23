#!/bin/bash
# Idle power check against a netlist whose root clock gate is held open

set -euo pipefail

odb=$1
netlist=$2
spef=$3
cells=$4
libs=$5
set_rc=$6
work=$7
mkdir -p "$work"

# Tie the root clock gate's enable high, as if the wake controller never closed it
sed -E "/\\\\u_clock_gate\.u_cell /s/\.ENA\([^)]*\)/.ENA(1'b1)/" "$netlist" > "$work/root_gate_open.v"
if ! grep -q "u_clock_gate.u_cell  *(.ENA(1'b1)" "$work/root_gate_open.v"; then
    echo "FAIL: no root clock gate found in $netlist"
    exit 1
fi
echo "idle_power_root_gate_open: root clock gate held open in a copy of $(basename "$netlist")"

# Run the check and expect it to fail on the limit
set +e
python3 scripts/idle_power.py ${IDLE_POWER_ARGS:-} --odb "$odb" --netlist "$work/root_gate_open.v" ${spef:+--spef "$spef"} --cells "$cells" \
    --libs "$libs" --set-rc "$set_rc" --work "$work" 2>&1 | tee "$work/check.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -eq 0 ] || ! grep -q "above the 15% limit" "$work/check.log"; then
    echo "FAIL: the idle power check did not fail with the root clock gate open (exit $status)"
    exit 1
fi
echo "idle_power_root_gate_open: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
