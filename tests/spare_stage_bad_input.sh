#!/bin/bash
# Spare netlist stage and spare placement against bad inputs

set -uo pipefail
work=$1
floorplan=$2
read -r -a layout <<< "$LAYOUT_SCRIPT"
mkdir -p "$work"
passed=0
failed=0

expect() {
    if [ "$1" = 0 ]; then
        echo "spare stage test: PASS: $2"
        passed=$((passed + 1))
    else
        echo "spare stage test: FAIL: $2"
        failed=$((failed + 1))
    fi
}

# Add one cluster to a small netlist: ten cells, the flop on the gated clock
echo "spare stage test: one cluster on a small netlist"
python3 scripts/add_spares.py --netlist tests/cases/spare_netlist.v --plan tests/cases/spare_plan_one.tsv \
    --top abraxas_aq_l2 --output "$work/one.v" > "$work/one.log" 2>&1
status=$?
cells=$(grep -c "^  [A-Z].* spare_00_" "$work/one.v" 2>/dev/null)
grep -q "DFFHQNx1_ASAP7_75t_L spare_00_flop (.CLK(gated_clock), .D(spare_00_low), .QN());" "$work/one.v" 2>/dev/null
flop=$?
[ $status = 0 ] && [ "$cells" = 10 ] && [ $flop = 0 ]
expect $? "ten spare cells added, the flop on the gated clock ($cells cells)"

# Refuse a plan whose clock gate the netlist lacks
echo "spare stage test: a plan naming a missing clock gate"
python3 scripts/add_spares.py --netlist tests/cases/spare_netlist.v --plan tests/cases/spare_plan_missing_gate.tsv \
    --top abraxas_aq_l2 --output "$work/missing.v" > "$work/missing.log" 2>&1
[ $? != 0 ] && grep -q "clock gate clockgate\$_2 appears 0 times" "$work/missing.log"
expect $? "missing clock gate refused"

# Refuse a netlist that already holds spares
echo "spare stage test: a netlist that already holds spares"
python3 scripts/add_spares.py --netlist "$work/one.v" --plan tests/cases/spare_plan_one.tsv \
    --top abraxas_aq_l2 --output "$work/twice.v" > "$work/twice.log" 2>&1
[ $? != 0 ] && grep -q "already holds spare cells" "$work/twice.log"
expect $? "second pass refused"

# Place the plan on L2's floorplan, within 20 um of every row and not within 10 um
place_spares() {
    ODB=$floorplan L2_SPARE_PLAN=flow/l2_spare_plan.tsv L2_SPARE_REACH=$1 "${layout[@]}" tests/l2_spares_on_floorplan.tcl > "$2" 2>&1
}
echo "spare stage test: the plan on L2's floorplan, reach 20 and 10 um"
place_spares 20 "$work/reach20.log"
status=$?
[ $status = 0 ] && grep -q "^Spares: 32 clusters placed from the plan" "$work/reach20.log"
expect $? "plan placed within 20 um ($(grep -ho 'farthest row point [0-9.]* um' "$work/reach20.log"))"
place_spares 10 "$work/reach10.log"
status=$?
[ $status != 0 ] && grep -q "FLW-0943" "$work/reach10.log"
expect $? "reach of 10 um refused"

echo "spare stage test: $passed passed, $failed failed"
[ $failed = 0 ]
