#!/bin/bash
# Release 1.1's power scripts on small and broken inputs

set -uo pipefail

work=$1
results=$2
signoff=$3
source=$4
lefs=$5
libs=$6
mkdir -p "$work"
passed=0
failed=0
cases=tests/cases

# Run one case and match its exit and a line of its output
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    echo "lp_release11_power_bad_input: $name"
    "$@" > "$work/$name.log" 2>&1
    local actual=$?
    grep -E "FAIL|PASS|unattributed|root gate only|Hold buffers:|sram clock arrival:|arrival table:" "$work/$name.log" | sed 's/^/  /'
    if { [ "$status" -eq 0 ] && [ "$actual" -ne 0 ]; } || { [ "$status" -ne 0 ] && [ "$actual" -eq 0 ]; } \
        || ! grep -qE "$pattern" "$work/$name.log"; then
        echo "FAIL: $name ended with exit $actual, without the expected line /$pattern/"
        failed=$((failed + 1))
    else
        echo "lp_release11_power_bad_input: $name ended as expected (exit $actual)"
        passed=$((passed + 1))
    fi
}

# Power by unit
units() {
    python3 scripts/power_units.py --lef $lefs --run small --output "$work/units.rst" "$@"
}
expect units_small 0 "power units: 2 cells by name, 5 by the loads they drive" \
    units --netlist $cases/power_units_small.v --instances $cases/power_units_small.tsv --report $cases/power_units_small.json
expect units_missing_list 1 "FAIL: no instance list" \
    units --netlist $cases/power_units_small.v --instances "$work/missing.tsv" --report $cases/power_units_small.json
expect units_missing_cell 1 "FAIL: the netlist and the instance list differ: 1 only in the netlist" \
    units --netlist $cases/power_units_small.v --instances $cases/power_units_missing_cell.tsv --report $cases/power_units_small.json
expect units_wrong_total 1 "FAIL: the list sums to 0.014 mW and 0.000 mW of macro addition, not the report's 0.020 mW" \
    units --netlist $cases/power_units_small.v --instances $cases/power_units_small.tsv --report $cases/power_units_wrong_total.json
expect units_unknown_cell 1 "FAIL: .*cell XOR9x1_ASAP7_75t_R of _3_ is in no LEF given" \
    units --netlist $cases/power_units_unknown_cell.v --instances $cases/power_units_small.tsv --report $cases/power_units_small.json

# Flops without a gate of their own
ungated() {
    python3 scripts/ungated_flops.py --lef $lefs --netlist $cases/power_units_small.v --instances $cases/power_units_small.tsv \
        --run small --output "$work/ungated.rst" "$@"
}
expect ungated_small 0 "ungated flops: 1 root gate only, 1 fine-grain gate, 0 free-running" ungated --activity $cases/ungated_flops_small.tcl
expect ungated_no_root_clock 1 "FAIL: the activity gives no toggles at u_clock_gate.u_cell.GCLK" \
    ungated --activity $cases/ungated_flops_no_root_clock.tcl
expect ungated_bad_density 1 "FAIL: .*:2: toggle density not understood: 'often'" ungated --activity $cases/ungated_flops_bad_density.tcl
expect ungated_missing_activity 1 "FAIL: no activity file" ungated --activity "$work/missing.tcl"

# SRAM accesses over the workload
activity() {
    python3 scripts/sram_activity.py --instances "$signoff/power/instances.tsv" --run small --work "$work/sram_activity" \
        --output "$work/sram_activity.rst" "$@"
}
expect activity_no_simulator 1 "FAIL: SIMULATE is not set" \
    env -u SIMULATE python3 scripts/sram_activity.py --source "$source" --report "$signoff/report.json" --instances "$signoff/power/instances.tsv" \
    --libs $libs --run small --work "$work/sram_activity" --output "$work/sram_activity.rst"
expect activity_no_bench 1 "FAIL: .* holds no testbench list tb/abraxas_aq_tb.f" \
    activity --source "$work" --report "$signoff/report.json" --libs $libs
expect activity_no_load_window 1 "FAIL: .*power_units_small.json lacks the figure bench_load_start_ns" \
    activity --source "$source" --report $cases/power_units_small.json --libs $libs
expect activity_no_clock_power 1 "FAIL: .*sram_no_clock_power.lib: the clk pin has no internal rise_power table" \
    activity --source "$source" --report "$signoff/report.json" --libs $cases/sram_no_clock_power.lib

# Hold buffers and SRAM clock arrival on the routed layout
expect hold_unknown_regions 1 "Hold buffers: FAIL: HOLD_BUFFER_REGIONS is l2 or release, not west" \
    env HOLD_BUFFER_REGIONS=west ODB="$results/6_final.odb" $LAYOUT_SCRIPT scripts/hold_buffers.tcl
expect arrival_unknown_corner 1 "sram clock arrival: FAIL: corner WC is not SS, TT or FF" \
    env CORNER=WC ODB="$results/6_final.odb" SPEF="$results/6_final.spef" SDC="$results/6_final.sdc" OUTPUT="$work/arrival.tsv" \
    $LAYOUT_SCRIPT scripts/sram_clock_arrival.tcl
expect arrival_missing_spef 1 "sram clock arrival: FAIL: no file .*missing.spef for SPEF" \
    env CORNER=FF ODB="$results/6_final.odb" SPEF="$work/missing.spef" SDC="$results/6_final.sdc" OUTPUT="$work/arrival.tsv" \
    $LAYOUT_SCRIPT scripts/sram_clock_arrival.tcl
expect arrival_table_wrong_list 1 "arrival table: FAIL: .*power_units_small.tsv has the columns" \
    python3 scripts/arrival_table.py --arrivals $cases/power_units_small.tsv --run small --output "$work/arrival.rst"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
