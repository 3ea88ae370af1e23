#!/usr/bin/env python3
"""ABRAXAS-AQ spare cells in the synthesized netlist"""

import argparse
import re
import sys

# Cells of one cluster with their inputs and output, in the plan's order
CLUSTER = [
    ("tie", "TIELOx1_ASAP7_75t_L", [], "L"),
    ("inv", "INVx2_ASAP7_75t_L", ["A"], "Y"),
    ("buf", "BUFx2_ASAP7_75t_L", ["A"], "Y"),
    ("nand2", "NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("nor2", "NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("aoi21", "AOI21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    ("oai21", "OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    ("xor2", "XOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("mux2", "AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    ("flop", "DFFHQNx1_ASAP7_75t_L", ["D"], "QN"),
]
COLUMNS = ["cluster", "x_um", "y_um", "orient", "leaf_gate", "leaf_unit"]


def fail(message):
    print(f"add_spares: FAIL: {message}")
    sys.exit(1)


def read_plan(path):
    rows = []
    header = None
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    fail(f"{path}:{number}: header {fields} is not {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS) or not re.fullmatch(r"spare_\d\d", fields[0]):
                fail(f"{path}:{number}: cannot read '{line}'")
            rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        fail(f"{path} lists no cluster")
    return rows


def gated_clock(netlist, gate):
    """Net on the GCLK pin of a clock gate instance"""
    pattern = re.compile(r"^\s*ICG\w+\s+\\?" + re.escape(gate) + r"\s*\((.*?)\);", re.M | re.S)
    found = pattern.findall(netlist)
    if len(found) != 1:
        fail(f"clock gate {gate} appears {len(found)} times in the netlist")
    pin = re.search(r"\.GCLK\(\s*([^)\s]+)\s*\)", found[0])
    if not pin:
        fail(f"clock gate {gate} has no GCLK connection")
    return pin.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = source.read()
    plan = read_plan(args.plan)
    print(f"add_spares: {len(plan)} clusters from {args.plan} into {args.netlist}")

    # Find the end of the top module
    start = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(", netlist, re.M)
    if not start:
        fail(f"module {args.top} is not in the netlist")
    end = netlist.find("\nendmodule", start.end())
    if end < 0:
        fail(f"module {args.top} has no end")
    if re.search(r"\bspare_\d\d_", netlist):
        fail("the netlist already holds spare cells")

    # Write each cluster: its inputs on its own tie, outputs open, the flop on its leaf's gated clock
    lines = ["", "  // Spare cells for metal-only changes"]
    for row in plan:
        name = row["cluster"]
        low = f"{name}_low"
        clock = gated_clock(netlist, row["leaf_gate"])
        lines.append(f"  wire {low};")
        for kind, cell, inputs, output in CLUSTER:
            pins = [f".{pin}({low})" for pin in inputs]
            if kind == "tie":
                pins.append(f".{output}({low})")
            else:
                pins.append(f".{output}()")
            if kind == "flop":
                pins.insert(0, f".CLK({clock})")
            lines.append(f"  {cell} {name}_{kind} ({', '.join(pins)});")
        print(f"add_spares: {name} at {row['x_um']} {row['y_um']} um, flop on {row['leaf_gate']} ({clock})")

    with open(args.output, "w") as output:
        output.write(netlist[:end] + "\n".join(lines) + netlist[end:])
    print(f"add_spares: {len(plan) * len(CLUSTER)} cells written to {args.output}")


if __name__ == "__main__":
    main()
