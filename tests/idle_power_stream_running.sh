#!/bin/bash
# Idle power check with the stream kept running through the idle windows

set -euo pipefail

odb=$1
netlist=$2
spef=$3
cells=$4
libs=$5
set_rc=$6
work=$7
limit_pct=15
stream_running=$(cd "$(dirname "$0")" && pwd -P)/cases/idle_power_stream_running.sv
: "${SIMULATE:?SIMULATE is not set}"
mkdir -p "$work"
rm -f "$work"/*.dump.log "$work/check.log"

# Add the bound module that sends a stripe at the start of each idle window to every run.
# A copy with every clock gate's enable tied high fails the bench instead, since synthesis took out the hold muxes behind the gates.
test -f "$stream_running" || { echo "FAIL: no $stream_running"; exit 1; }
echo "idle_power_stream_running: $(basename "$stream_running") bound into the bench, netlist $(basename "$netlist")"

# Run the check and expect it to fail on the limit
set +e
SIMULATE="$SIMULATE $stream_running" python3 scripts/idle_power.py ${IDLE_POWER_ARGS:-} --odb "$odb" --netlist "$netlist" ${spef:+--spef "$spef"} \
    --cells "$cells" --libs "$libs" --set-rc "$set_rc" --work "$work" 2>&1 | tee "$work/check.log"
status=${PIPESTATUS[0]}
set -e

# Read each idle window's share of the load from the table and from the verdict
failures=0
for window in quiet commit; do
    table_pct=$(awk -v window="$window" '$1 == window && $NF ~ /^[0-9.]+%$/ { sub("%", "", $NF); print $NF }' "$work/check.log")
    verdict_pct=$(sed -nE "s/^idle power: FAIL: .*\\b$window window at ([0-9.]+)% of load.*, above the ${limit_pct}% limit$/\\1/p" "$work/check.log")
    if [ -z "$table_pct" ] || [ -z "$verdict_pct" ]; then
        echo "FAIL: no parsed $window ratio above the limit (table '${table_pct}', verdict '${verdict_pct}')"
        failures=$((failures + 1))
    elif ! awk -v table="$table_pct" -v verdict="$verdict_pct" -v limit="$limit_pct" \
            'BEGIN { exit !(table == verdict && verdict > limit) }'; then
        echo "FAIL: $window window read as ${table_pct}% in the table and ${verdict_pct}% in the verdict, limit ${limit_pct}%"
        failures=$((failures + 1))
    else
        echo "idle_power_stream_running: $window window at ${verdict_pct}% of load, over the ${limit_pct}% limit"
    fi
done

# See that the stripe reached both idle windows and left the load window alone
for window in quiet commit; do
    if ! grep -q "^idle_power_stream_running: stripe sent into the window" "$work/$window.dump.log" 2>/dev/null; then
        echo "FAIL: no stripe was sent into the $window window (see $work/$window.dump.log)"
        failures=$((failures + 1))
    fi
done
if [ ! -f "$work/load.dump.log" ] || grep -q "^idle_power_stream_running:" "$work/load.dump.log"; then
    echo "FAIL: the load window is missing or has the extra stripe (see $work/load.dump.log)"
    failures=$((failures + 1))
fi
if [ "$status" -eq 0 ]; then
    echo "FAIL: the idle power check passed with the stream running (exit 0)"
    failures=$((failures + 1))
fi
if [ "$failures" -ne 0 ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "idle_power_stream_running: the check failed on its limit as it must (exit $status)"
echo "1 passed, 0 failed"
