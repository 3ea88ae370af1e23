#!/usr/bin/env python3
"""Power of a routed layout by unit and by kind of cell, from the sign-off's instance list."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_graph import BUFFER, CLOCK_GATE, FLOP, MACRO, PHYSICAL, Netlist, NetlistError  # noqa: E402

# Units of the plan by the hierarchy that a register's or wrapper's name carries, longest prefix first
PREFIX_UNITS = [
    ("u_front.u_capture.", "capture"),
    ("u_front.u_counter.", "stream position"),
    ("u_front.u_position", "stream position"),
    ("u_front.u_row_schedule.", "row schedule"),
    ("u_front.u_window.", "window"),
    ("u_front.u_decimator.", "decimator"),
    ("u_front.u_half_schedule.", "half schedule"),
    ("u_front.u_full_operands.", "full-resolution filters and operands"),
    ("u_front.u_half_operands.", "half-resolution filters and operands"),
    ("u_front.u_bundle.", "operand bundle"),
    ("u_front.", "front control"),
    ("u_back.g_direction", "multipliers"),
    ("u_back.u_lane_sum.", "lane sums"),
    ("u_back.u_energy_accumulator.", "energy accumulator"),
    ("u_back.u_block_accumulator.", "block accumulator"),
    ("u_back.u_rank.", "rank"),
    ("u_back.u_decision.", "decision"),
    ("u_back.u_result.", "result"),
    ("u_back.", "back control"),
    ("u_regs.", "fabric registers"),
    ("u_core_config.", "core configuration"),
    ("u_error_report.", "counters and error report"),
    ("u_results_counter.", "counters and error report"),
    ("u_stripes_counter.", "counters and error report"),
    ("u_wake.", "wake and reset"),
    ("rst_", "wake and reset"),
    ("u_row_sram", "row schedule"),
    ("u_half_sram", "half schedule"),
    ("u_pe_sram", "energy accumulator"),
    ("u_bs_sram", "block accumulator"),
    ("u_se_sram", "rank"),
]

# Output ports by the unit that drives them
PORT_UNITS = [
    ("out_", "result"),
    ("scan_out", "scan"),
    ("h", "fabric registers"),
]

FRONT = ["capture", "stream position", "row schedule", "window", "decimator", "half schedule",
         "full-resolution filters and operands", "half-resolution filters and operands", "operand bundle", "front control"]
BACK = ["multipliers", "lane sums", "energy accumulator", "block accumulator", "rank", "decision", "result", "back control"]
OTHER = ["fabric registers", "core configuration", "counters and error report", "wake and reset", "scan", "clock tree",
         "unattributed"]
UNITS = FRONT + BACK + OTHER
KINDS = ["flops", "clock buffers", "clock gates", "hold buffers", "repair buffers", "logic"]
REPAIR_NAME = re.compile(r"^(rebuffer|input|output|wire|split|max_length|fanout)\d")
FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "macro_power_mw", "power_mw", "workload_ns", "workload_energy_nj"]


def fail(message):
    print(f"power units: FAIL: {message}", flush=True)
    sys.exit(1)


def prefix_unit(name):
    for prefix, unit in PREFIX_UNITS:
        if name.startswith(prefix):
            return unit
    return None


def port_unit(net, netlist):
    port = net.split("[")[0]
    if netlist.ports.get(port) != "output":
        return None
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return "unattributed"


def read_instances(path):
    if not path.is_file():
        fail(f"no instance list {path}")
    power = {}
    with path.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        wanted = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {', '.join(sorted(wanted))}")
        for number, row in enumerate(reader, 2):
            try:
                power[row["instance"]] = (row["cell"], *(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: power not understood: {row}")
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_figures(path):
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} holds no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def classify(netlist, clock_network):
    """Kind of every cell: flops, clock tree cells, hold and repair buffers, logic; macros and physical cells apart."""
    kinds = {}
    for name, cell in netlist.cells.items():
        if PHYSICAL.match(cell):
            kinds[name] = "physical"
        elif MACRO.match(cell):
            kinds[name] = "macros"
        elif FLOP.match(cell):
            kinds[name] = "flops"
        elif CLOCK_GATE.match(cell):
            kinds[name] = "clock gates"
        elif name in clock_network:
            kinds[name] = "clock buffers"
        elif name.startswith("hold"):
            kinds[name] = "hold buffers"
        elif REPAIR_NAME.match(name) and BUFFER.match(cell):
            kinds[name] = "repair buffers"
        else:
            kinds[name] = "logic"
    return kinds


def gate_units(netlist, kinds, units, clock_sinks):
    """Each clock gate takes the unit that most of the flops below it belong to."""
    below = defaultdict(Counter)
    network = {name for name, kind in kinds.items() if kind in ("clock gates", "clock buffers")}
    for sink, net in clock_sinks.items():
        if kinds[sink] != "flops":
            continue
        for ancestor in netlist.clock_ancestors(net, network):
            if kinds[ancestor] == "clock gates":
                below[ancestor][units[sink]] += 1
                break
    for name, kind in kinds.items():
        if kind != "clock gates":
            continue
        if name == "u_clock_gate.u_cell" or not below[name]:
            units[name] = "clock tree"
        else:
            units[name] = sorted(below[name].items(), key=lambda item: (-item[1], item[0]))[0][0]


def endpoint_unit(name, pin, netlist, kinds, units):
    """Unit of a load pin that ends a data path, or None where the path goes on through the cell."""
    kind = kinds[name]
    if kind == "flops":
        return "scan" if pin == "SE" else units[name]
    if kind == "clock gates":
        return "scan" if pin == "SE" else units[name]
    if kind == "macros":
        return units[name]
    if kind in ("clock buffers", "physical"):
        return units.get(name, "clock tree")
    return None


def attribute_by_loads(netlist, kinds, units):
    """Give each cell without a unit the unit of the nearest path ends that it drives, the most frequent on a tie."""
    todo = {name for name in netlist.cells if name not in units and kinds[name] != "physical"}
    distance = {}
    votes = defaultdict(Counter)

    # Start from every data pin of a flop, clock gate or macro, and every output port
    frontier = []
    for net, (driver, _) in netlist.driver.items():
        if driver not in todo:
            continue
        for name, pin in netlist.loads.get(net, []):
            unit = endpoint_unit(name, pin, netlist, kinds, units)
            if unit is not None:
                votes[driver][unit] += 1
        unit = port_unit(net, netlist)
        if unit is not None:
            votes[driver][unit] += 1
        if votes[driver]:
            frontier.append(driver)

    # Walk back one cell a level, voting with the units just settled
    level = 0
    frontier = sorted(set(frontier))
    while frontier:
        for name in frontier:
            units[name] = sorted(votes[name].items(), key=lambda item: (-item[1], item[0]))[0][0]
            distance[name] = level
            todo.discard(name)
        level += 1
        reached = set()
        for name in frontier:
            for net in netlist.input_nets(name):
                if net in netlist.driver:
                    driver, _ = netlist.driver[net]
                    if driver in todo:
                        votes[driver][units[name]] += 1
                        reached.add(driver)
        frontier = sorted(reached)
    for name in todo:
        units[name] = "unattributed"
    return distance


def milliwatts(value):
    return f"{1e3 * value:.2f}"


def table(header, rows, widths=None):
    widths = widths or [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the layout")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every cell and macro in it")
    parser.add_argument("--instances", required=True, type=Path, help="the sign-off's power/instances.tsv of that layout")
    parser.add_argument("--report", required=True, type=Path, help="the sign-off's report.json of the same run")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the tables' captions")
    parser.add_argument("--output", required=True, type=Path, help="tables in reStructuredText")
    parser.add_argument("--cells", type=Path, help="unit and kind of every cell, tab separated")
    args = parser.parse_args()

    figures = read_figures(args.report)
    power = read_instances(args.instances)
    print(f"power units: reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist, args.lef)
        clock_network, clock_sinks = netlist.clock_network()
    except NetlistError as error:
        fail(str(error))
    print(f"power units: {len(netlist.cells)} instances, {len(clock_network)} clock tree cells, {len(clock_sinks)} clock sinks",
          flush=True)

    # Both lists must name the same cells
    cells_only = sorted(set(netlist.cells) - set(power))
    power_only = sorted(name for name in set(power) - set(netlist.cells) if not PHYSICAL.match(power[name][0]))
    if cells_only or power_only:
        fail(f"the netlist and the instance list differ: {len(cells_only)} only in the netlist (such as {cells_only[:3]}),"
             f" {len(power_only)} only in the list (such as {power_only[:3]})")
    wrong_cell = [name for name, cell in netlist.cells.items() if power[name][0] != cell]
    if wrong_cell:
        fail(f"{len(wrong_cell)} instances have another cell in the instance list, such as {wrong_cell[0]}")

    # Kind by cell and place in the clock network, unit by name, then by the registers each cell drives
    kinds = classify(netlist, clock_network)
    units = {}
    for name, kind in kinds.items():
        if kind == "clock buffers":
            units[name] = "clock tree"
        elif kind in ("flops", "macros") or (kind == "logic" and prefix_unit(name)):
            units[name] = prefix_unit(name) or "unattributed"
    gate_units(netlist, kinds, units, clock_sinks)
    distance = attribute_by_loads(netlist, kinds, units)
    named = sum(1 for name, kind in kinds.items() if kind not in ("physical", "macros", "clock buffers") and prefix_unit(name))
    by_connection = len(distance)
    print(f"power units: {named} cells by name, {by_connection} by the loads they drive", flush=True)

    # Sum power by unit and kind, and the macros by instance
    cells = defaultdict(Counter)
    watts = defaultdict(lambda: defaultdict(float))
    macros = []
    physical_watts = sum(row[4] for name, row in power.items() if name not in kinds)
    for name, kind in kinds.items():
        total = power[name][4]
        if kind == "physical":
            physical_watts += total
            continue
        if kind == "macros":
            macros.append((name, netlist.cells[name], *power[name][1:]))
            continue
        cells[units[name]][kind] += 1
        watts[units[name]][kind] += total
    standard_watts = sum(sum(row.values()) for row in watts.values())
    macro_watts = sum(row[5] for row in macros)
    listed = standard_watts + macro_watts + physical_watts
    added_mw = figures["macro_power_mw"] - 1e3 * macro_watts
    if abs(1e3 * listed + added_mw - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"the list sums to {1e3 * listed:.3f} mW and {added_mw:.3f} mW of macro addition, not the report's {figures['power_mw']:.3f} mW")
    unattributed = sum(cells["unattributed"].values())
    unattributed_watts = sum(watts["unattributed"].values())
    print(f"power units: {1e3 * standard_watts:.3f} mW in standard cells, {1e3 * macro_watts:.3f} mW in the macros' views,"
          f" {unattributed} cells unattributed", flush=True)

    # Write the tables
    lines = []
    lines.append(f".. Tables of {args.run}, written by scripts/power_units.py\n")
    group_rows = [
        ["internal", f"{figures['internal_power_mw']:.2f}"],
        ["switching", f"{figures['switching_power_mw']:.2f}"],
        ["leakage", f"{figures['leakage_power_mw']:.2f}"],
        ["clock network", f"{figures['clock_power_mw']:.2f}"],
        ["sequential", f"{figures['sequential_power_mw']:.2f}"],
        ["combinational", f"{figures['combinational_power_mw']:.2f}"],
        ["macros", f"{figures['macro_power_mw']:.2f}"],
        ["total", f"{figures['power_mw']:.2f}"],
    ]
    lines.append(table(["Group", "mW"], group_rows))
    lines.append("")

    header = ["Unit", "Cells", "Flops", "Clock buffers", "Clock gates", "Hold buffers", "Repair buffers", "Logic", "Total mW",
              "Share"]
    rows = []
    for section, section_units in (("front", FRONT), ("back", BACK), ("other", OTHER)):
        for unit in section_units:
            if not cells[unit]:
                continue
            total = sum(watts[unit].values())
            rows.append([unit, f"{sum(cells[unit].values()):,}", *(milliwatts(watts[unit][kind]) for kind in KINDS),
                         milliwatts(total), f"{100.0 * total / standard_watts:.1f}%"])
        subtotal_units = [unit for unit in section_units if unit not in ("unattributed",)]
        if not any(cells[unit] for unit in subtotal_units):
            continue
        total = sum(sum(watts[unit].values()) for unit in subtotal_units)
        rows.append([f"all of {section}", f"{sum(sum(cells[unit].values()) for unit in subtotal_units):,}",
                     *(milliwatts(sum(watts[unit][kind] for unit in subtotal_units)) for kind in KINDS), milliwatts(total),
                     f"{100.0 * total / standard_watts:.1f}%"])
    rows.append(["standard cells", f"{sum(sum(row.values()) for row in cells.values()):,}",
                 *(milliwatts(sum(watts[unit][kind] for unit in UNITS)) for kind in KINDS), milliwatts(standard_watts), "100.0%"])
    rows.append(["cells of each kind", "", *(f"{sum(cells[unit][kind] for unit in UNITS):,}" for kind in KINDS), "", ""])
    lines.append(table(header, rows))
    lines.append("")

    macro_rows = [[name.split(".")[0], cell, f"{1e3 * internal:.3f}", f"{1e3 * switching:.3f}", f"{1e3 * leakage:.3f}",
                   f"{1e3 * total:.3f}", f"{1e3 * total + added_mw / len(macros):.3f}"]
                  for name, cell, internal, switching, leakage, total in sorted(macros)]
    macro_rows.append(["all", "", f"{1e3 * sum(row[2] for row in macros):.3f}", f"{1e3 * sum(row[3] for row in macros):.3f}",
                       f"{1e3 * sum(row[4] for row in macros):.3f}", f"{1e3 * macro_watts:.3f}", f"{figures['macro_power_mw']:.3f}"])
    lines.append(table(["Macro", "Cell", "Internal mW", "Switching mW", "Leakage mW", "View mW", "With addition mW"], macro_rows))
    lines.append("")
    lines.append(f".. {named} cells by name, {by_connection} by the loads they drive, {unattributed} unattributed"
                 f" ({1e3 * unattributed_watts:.3f} mW); clock buffers and gates {1e3 * sum(watts[unit][kind] for unit in UNITS for kind in ('clock buffers', 'clock gates')):.3f} mW"
                 f" against the report's clock network {figures['clock_power_mw']:.3f} mW")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"power units: tables written to {args.output}", flush=True)

    if args.cells:
        with args.cells.open("w") as stream:
            stream.write("instance\tcell\tkind\tunit\tdistance\ttotal_w\n")
            for name in sorted(kinds):
                stream.write(f"{name}\t{netlist.cells[name]}\t{kinds[name]}\t{units.get(name, '')}\t{distance.get(name, '')}\t{power[name][4]}\n")
        print(f"power units: every cell written to {args.cells}", flush=True)


if __name__ == "__main__":
    main()
