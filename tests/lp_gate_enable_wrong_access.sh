#!/bin/bash
# Gate enable assertion against a PE enable decoded from the wrong row

set -euo pipefail

work=$1
source=${2:-build/lp/src}
test=${3:-workload}
rm -rf "$work"
mkdir -p "$work"

# Copy LP's sources and let the PE enable skip the writes of row 2 instead of row 3
cp -r "$source/rtl" "$source/model" "$source/tb" "$source/design.json" "$work/"
sed -i "s/next_group_row != 2'd3/next_group_row != 2'd2/" "$work/rtl/aq_energy_accumulator.sv"
if cmp -s "$source/rtl/aq_energy_accumulator.sv" "$work/rtl/aq_energy_accumulator.sv"; then
    echo "FAIL: could not change the PE enable in the copy"
    exit 1
fi
echo "lp_gate_enable_wrong_access: PE enable from the wrong row in a copy of aq_energy_accumulator.sv"

# Run one bench test on the copy and expect the enable assertion to fail
read_bench() {
    python3 - "$work/design.json" "$test" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
print(" ".join("rtl/" + path.split("/rtl/")[-1] for path in design["files"]))
print(next(run for run in design["bench"]["plusargs"] if f"+test={sys.argv[2]}" in run.split()))
PYTHON
}
files=$(read_bench | sed -n 1p)
entry=$(read_bench | sed -n 2p)
macros=$(realpath sim/macros/*.v)
cells=$(realpath "${CELL_MODELS:?CELL_MODELS names the cell models of the kit}")
echo "lp_gate_enable_wrong_access: $entry"
set +e
(cd "$work" && $SIMULATE -f tb/abraxas_aq_tb.f "$cells" $macros $files \
    --top abraxas_aq_tb $entry +period_ns=0.889) > "$work/run.log" 2>&1
status=$?
set -e
grep -m 3 -E "a_pe_gate_enable|BENCH (PASS|FAIL)" "$work/run.log" || true
if [ "$status" -eq 0 ] || ! grep -q "a_pe_gate_enable" "$work/run.log"; then
    echo "FAIL: the bench did not report a_pe_gate_enable on the wrong enable (exit $status)"
    exit 1
fi
echo "lp_gate_enable_wrong_access: a_pe_gate_enable failed as it must (exit $status)"
echo "1 passed, 0 failed"
