#!/bin/bash
# Duplication check against a record whose row lacks a slack

set -euo pipefail

work=$1
mkdir -p "$work"

# State one copy, as the placement log does
echo "Duplication: 1 registers copied, record in $work/duplication.csv" > "$work/place.log"
echo "duplication_missing_slack: one copy stated, record without its slack after"

# Run the check and expect it to name the missing slack
set +e
python3 scripts/check_duplication.py --record tests/cases/duplication_missing_slack.csv --log "$work/place.log" 2>&1 | tee "$work/check.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -eq 0 ] || ! grep -q "has no slack_after_ps" "$work/check.log"; then
    echo "FAIL: the duplication check passed a row without a slack (exit $status)"
    exit 1
fi
echo "duplication_missing_slack: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
