#!/bin/bash
# LP layout picture on a small layout, on LP's routed DEF where given, and on broken copies

set -uo pipefail

work=$1
lp_def=${2:-}
mkdir -p "$work"
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
cell_lefs=("$lef_dir"/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
macro_lefs=("$lef_dir"/fakeram_256x64.lef "$lef_dir"/fakeram7_128x64.lef "$lef_dir"/fakeram7_64x256.lef)
small=tests/cases/lp_picture_small.def
passed=0
failed=0

# Run one case on the given DEF and LEFs, and match its exit and a line of its output
expect() {
    local name=$1 status=$2 pattern=$3 def=$4
    shift 4
    local lefs=("$@")
    [ ${#lefs[@]} -gt 0 ] || lefs=("${cell_lefs[@]}" "${macro_lefs[@]}")
    echo "lp_picture_bad_input: $name"
    python3 scripts/lp_picture.py --def "$def" --lef "${lefs[@]}" --output "$work/$name.png" > "$work/$name.log" 2>&1
    local actual=$?
    sed 's/^/  /' "$work/$name.log"
    if { [ "$status" -eq 0 ] && [ "$actual" -ne 0 ]; } || { [ "$status" -ne 0 ] && [ "$actual" -eq 0 ]; } \
        || ! grep -qE "$pattern" "$work/$name.log"; then
        echo "FAIL: $name ended with exit $actual, without the expected line /$pattern/"
        failed=$((failed + 1))
    else
        echo "lp_picture_bad_input: $name ended as expected (exit $actual)"
        passed=$((passed + 1))
    fi
}

# Check the picture's signature and width
check_picture() {
    local name=$1
    if python3 -c 'import struct, sys; data = open(sys.argv[1], "rb").read(24); sys.exit(not (data[:8] == b"\x89PNG\r\n\x1a\n" and struct.unpack(">I", data[16:20])[0] == 800))' "$work/$name.png"; then
        echo "lp_picture_bad_input: $name picture is a PNG 800 px wide"
        passed=$((passed + 1))
    else
        echo "FAIL: $name picture is missing, not a PNG or not 800 px wide"
        failed=$((failed + 1))
    fi
}

# Copy a DEF without one component
drop_component() {
    local source=$1 instance=$2 copy=$3
    grep -v "^ *- $instance " "$source" > "$copy"
}

# The small layout: five gates, two shared clock feeds and hold buffers on both sides of the channel's east edge
expect small 0 "hold buffers: 5 in the DEF, 3 in the west channel, 2 outside it" $small
grep -q "west channel x 18.880 to 36.916 um, y 4.080 to 134.400 um" "$work/small.log" \
    && grep -q "net clk_feed_a is shared by BS CLK, H0 CLK" "$work/small.log" \
    && grep -q "net clk_feed_b is shared by SE CLK, PE CLK" "$work/small.log" \
    && grep -q "H1 gate u_half_clock_gate1.u_cell ICGx1_ASAP7_75t_L at (31.212, 120.150): GCLK gclk_half1 (2 pins, 16.9 um)" "$work/small.log" \
    && { echo "lp_picture_bad_input: small channel, shared feeds and wire length as laid out by hand"; passed=$((passed + 1)); } \
    || { echo "FAIL: small channel, shared feeds or wire length differ from the hand layout"; failed=$((failed + 1)); }
check_picture small

# Broken copies of the small layout
drop_component $small u_pe_clock_gate.u_cell "$work/missing_gate.def"
expect missing_gate 1 "FAIL: gate u_pe_clock_gate.u_cell is not in the DEF" "$work/missing_gate.def"
python3 -c 'import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(re.sub(r"(- ena_se .*?\+ USE SIGNAL)\s*\+ ROUTED.*?;", r"\1 ;", text, flags=re.S))' \
    $small "$work/unrouted_enable.def"
expect unrouted_enable 1 "FAIL: the enable ena_se of u_se_clock_gate.u_cell has no routed wiring" "$work/unrouted_enable.def"
sed 's/ ( u_bs_clock_gate.u_cell ENA )//' $small > "$work/unconnected_enable.def"
expect unconnected_enable 1 "FAIL: gate u_bs_clock_gate.u_cell has no net on its ENA pin" "$work/unconnected_enable.def"
sed 's/( u_half_sram1.u_macro clk )/( u_half_sram0.u_macro clk )/' $small > "$work/crossed_clock.def"
expect crossed_clock 1 "FAIL: the gated clock gclk_half1 of u_half_clock_gate1.u_cell does not reach u_half_sram1.u_macro clk" "$work/crossed_clock.def"
drop_component $small u_row_sram2.u_macro "$work/missing_macro.def"
expect missing_macro 1 "FAIL: macro u_row_sram2.u_macro is not placed in the DEF" "$work/missing_macro.def"
expect missing_def 1 "FAIL: no DEF" "$work/missing.def"
expect missing_lef 1 "FAIL: no LEF .*missing.lef" $small "${cell_lefs[@]}" "$work/missing.lef"
expect macro_size_missing 1 "FAIL: no LEF size for fakeram7_128x64" $small "${cell_lefs[@]}" "$lef_dir/fakeram_256x64.lef" "$lef_dir/fakeram7_64x256.lef"

# LP's routed DEF and its copy without one gate
if [ -n "$lp_def" ]; then
    expect lp 0 "hold buffers: [0-9]+ in the DEF, [0-9]+ in the west channel" "$lp_def"
    check_picture lp
    drop_component "$lp_def" u_half_clock_gate1.u_cell "$work/lp_missing_gate.def"
    expect lp_missing_gate 1 "FAIL: gate u_half_clock_gate1.u_cell is not in the DEF" "$work/lp_missing_gate.def"
else
    echo "lp_picture_bad_input: no LP DEF given, its cases skipped"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
