#!/bin/bash
# Abstract check against a pin on the wrong side, a pin on the wrong layer and a misnamed macro

set -euo pipefail

lef=$1
gds=$2
lyt=$3
python=${4:-python3}
pins=${5:-flow/pins.tcl}
limits=${6:-signoff/abraxas_aq.limits.toml}
name=${7:-abraxas_aq}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Move out_valid from the east edge to the west edge, keeping its width
awk '/^  PIN out_valid$/ { inside = 1 }
     inside && $1 == "RECT" { width = $4 - $2; $2 = 0; $4 = width; $0 = "        " $0 }
     /^  END out_valid$/ { inside = 0 }
     { print }' "$lef" > "$work/west.lef"

# Lift in_sos to M8, above the signal layers
awk '/^  PIN in_sos$/ { inside = 1 }
     inside && $1 == "LAYER" { $0 = "      LAYER M8 ;" }
     /^  END in_sos$/ { inside = 0 }
     { print }' "$lef" > "$work/lifted.lef"

# Name the macro as another top would
sed -E "s/^(MACRO|END) $name\$/\1 ${name}_other/" "$lef" > "$work/renamed.lef"

passed=0
failed=0
for case in west:"signal pin out_valid on the west edge, not east" lifted:"signal pin in_sos on M8, above M7" \
    renamed:"macro ${name}_other in the abstract, not $name"; do
    copy=${case%%:*}
    expected=${case#*:}
    if cmp -s "$lef" "$work/$copy.lef"; then
        echo "FAIL: could not make the $copy copy of $lef"
        exit 1
    fi
    echo "check_handoff_lef_bad_pin: $copy copy, expecting: $expected"

    # Run the check and expect it to fail on the change
    set +e
    "$python" scripts/check_handoff_lef.py --lef "$work/$copy.lef" --gds "$gds" --pins "$pins" \
        --limits "$limits" --lyt "$lyt" --name "$name" > "$work/$copy.log" 2>&1
    status=$?
    set -e
    grep "FAIL" "$work/$copy.log" || true
    if [ $status -ne 0 ] && grep -qF "FAIL: $expected" "$work/$copy.log"; then
        echo "check_handoff_lef_bad_pin: the check failed on the $copy copy as it must (exit $status)"
        passed=$((passed + 1))
    else
        echo "FAIL: the abstract check passed the $copy copy or missed its fault (exit $status)"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
test $failed -eq 0
