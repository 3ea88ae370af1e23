#!/bin/bash
# Idle power check against a netlist whose BS SRAM gets no clock

set -euo pipefail

odb=$1
netlist=$2
spef=$3
cells=$4
libs=$5
set_rc=$6
work=$7
mkdir -p "$work"

# Tie the clock pin of the block sum SRAM low, which the bench must see as wrong results
sed -E "/\\\\u_bs_sram\.u_macro /,/;/ s/\.clk\([^)]*\)/.clk(1'b0)/" "$netlist" > "$work/sram_clock_stopped.v"
if ! grep -q "\.clk(1'b0)" "$work/sram_clock_stopped.v"; then
    echo "FAIL: no clock pin of u_bs_sram found in $netlist"
    exit 1
fi
echo "idle_power_sram_clock_stopped: u_bs_sram clock tied low in a copy of $(basename "$netlist")"

# Run the check and expect it to stop at the failing bench run
set +e
python3 scripts/idle_power.py ${IDLE_POWER_ARGS:-} --odb "$odb" --netlist "$work/sram_clock_stopped.v" ${spef:+--spef "$spef"} --cells "$cells" \
    --libs "$libs" --set-rc "$set_rc" --work "$work" 2>&1 | tee "$work/check.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -eq 0 ] || ! grep -q "idle power: FAIL: .*bench run\|idle power: FAIL: the run in .* did not pass" "$work/check.log"; then
    echo "FAIL: the idle power check ran on a netlist that fails the bench (exit $status)"
    exit 1
fi
echo "idle_power_sram_clock_stopped: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
