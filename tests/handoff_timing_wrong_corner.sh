#!/bin/bash
# Timing comparison against the fast model read at the slow corner

set -euo pipefail

readback=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Pair the slow block's reports with the fast model's, as a hand-off with the views swapped would
for file in signoff_form_ss.tsv block_ss.tsv wrong_corner_ss.tsv; do
    test -s "$readback/$file" || { echo "FAIL: no report $readback/$file"; exit 1; }
    cp "$readback/$file" "$work/"
done
echo "handoff_timing_wrong_corner: slow block against the fast model"

# Run the comparison and expect it to fail on the port groups
set +e
python3 scripts/compare_handoff_timing.py --readback "$work" --corners ss --model-prefix wrong_corner --limit-ps 3 > "$work/compare.log" 2>&1
status=$?
set -e
grep "FAIL" "$work/compare.log" || true
if [ $status -eq 0 ] || ! grep -q "port groups differ by more than 3 ps" "$work/compare.log"; then
    echo "FAIL: the timing comparison passed the fast model against the slow block (exit $status)"
    exit 1
fi
echo "handoff_timing_wrong_corner: the comparison failed as it must (exit $status)"
echo "1 passed, 0 failed"
