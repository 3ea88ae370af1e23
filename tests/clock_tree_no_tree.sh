#!/bin/bash
# Clock tree check against a layout without a tree

set -euo pipefail

odb=$1
libs=$2
sdc=$3
set_rc=$4
work=$5
mkdir -p "$work"

# Run the check on the placed layout and expect N/A and a failure
read -r -a layout <<< "$LAYOUT_SCRIPT"
echo "clock_tree_no_tree: checking $(basename "$odb"), which is placed but has no tree"
set +e
ODB=$odb SPEF= LIBS=$libs SDC=$sdc SET_RC_TCL=$set_rc "${layout[@]}" scripts/clock_tree.tcl > "$work/check.log" 2>&1
status=$?
set -e
grep "^clock tree" "$work/check.log" || true
if [ $status -eq 0 ] || ! grep -q "N/A" "$work/check.log"; then
    echo "FAIL: the clock tree check did not fail on a layout without a tree (exit $status)"
    exit 1
fi
echo "clock_tree_no_tree: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
