#!/bin/bash
# L2 floorplan check against broken layouts

set -euo pipefail

placed_def=$1
chains=$2
platform=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
dbu=$(awk '$1 == "UNITS" && $2 == "DISTANCE" { print $4; exit }' "$placed_def")

# Print a component's lower-left corner in database units
place_of() {
    awk -v name="$1" '$1 == "-" && $2 == name { for (i = 3; i < NF; i++) if ($i == "(") { print $(i + 1), $(i + 2); exit } }' "$placed_def"
}

# Print a macro's width in database units from the platform's LEF
width_of() {
    awk -v dbu="$dbu" '$1 == "SIZE" { printf "%d\n", $2 * dbu + 0.5; exit }' "$platform/lef/$1.lef"
}

# Copy the DEF with the components whose names match a pattern moved by dx and dy
shift_components() {
    awk -v pattern="$1" -v dx="$2" -v dy="$3" '
        /^COMPONENTS / { inside = 1 }
        /^END COMPONENTS/ { inside = 0 }
        inside && $1 == "-" && $2 ~ pattern {
            for (i = 3; i < NF; i++) if ($i == "(") { $(i + 1) += dx; $(i + 2) += dy; break }
            $0 = "    " $0
        }
        { print }' "$placed_def"
}

# Run L2's check on a broken copy and expect exactly the named failure
expect_failure() {
    local name=$1 pattern=$2 def=$3 chain_file=${4:-$chains}
    if cmp -s "$def" "$placed_def" && cmp -s "$chain_file" "$chains"; then
        echo "FAIL: $name: the broken copy equals the layout"
        failed=$((failed + 1))
        return
    fi
    set +e
    python3 scripts/check_floorplan.py --level l2 --def "$def" --chains "$chain_file" --config flow/l2.mk \
        --platform "$platform" --global-placement > "$work/$name.log" 2>&1
    local status=$?
    set -e
    grep -E "^(pass|FAIL): $pattern" "$work/$name.log" || tail -3 "$work/$name.log"
    if [ $status -ne 0 ] && grep -qE "^FAIL: $pattern" "$work/$name.log"; then
        echo "l2_check_floorplan_bad_input: $name failed as it must (exit $status)"
        passed=$((passed + 1))
    else
        echo "FAIL: $name: the check did not report it (exit $status)"
        failed=$((failed + 1))
    fi
}

# Turn row buffer 0 from MY to R0
echo "l2_check_floorplan_bad_input: row buffer 0 turned to R0"
sed -E '/u_row_sram0[./]u_macro fakeram_256x64/ s/ FN ;/ N ;/' "$placed_def" > "$work/rotated.def"
expect_failure rotated_row_buffer "u_row_sram0 mirrored" "$work/rotated.def"

# Move PE east into the gap between BS and SE, which the release's rules ask for
read -r bs_x bs_y < <(place_of u_bs_sram.u_macro)
pe_shift=$(( bs_x + $(width_of fakeram7_64x256) - $(width_of fakeram7_128x64) - $(place_of u_pe_sram.u_macro | cut -d' ' -f1) ))
echo "l2_check_floorplan_bad_input: PE moved $pe_shift units east, between BS and SE"
shift_components '^u_pe_sram[./]u_macro$' "$pe_shift" 0 > "$work/pe_between.def"
expect_failure pe_between_bs_and_se "u_pe_sram in R0 at mid-height west of BS and SE" "$work/pe_between.def"

# Move one result pin 2 um above BS's bottom edge, within the release's window but across BS
echo "l2_check_floorplan_bad_input: out_result[0] moved in front of BS"
awk -v y=$((bs_y + 2 * dbu)) '
    $1 == "-" && $2 == "out_result[0]" { pin = 1 }
    pin && /PLACED/ { for (i = 1; i < NF; i++) if ($i == "(") { $(i + 2) = y; break }; $0 = "        " $0; pin = 0 }
    { print }' "$placed_def" > "$work/result_pin.def"
expect_failure result_pin_across_bs "33 result pins on the east edge between SE's top" "$work/result_pin.def"
python3 scripts/check_floorplan.py --def "$work/result_pin.def" --chains "$chains" --config flow/config.mk \
    --platform "$platform" --global-placement 2>&1 | grep -E "^(pass|FAIL): 33 result pins" | sed 's/^/l2_check_floorplan_bad_input: the release rule gives: /' || true

# Narrow the luma channel by 112 sites, moving the east row buffers and the half buffers west together
echo "l2_check_floorplan_bad_input: east and half columns moved 112 sites west"
shift_components '^u_(row_sram[23]|half_sram[01])[./]u_macro$' $(( -112 * 54 * dbu / 1000 )) 0 > "$work/narrow.def"
expect_failure narrow_luma_channel "luma channel" "$work/narrow.def"

# Leave one spare gate free to move
echo "l2_check_floorplan_bad_input: spare_00_nand2 left PLACED"
sed -E '/^ *- spare_00_nand2 / s/\+ FIXED/+ PLACED/' "$placed_def" > "$work/loose_spare.def"
expect_failure loose_spare_gate "[0-9]+ spare gates and ties FIXED" "$work/loose_spare.def"

# Move the south-west spare cluster 20 um east, which leaves the core's corner out of reach
echo "l2_check_floorplan_bad_input: spare cluster 00 moved 20 um east"
shift_components '^spare_00_' $((20 * dbu)) 0 > "$work/far_spare.def"
expect_failure spare_out_of_reach "every row point within L2_SPARE_REACH" "$work/far_spare.def"

# Take one spare flop out of its chain
echo "l2_check_floorplan_bad_input: spare_05_flop taken out of the chains file"
grep -vE " spare_05_flop$" "$chains" > "$work/chains.txt"
expect_failure spare_flop_unchained "every spare flop in a chain" "$placed_def" "$work/chains.txt"

echo "$passed passed, $failed failed"
test $failed -eq 0
