#!/bin/bash
# Scan shift check against a spare flop stitched into no chain

set -euo pipefail

netlist=$1
chains=$2
cells=$3
work=$4
mkdir -p "$work"

# Take the first spare flop of the chain list
flop=$(awk '$2 ~ /^spare_/ { print $2; exit }' "$chains")
if [ -z "$flop" ]; then
    echo "FAIL: no spare flop in $chains"
    exit 1
fi

# Join the flop's scan input to what its output fed and leave it out of the list, as a stitch that missed it would.
# Every chain then still shifts, one flop shorter, so only the match with the netlist can see the loss.
FLOP=$flop perl -0777 -pe '
    my $flop = $ENV{FLOP};
    /\s\Q$flop\E \(([^;]*)\);/ or die "no instance $flop\n";
    my $pins = $1;
    my ($output) = $pins =~ /\.QN\(([^()]+)\)/ or die "no QN net of $flop\n";
    my ($input) = $pins =~ /\.SI\(([^()]+)\)/ or die "no SI net of $flop\n";
    s/(\s\Q$flop\E \([^;]*)\.QN\(\Q$output\E\)/$1.QN()/;
    s/\(\Q$output\E\)/($input)/g;
' "$netlist" > "$work/spare_unchained.v"
awk -v flop="$flop" '$2 != flop' "$chains" > "$work/spare_unchained_chains.txt"
echo "scan_shift_spare_unchained: $flop taken out of chain $(awk -v flop="$flop" '$2 == flop { print $1 }' "$chains") in a copy of $(basename "$netlist")"

# Run the check and expect every chain to shift and the check to name the flop
set +e
python3 scripts/scan_shift.py ${SCAN_SHIFT_ARGS:-} --netlist "$work/spare_unchained.v" --chains "$work/spare_unchained_chains.txt" \
    --cells "$cells" --log "$work/scan_shift.log" 2>&1 | tee "$work/check.log"
status=${PIPESTATUS[0]}
set -e
if ! grep -q "^scan shift: all 9 chains shift" "$work/check.log"; then
    echo "FAIL: the chains did not shift around the unchained flop, so the copy is not the fault intended (exit $status)"
    exit 1
fi
if [ "$status" -eq 0 ] || ! grep -q "^scan shift: $flop is a scan flop of the netlist in no chain" "$work/check.log"; then
    echo "FAIL: the scan shift check passed with $flop in no chain (exit $status)"
    exit 1
fi
echo "scan_shift_spare_unchained: the check failed as it must (exit $status)"
echo "1 passed, 0 failed"
