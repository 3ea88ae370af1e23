#!/bin/bash
# Pin comparison of abstracts against a moved pin, a pin on another layer, pins in another order, another size and a missing file

set -uo pipefail

work=$1
lef=${2:-tests/cases/compare_lef_small.lef}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Write the copies: other obstructions and header, the first pin's RECT moved by 1 nm, the first pin on the layer below,
# the first two pins swapped, and the macro 1 nm wider
{ echo "# written by another build of the same writer"; sed '/^#/d' "$lef"; } \
    | perl -pe 'if (/^\s*OBS\b/ .. /^\s*END\s*$/) { s/^(\s*RECT\s+)(\S+)/$1 . sprintf("%.3f", $2 + 0.048)/e }' > "$work/obstruction.lef"
perl -pe 'if (!$done && s/^(\s*RECT\s+)(\S+)/$1 . sprintf("%.3f", $2 + 0.001)/e) { $done = 1 }' "$lef" > "$work/moved_pin.lef"
perl -pe 'if (!$done && s/^(\s*LAYER\s+M)(\d+)/$1 . ($2 - 1)/e) { $done = 1 }' "$lef" > "$work/other_layer.lef"
perl -0777 -pe 's/(  PIN (\S+)\n.*?  END \2\n)(  PIN (\S+)\n.*?  END \4\n)/$3$1/s' "$lef" > "$work/swapped_pins.lef"
perl -pe 's/^(\s*SIZE\s+)(\S+)/$1 . sprintf("%.3f", $2 + 0.001)/e' "$lef" > "$work/wider.lef"
for copy in obstruction moved_pin other_layer swapped_pins wider; do
    if cmp -s "$lef" "$work/$copy.lef"; then
        echo "FAIL: could not make the $copy copy of $lef"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Compare one copy with the abstract, and match the exit and a line of the output
expect() {
    local name=$1 status=$2 pattern=$3 copy=$4
    echo "compare_lef_pins_moved_pin: $name, expecting exit $status and /$pattern/"
    python3 scripts/compare_lef.py --pins --reference "$lef" --lef "$copy" > "$work/$name.log" 2>&1
    local actual=$?
    sed 's/^/  /' "$work/$name.log"
    if [ "$actual" -ne "$status" ] || ! grep -qE "$pattern" "$work/$name.log"; then
        echo "FAIL: $name ended with exit $actual, without the expected line"
        failed=$((failed + 1))
    else
        echo "compare_lef_pins_moved_pin: $name ended as expected (exit $actual)"
        passed=$((passed + 1))
    fi
}

expect same 0 "^compare lef: PASS" "$lef"
expect obstruction 0 "^compare lef: PASS" "$work/obstruction.lef"
expect moved_pin 1 "^compare lef: pin \S+ \(line [0-9]+\) has port 1 M[0-9]+ RECT" "$work/moved_pin.lef"
expect other_layer 1 "^compare lef: pin \S+ \(line [0-9]+\) has port 1 M[0-9]+ RECT .* where the reference has port 1 M" "$work/other_layer.lef"
expect swapped_pins 1 "^compare lef: pin order differs from position 1" "$work/swapped_pins.lef"
expect wider 1 "^compare lef: size .* where the reference has" "$work/wider.lef"
expect missing 1 "^compare lef: FAIL: no file .*/missing\.lef$" "$work/missing.lef"

echo "$passed passed, $failed failed"
test $failed -eq 0
