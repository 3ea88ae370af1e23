#!/bin/bash
# SLVT share check against a layout with its LVT cells swapped to SLVT

set -euo pipefail

odb=$1
work=$2
mkdir -p "$work"

# Write the swapped copy
read -r -a layout <<< "$LAYOUT_SCRIPT"
ODB=$odb OUT=$work/slvt_heavy.odb "${layout[@]}" tests/vt_share_slvt_heavy.tcl > "$work/swap.log" 2>&1 || { tail -5 "$work/swap.log"; exit 1; }
grep "^vt_share_slvt_heavy" "$work/swap.log"

# Run the check and expect it to fail on the share
set +e
ODB=$work/slvt_heavy.odb LIMIT_PCT=32 "${layout[@]}" scripts/vt_share.tcl > "$work/check.log" 2>&1
status=$?
set -e
grep "^vt share" "$work/check.log" || true
if [ $status -eq 0 ] || ! grep -q "^vt share: FAIL: SLVT" "$work/check.log"; then
    echo "FAIL: the SLVT share check passed a layout with its LVT cells swapped (exit $status)"
    exit 1
fi
echo "vt_share_slvt_heavy: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
