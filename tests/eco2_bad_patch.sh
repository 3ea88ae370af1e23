#!/bin/bash
# ECO 2's patch on a good start, and its refusal of a missing spare, a spare in use and a pin on another net

set -euo pipefail

odb=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
read -r -a layout <<< "$LAYOUT_SCRIPT"
passed=0
failed=0

# Run the patch script $1 on the layout $2, and print its result lines
run_patch() {
    ECO2_START=$2 ECO2_DEF=$work/$3.def ECO2_NETS=$work/$3.nets "${layout[@]}" "$1" > "$work/$3.log" 2>&1
}

# Expect the patch to fail on case $1 with message $2
expect_failure() {
    local status=0
    run_patch "$work/$1.tcl" "$3" "$1" || status=$?
    grep "^ECO2: error" "$work/$1.log" || true
    if [ $status -ne 0 ] && grep -q "^ECO2: error: .*$2" "$work/$1.log"; then
        echo "eco2_bad_patch: $1 refused as it must"
        passed=$((passed + 1))
    else
        echo "FAIL: eco2_bad_patch: $1 was not refused with '$2' (exit $status)"
        failed=$((failed + 1))
    fi
}

# Check the good start first, so that a refusal below comes from the fault
echo "eco2_bad_patch: the patch on $odb"
if run_patch flow/eco2.tcl "$odb" good && grep -q "^ECO2: 4 nets to route" "$work/good.log"; then
    grep "^ECO2: 4 nets" "$work/good.log"
    passed=$((passed + 1))
else
    tail -5 "$work/good.log"
    echo "FAIL: eco2_bad_patch: the patch did not apply to the good start"
    failed=$((failed + 1))
fi

# Name a spare that the layout lacks
sed 's/spare_10_mux2 /spare_10_mux9 /' flow/eco2.tcl > "$work/missing_spare.tcl"
expect_failure missing_spare "no cell spare_10_mux9" "$odb"

# Start from a copy whose spare has an input off its tie net
ODB=$odb OUT=$work/used_spare.odb "${layout[@]}" tests/eco2_used_spare.tcl > "$work/used_spare_start.log" 2>&1 \
    || { tail -5 "$work/used_spare_start.log"; exit 1; }
grep "^eco2_used_spare" "$work/used_spare_start.log"
cp flow/eco2.tcl "$work/used_spare.tcl"
expect_failure used_spare "spare spare_10_mux2 is in use" "$work/used_spare.odb"

# Expect the old net on a pin that holds another
sed 's/_28799_       A  _11560_/_28799_       B  _11560_/' flow/eco2.tcl > "$work/other_net.tcl"
expect_failure other_net "_28799_/B is on .*, the patch expects _11560_" "$odb"

echo "$passed passed, $failed failed"
test $failed -eq 0
