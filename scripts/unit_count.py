#!/usr/bin/env python3
"""Cell count by unit."""

import argparse
import re
import sys
from pathlib import Path

UNITS = [
    "window and control",
    "filters and operands",
    "multipliers",
    "lane sums and accumulators",
    "log2",
    "rank",
    "decision",
    "other pipeline registers",
    "registers and crossings",
    "gates and resets",
]

# Unit of each module's own cells, by the module's name in the RTL
MODULE_UNITS = {
    "aq_capture": "window and control",
    "aq_stream_counter": "window and control",
    "aq_row_schedule": "window and control",
    "aq_half_schedule": "window and control",
    "aq_position_stage": "window and control",
    "aq_window": "window and control",
    "aq_bundle_register": "window and control",
    "aq_decimator": "filters and operands",
    "aq_full_operands": "filters and operands",
    "aq_half_operands": "filters and operands",
    "aq_filter": "filters and operands",
    "aq_second_difference": "filters and operands",
    "aq_operand": "filters and operands",
    "aq_multiplier": "multipliers",
    "aq_lane_sum": "lane sums and accumulators",
    "aq_energy_accumulator": "lane sums and accumulators",
    "aq_block_accumulator": "lane sums and accumulators",
    "aq_log2": "log2",
    "aq_rank": "rank",
    "aq_sort4": "rank",
    "aq_merge": "rank",
    "aq_compare_exchange": "rank",
    "aq_decision": "decision",
    "aq_result": "decision",
    "aq_front": "other pipeline registers",
    "aq_back": "other pipeline registers",
    "aq_ahb_regs": "registers and crossings",
    "aq_commit_fabric": "registers and crossings",
    "aq_core_config": "registers and crossings",
    "aq_error_flag": "registers and crossings",
    "aq_error_report": "registers and crossings",
    "aq_gray_counter": "registers and crossings",
    "aq_gray_sync": "registers and crossings",
    "aq_gray_to_binary": "registers and crossings",
    "aq_sync": "registers and crossings",
    "abraxas_aq": "gates and resets",
    "abraxas_aq_l2": "gates and resets",
    "aq_clock_gate": "gates and resets",
    "aq_wake": "gates and resets",
    "aq_sram_256x64": "window and control",
    "aq_sram_128x64": "lane sums and accumulators",
    "aq_sram_64x256": "lane sums and accumulators",
}

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fakeram")
WHOLE = "design hierarchy"
SECTION = re.compile(r"^=== (.+) ===$")
PORTS = re.compile(r"^\s*\d+\s+- port(s| bits)$")
CELLS = re.compile(r"^\s*(\d+)\s+[\d.]+ cells$")
SUBMODULES = re.compile(r"^\s*(\d+)\s+- submodules$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s{3}(\S+)$")
CELL = re.compile(r"^\s*(\d+)\s+[\d.]+\s{3}(\S+)$")
AREA = re.compile(r"^\s*(Chip area for (top )?module|of which used for sequential elements)")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"unit count: FAIL: {message}", flush=True)
    sys.exit(1)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$v?\d+)*$", "", module)


def read_report(path):
    if not path.is_file():
        fail(f"no cell usage report {path}")
    print(f"unit count: reading {path}", flush=True)

    # Read each module's section: its cells by library name and its submodules by count
    modules = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = SECTION.match(line)
        if match:
            current = {"cells": None, "submodules": None, "library": {}, "children": {}}
            modules[match.group(1)] = current
            continue
        if current is None:
            fail(f"{path}:{number}: text before the first section: {line.strip()!r}")
        if PORTS.match(line) or AREA.match(line):
            continue
        if match := CELLS.match(line):
            current["cells"] = int(match.group(1))
        elif match := SUBMODULES.match(line):
            current["submodules"] = int(match.group(1))
        elif match := SUBMODULE.match(line):
            current["children"][match.group(2)] = current["children"].get(match.group(2), 0) + int(match.group(1))
        elif match := CELL.match(line):
            current["library"][match.group(2)] = current["library"].get(match.group(2), 0) + int(match.group(1))
        else:
            fail(f"{path}:{number}: line not understood: {line.strip()!r}")

    # Check each section's sums against its own totals, but for the design total, which lists only the macros
    for name, module in modules.items():
        if module["cells"] is None:
            fail(f"{path}: section {name} states no cell count")
        if name != WHOLE and sum(module["library"].values()) != module["cells"]:
            fail(f"{path}: section {name} lists {sum(module['library'].values())} cells but states {module['cells']}")
        if module["submodules"] is not None and sum(module["children"].values()) != module["submodules"]:
            fail(f"{path}: section {name} lists {sum(module['children'].values())} submodules but states {module['submodules']}")
    return modules


def split(library):
    cells = sum(count for cell, count in library.items() if not MACRO.match(cell))
    registers = sum(count for cell, count in library.items() if REGISTER.match(cell))
    macros = sum(count for cell, count in library.items() if MACRO.match(cell))
    return cells, registers, macros


def count_units(modules, top):
    if top not in modules:
        fail(f"the report has no section for the top {top}")
    units = {unit: [0, 0] for unit in UNITS}
    totals = [0, 0, 0]
    unmatched = []

    # Walk the tree from the top, each module once for every place it is instantiated
    def walk(name, path, copies):
        if name not in modules:
            fail(f"{path} instantiates {name}, which has no section of its own")
        module = modules[name]
        unit = MODULE_UNITS.get(base_name(name))
        cells, registers, macros = split(module["library"])
        if unit is None:
            unmatched.append(f"{path} ({name}, {cells} cells)")
        else:
            units[unit][0] += copies * cells
            units[unit][1] += copies * registers
        totals[0] += copies * cells
        totals[1] += copies * registers
        totals[2] += copies * macros
        for child, count in module["children"].items():
            walk(child, f"{path}/{base_name(child)}", copies * count)

    walk(top, top, 1)
    if unmatched:
        for entry in unmatched:
            print(f"unit count: no unit for {entry}", flush=True)
        fail(f"no unit for {plural(len(unmatched), 'module')}")

    # Compare the walk with the report's own total of the whole design
    whole = modules.get(WHOLE)
    if whole is not None:
        walked = totals[0] + totals[2]
        if walked != whole["cells"]:
            fail(f"the tree from {top} holds {walked} cells, the report's design total is {whole['cells']}")
    return units, totals


def count_flat(path):
    if not path.is_file():
        fail(f"no flat netlist {path}")
    print(f"unit count: reading {path}", flush=True)

    # Count the instances of library cells in the one module of the netlist
    text = path.read_text()
    defined = set(re.findall(r"^\s*module\s+([\w$]+)", text, re.MULTILINE))
    if not defined:
        fail(f"{path} defines no module")
    if len(defined) > 1:
        fail(f"{path} holds {len(defined)} modules, not one flat netlist")
    library = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in VERILOG_WORDS:
            library[match.group(1)] = library.get(match.group(1), 0) + 1
    if not library:
        fail(f"{path} has no cell instances")
    return split(library)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(text).rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path, help="cell usage by module of the synthesis with kept levels")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--flat", type=Path, help="netlist of the flow's flat synthesis, for its totals")
    parser.add_argument("--output", type=Path, help="file for the table")
    args = parser.parse_args()

    # Count the kept levels by unit
    modules = read_report(args.report)
    units, totals = count_units(modules, args.top)
    print(f"unit count: {args.top}, {len(modules) - (WHOLE in modules)} module sections, "
          f"{totals[0]} cells, {totals[1]} registers, {plural(totals[2], 'macro')} left out", flush=True)
    rows = [[unit, f"{cells:,}", f"{registers:,}"] for unit, (cells, registers) in units.items()]
    rows.append(["total", f"{totals[0]:,}", f"{totals[1]:,}"])
    text = table(rows, ["Unit", "Cells", "Registers"])

    # Add the flat totals
    if args.flat:
        cells, registers, macros = count_flat(args.flat)
        print(f"unit count: flat netlist {cells} cells, {registers} registers, {plural(macros, 'macro')} left out", flush=True)
        flat_rows = [["kept levels", f"{totals[0]:,}", f"{totals[1]:,}"], ["flat (the flow's netlist)", f"{cells:,}", f"{registers:,}"]]
        text += "\n\n" + table(flat_rows, ["Synthesis", "Cells", "Registers"])

    print(text, flush=True)
    if args.output:
        args.output.write_text(text + "\n")
        print(f"unit count: table in {args.output}", flush=True)


if __name__ == "__main__":
    main()
