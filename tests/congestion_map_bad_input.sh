#!/bin/bash
# Congestion map of a small layout and its failures on bad inputs

set -uo pipefail

work=$1
mkdir -p "$work"
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
fastroute=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/fastroute.tcl
cases=tests/cases
passed=0
failed=0

# Run one case on the given guides and DEF, and match its exit and a line of its output
expect() {
    local name=$1 status=$2 pattern=$3 guide=$4 def=$5
    echo "congestion_map_bad_input: $name"
    python3 scripts/congestion_map.py --guide "$guide" --def "$def" \
        --tech-lef "$lef_dir/asap7_tech_1x_201209.lef" --macro-lef "$lef_dir/fakeram7_128x64.lef" \
        --fastroute "$fastroute" --png "$work/$name.png" --summary "$work/$name.txt" > "$work/$name.log" 2>&1
    local actual=$?
    sed 's/^/  /' "$work/$name.log"
    if { [ "$status" -eq 0 ] && [ "$actual" -ne 0 ]; } || { [ "$status" -ne 0 ] && [ "$actual" -eq 0 ]; } \
        || ! grep -qE "$pattern" "$work/$name.log"; then
        echo "FAIL: $name ended with exit $actual, without the expected line /$pattern/"
        failed=$((failed + 1))
    else
        echo "congestion_map_bad_input: $name ended as expected (exit $actual)"
        passed=$((passed + 1))
    fi
}

# Check the picture's signature and size
check_picture() {
    local name=$1
    if python3 -c 'import struct, sys; data = open(sys.argv[1], "rb").read(24); sys.exit(not (data[:8] == b"\x89PNG\r\n\x1a\n" and struct.unpack(">I", data[16:20])[0] == 800))' "$work/$name.png"; then
        echo "congestion_map_bad_input: $name picture is a PNG 800 px wide"
        passed=$((passed + 1))
    else
        echo "FAIL: $name picture is missing, not a PNG or not 800 px wide"
        failed=$((failed + 1))
    fi
}

# The small layout: two macros, one turned, and nets whose demand is counted by hand
expect small 0 "^M3 +V +0\.036 +21562 +12 " $cases/congestion_small.guide $cases/congestion_small.def
grep -qE "^M2 +H +0\.036 +21562 +0 " "$work/small.log" && grep -qE "^M4 +H +0\.048 +16171 +4 " "$work/small.log" && grep -qE "^M6 +H +0\.064 +26719 +14 +0\.05 +2 +2 +105 " "$work/small.log" \
    && grep -q "over 100%: 2 of 4000" "$work/small.log" \
    && { echo "congestion_map_bad_input: small M2, M4 and M6 totals as counted by hand"; passed=$((passed + 1)); } \
    || { echo "FAIL: small M2, M4 or M6 totals differ from the hand count"; failed=$((failed + 1)); }
check_picture small

# Bad inputs
expect missing_guide 1 "FAIL: no guide file" "$work/missing.guide" $cases/congestion_small.def
expect empty_guide 1 "FAIL: .*: no guide boxes" $cases/congestion_empty.guide $cases/congestion_small.def
expect bad_guide_line 1 "FAIL: .*congestion_bad_line.guide:17: guide line not understood" $cases/congestion_bad_line.guide $cases/congestion_small.def
expect unknown_layer 1 "FAIL: .*:13: layer Metal5 is not in the technology LEF" $cases/congestion_unknown_layer.guide $cases/congestion_small.def
expect off_grid 1 "FAIL: net net_b: guide .* is off the 570 gcell grid" $cases/congestion_off_grid.guide $cases/congestion_small.def
expect unclosed_net 1 "FAIL: .*: the last net has no closing" $cases/congestion_unclosed.guide $cases/congestion_small.def
expect missing_def 1 "FAIL: no DEF" $cases/congestion_small.guide "$work/missing.def"
expect bad_die 1 "FAIL: .*congestion_bad_die.def:6: die area not understood" $cases/congestion_small.guide $cases/congestion_bad_die.def
expect bad_component 1 "FAIL: .*congestion_bad_component.def:14: component line not understood" $cases/congestion_small.guide $cases/congestion_bad_component.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
