#!/bin/bash
# RTL equivalence of LP against copies with one fault each

set -euo pipefail

rtl=$1
work=$2
make_command=$3
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run one target on a broken copy and expect a difference, not an open answer
expect_difference() {
    local name=$1 target=$2 file=$3 from=$4 to=$5
    cp -r "$rtl" "$work/$name"
    sed -i "s/$from/$to/" "$work/$name/$file"
    if cmp -s "$rtl/$file" "$work/$name/$file"; then
        echo "FAIL: $name: could not change $file"
        failed=$((failed + 1))
        return
    fi
    echo "lp_rtl_equivalence_broken: $name: $file, '$from' made '$to'"
    set +e
    $make_command "$target" LP_PROOF_RTL="$work/$name" LP_PROOF_DIR="$work/${name}_proof" > "$work/$name.log" 2>&1
    status=$?
    set -e
    grep -E "^rtl equivalence: .*(exit|proved)" "$work/$name.log" || true
    if [ "$status" -ne 0 ] && grep -q "exit 1, not proved" "$work/$name.log"; then
        echo "lp_rtl_equivalence_broken: $name: the proof found the difference"
        passed=$((passed + 1))
    else
        echo "FAIL: $name: no difference found (make exit $status)"
        failed=$((failed + 1))
    fi
}

expect_difference bs_address lp-rtl-equivalence aq_block_accumulator.sv \
    "assign bs_addr = beat\[7:2\];" "assign bs_addr = beat[7:2] ^ 6'd1;"
expect_difference pe_enable lp-rtl-enable-equivalence abraxas_aq.sv \
    "\.enable      (pe_gate_enable)" ".enable      (bs_gate_enable)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
