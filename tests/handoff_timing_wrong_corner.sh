#!/bin/bash
# Timing comparison against the fast model read at the slow corner and filed as the slow model

set -euo pipefail

readback=$1
views=${2:-}
name=${3:-abraxas_aq}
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
if [ -z "$views" ]; then
    echo "1 passed, 0 failed"
    exit 0
fi

# File the fast model under the slow model's name and expect the name check to fail on it
mkdir -p "$work/views"
test -s "$views/${name}_ff.lib" || { echo "FAIL: no timing model $views/${name}_ff.lib"; exit 1; }
cp "$views/${name}_ff.lib" "$work/views/${name}_ss.lib"
echo "handoff_timing_wrong_corner: the fast model filed as ${name}_ss.lib"
set +e
python3 scripts/compare_handoff_timing.py --readback "$work" --corners ss --model-prefix wrong_corner --limit-ps 3 \
    --views "$work/views" --name "$name" > "$work/named.log" 2>&1
status=$?
set -e
grep "FAIL" "$work/named.log" || true
if [ $status -eq 0 ] || ! grep -qF "FAIL: ${name}_ss.lib: library ${name}_ff, not ${name}_ss" "$work/named.log"; then
    echo "FAIL: the name check passed the fast model filed as the slow one (exit $status)"
    exit 1
fi
echo "handoff_timing_wrong_corner: the name check failed as it must (exit $status)"
echo "2 passed, 0 failed"
