#!/bin/bash
# Abstract comparison against a moved pin, an added line, other line ends and a missing file

set -uo pipefail

work=$1
lef=${2:-tests/cases/compare_lef_small.lef}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Write the copies: another header, the first RECT moved by 1 nm, a line added, and every line ended by CR LF
{ echo "# written by another build of the same writer"; echo "# on another day"; sed '/^#/d' "$lef"; } > "$work/header.lef"
perl -pe 'if (!$done && s/^(\s*RECT\s+)(\S+)/$1 . sprintf("%.3f", $2 + 0.001)/e) { $done = 1 }' "$lef" > "$work/moved_pin.lef"
{ cat "$lef"; echo "END LIBRARY"; } > "$work/added_line.lef"
sed 's/$/\r/' "$lef" > "$work/crlf.lef"
for copy in header moved_pin added_line crlf; do
    if cmp -s "$lef" "$work/$copy.lef"; then
        echo "FAIL: could not make the $copy copy of $lef"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Compare one copy with the abstract, and match the exit and a line of the output
expect() {
    local name=$1 status=$2 pattern=$3 copy=$4
    echo "compare_lef_moved_pin: $name, expecting exit $status and /$pattern/"
    python3 scripts/compare_lef.py --reference "$lef" --lef "$copy" > "$work/$name.log" 2>&1
    local actual=$?
    sed 's/^/  /' "$work/$name.log"
    if [ "$actual" -ne "$status" ] || ! grep -qE "$pattern" "$work/$name.log"; then
        echo "FAIL: $name ended with exit $actual, without the expected line"
        failed=$((failed + 1))
    else
        echo "compare_lef_moved_pin: $name ended as expected (exit $actual)"
        passed=$((passed + 1))
    fi
}

expect same 0 "^compare lef: PASS" "$lef"
expect header 0 "^compare lef: PASS" "$work/header.lef"
expect moved_pin 1 "^compare lef: FAIL: moved_pin.lef differs .* first at line" "$work/moved_pin.lef"
expect added_line 1 "^compare lef: FAIL: added_line.lef differs" "$work/added_line.lef"
expect crlf 1 "^compare lef: FAIL: crlf.lef differs" "$work/crlf.lef"
expect missing 1 "^compare lef: FAIL: no file .*/missing\.lef$" "$work/missing.lef"

echo "$passed passed, $failed failed"
test $failed -eq 0
