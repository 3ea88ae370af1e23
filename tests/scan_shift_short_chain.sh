#!/bin/bash
# Scan shift check against a chain list with one flop left out

set -euo pipefail

netlist=$1
chains=$2
cells=$3
work=$4
mkdir -p "$work"

# Drop the first flop of chain 4, so that the check expects one cycle less
awk '$1 == 4 && !dropped { dropped = 1; next } { print }' "$chains" > "$work/short_chains.txt"
echo "scan_shift_short_chain: chain 4 listed with $(grep -c "^4 " "$work/short_chains.txt") of its $(grep -c "^4 " "$chains") flops"

# Run the check and expect chain 4 to fail
set +e
python3 scripts/scan_shift.py ${SCAN_SHIFT_ARGS:-} --netlist "$netlist" --chains "$work/short_chains.txt" --cells "$cells" --log "$work/scan_shift.log" 2>&1 | tee "$work/check.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -eq 0 ] || ! grep -q "^scan shift: chain 4 .*FAIL" "$work/check.log"; then
    echo "FAIL: the scan shift check passed a chain of the wrong length (exit $status)"
    exit 1
fi
echo "scan_shift_short_chain: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
