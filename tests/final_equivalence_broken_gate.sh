#!/bin/bash
# Equivalence of a final netlist with one XOR turned into an XNOR, which must fail
# Arguments: the final netlist, a scratch folder, and the make command that proves a netlist given as EQUIV_NETLIST

set -u
netlist=$1
work=$2
shift 2
mkdir -p "$work"
broken=$work/$(basename "$netlist" .v)_broken.v

echo "final_equivalence_broken_gate: turning the first XOR2 of the function into an XNOR2"
awk 'done == 0 && /^ *XOR2x[0-9]+_ASAP7_75t_[A-Z]+ / && $2 !~ /^spare_/ { sub(/XOR2x/, "XNOR2x"); done = 1; print "final_equivalence_broken_gate: instance " $2 > "/dev/stderr" } { print }' \
    "$netlist" > "$broken"
if cmp -s "$netlist" "$broken"; then
    echo "FAIL: no XOR2 found to break in $netlist"
    echo "0 passed, 1 failed"
    exit 1
fi

if "$@" EQUIV_NETLIST="$broken" > "$work/equivalence.log" 2>&1; then
    tail -3 "$work/equivalence.log"
    echo "FAIL: the broken netlist was proved equal to the RTL"
    echo "0 passed, 1 failed"
    exit 1
fi
grep -E "Verdict|not proved" "$work/equivalence.log" | head -2
echo "pass: the broken netlist is not proved equal to the RTL"
echo "1 passed, 0 failed"
