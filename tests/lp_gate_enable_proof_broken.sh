#!/bin/bash
# Gate enable proof against a wrong PE enable and a closed root gate

set -euo pipefail

rtl=$1
work=$(mkdir -p "$2" && cd "$2" && pwd -P)
make_command=$3
passed=0
failed=0

# Copy the RTL with one line changed
broken_copy() {
    local name=$1 file=$2 from=$3 to=$4
    rm -rf "${work:?}/$name" "$work/${name}_proof"
    cp -r "$rtl" "$work/$name"
    sed -i "s/$from/$to/" "$work/$name/$file"
    if cmp -s "$rtl/$file" "$work/$name/$file"; then
        echo "FAIL: $name: could not change $file"
        return 1
    fi
    echo "lp_gate_enable_proof_broken: $name: $file, '$from' made '$to'"
}

# Run the proof target on a copy and keep its exit status
run_proof() {
    local name=$1
    set +e
    $make_command lp-gate-enable-proof LP_GATE_PROOF_RTL="$work/$name" LP_GATE_PROOF_DIR="$work/${name}_proof" \
        > "$work/$name.log" 2>&1
    status=$?
    set -e
}

# Let the PE enable skip the writes of row 2 instead of row 3, and expect a counterexample from PDR
name=pe_wrong_row
if broken_copy $name aq_energy_accumulator.sv "next_group_row != 2'd3" "next_group_row != 2'd2"; then
    run_proof $name
    summary="$work/${name}_proof/proof.log"
    grep -E "lp_gate_enable_pdr\] (summary: .*(returned|failed assertion|counterexample)|DONE)" "$summary" || true
    trace=$(grep -oE "lp_gate_enable_pdr\] summary: counterexample trace: .*" "$summary" | sed 's/.*trace: //' || true)
    property=$(grep -oE "lp_gate_enable_pdr\] summary: +failed assertion [^ ]+" "$summary" | sed 's/.*assertion //' || true)
    step=$(grep -oE "lp_gate_enable_pdr\] summary: +failed assertion .* step [0-9]+" "$summary" | grep -oE "[0-9]+$" || true)
    if [ "$status" -ne 0 ] && grep -q "lp_gate_enable_pdr\] DONE (FAIL" "$summary" \
        && [ -f "$work/${name}_proof/$trace" ] && [[ "$property" == *pe_gate_enable ]]; then
        echo "lp_gate_enable_proof_broken: $name: $property fails at step $step"
        echo "lp_gate_enable_proof_broken: $name: trace $work/${name}_proof/$trace"
        passed=$((passed + 1))
    else
        echo "FAIL: $name: no counterexample to pe_gate_enable (make exit $status)"
        failed=$((failed + 1))
    fi
else
    failed=$((failed + 1))
fi

# Hold the root gate closed so that the core reset never acts, and expect the access search to call the proof vacuous
name=root_gate_closed
if broken_copy $name abraxas_aq.sv "\.enable      (gate_enable)," ".enable      (1'b0),"; then
    run_proof $name
    grep -E "^gate enable proof: " "$work/$name.log" || true
    if [ "$status" -ne 0 ] && grep -q "^gate enable proof: proved" "$work/$name.log" \
        && grep -q "^gate enable proof: FAIL: no trace reaches" "$work/$name.log"; then
        echo "lp_gate_enable_proof_broken: $name: the access search found the proof vacuous"
        passed=$((passed + 1))
    else
        echo "FAIL: $name: the vacuous proof was not caught (make exit $status)"
        failed=$((failed + 1))
    fi
else
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
