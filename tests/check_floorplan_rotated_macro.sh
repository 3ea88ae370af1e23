#!/bin/bash
# Floorplan check against a rotated macro

set -euo pipefail

placed_def=$1
chains=$2
platform=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Turn the first row buffer from MY to R0, which must fail the check
sed -E '/u_row_sram0[./]u_macro fakeram_256x64/ s/ FN ;/ N ;/' "$placed_def" > "$work/rotated.def"
if cmp -s "$placed_def" "$work/rotated.def"; then
    echo "FAIL: could not rotate u_row_sram0 in $placed_def"
    exit 1
fi
echo "check_floorplan_rotated_macro: u_row_sram0 turned to R0"

# Run the check and expect it to name the rotated macro
set +e
python3 scripts/check_floorplan.py --def "$work/rotated.def" --chains "$chains" --config flow/config.mk --platform "$platform" --global-placement > "$work/check.log" 2>&1
status=$?
set -e
grep "u_row_sram0" "$work/check.log" || true
if [ $status -eq 0 ] || ! grep -q "^FAIL: u_row_sram0 mirrored" "$work/check.log"; then
    echo "FAIL: the floorplan check passed a rotated macro (exit $status)"
    exit 1
fi
echo "check_floorplan_rotated_macro: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
