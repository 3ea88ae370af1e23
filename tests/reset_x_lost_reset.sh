#!/bin/bash
# Reset check against RTL that no longer resets out_valid

set -euo pipefail

work=$1
rtl=${2:-rtl}
rm -rf "$work"
mkdir -p "$work/$(dirname "$rtl")"

# Copy the RTL to the same place under the work folder and drop the reset of out_valid
cp -r "$rtl" "$work/$rtl"
sed -i "/out_valid <= 1'b0;/d" "$work/$rtl/aq_result.sv"
if cmp -s "$rtl/aq_result.sv" "$work/$rtl/aq_result.sv"; then
    echo "FAIL: could not remove the reset of out_valid"
    exit 1
fi
echo "reset_x_lost_reset: out_valid left without reset in a copy of aq_result.sv"

# Run the check on the copy and expect out_valid to be unknown
set +e
python3 scripts/reset_x.py ${RESET_X_ARGS:-} --rtl-root "$work" --work "$work" 2>&1 | tee "$work/check.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -eq 0 ] || ! grep -q "out_valid is x" "$work/check.log"; then
    echo "FAIL: the reset check passed RTL without a reset of out_valid (exit $status)"
    exit 1
fi
echo "reset_x_lost_reset: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
