#!/usr/bin/env python3
"""Flops clocked at every edge of the root gate's clock, with no clock gate of their own, and how often they load."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_graph import CLOCK_GATE, FLOP, Netlist, NetlistError  # noqa: E402
from power_units import UNITS, prefix_unit, read_instances, table  # noqa: E402

ROOT_GATE = "u_clock_gate.u_cell"
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# A register keeps its name without the bit index and the synthesized suffix
REGISTER = re.compile(r"(\[\d+\])?(\$_\w+)?$")


def fail(message):
    print(f"ungated flops: FAIL: {message}", flush=True)
    sys.exit(1)


def read_activity(path):
    if not path.is_file():
        fail(f"no activity file {path}")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line[:80]!r}")
        pin = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[pin] = float(match.group(2))
        except ValueError:
            fail(f"{path}:{number}: toggle density not understood: {match.group(2)!r}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the layout")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every cell and macro in it")
    parser.add_argument("--activity", required=True, type=Path, help="the sign-off's activity/activity.tcl of the workload")
    parser.add_argument("--instances", required=True, type=Path, help="the sign-off's power/instances.tsv of the same run")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the tables' captions")
    parser.add_argument("--output", required=True, type=Path, help="tables in reStructuredText")
    parser.add_argument("--registers", type=Path, help="every such register with its toggle rate, tab separated")
    args = parser.parse_args()

    activity = read_activity(args.activity)
    power = read_instances(args.instances)
    print(f"ungated flops: reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist, args.lef)
        network, sinks = netlist.clock_network()
    except NetlistError as error:
        fail(str(error))
    if ROOT_GATE not in netlist.cells:
        fail(f"no root clock gate {ROOT_GATE} in {args.netlist}")
    root_clock = f"{ROOT_GATE}.GCLK"
    if root_clock not in activity or activity[root_clock] <= 0.0:
        fail(f"the activity gives no toggles at {root_clock}")
    edges_per_second = activity[root_clock] / 2.0

    # Sort every flop by the first gate above it
    groups = defaultdict(list)
    for name, net in sinks.items():
        if not FLOP.match(netlist.cells[name]):
            continue
        gates = [cell for cell in netlist.clock_ancestors(net, network) if CLOCK_GATE.match(netlist.cells[cell])]
        if not gates:
            groups["free-running"].append(name)
        elif gates[0] == ROOT_GATE:
            groups["root gate only"].append(name)
        else:
            groups["fine-grain gate"].append(name)
    flops = sum(len(names) for names in groups.values())
    if not groups["root gate only"]:
        fail("no flop hangs on the root gate's tree without a gate of its own, so the tree was not followed")
    print("ungated flops: " + ", ".join(f"{len(groups[key])} {key}" for key in ("root gate only", "fine-grain gate", "free-running")),
          flush=True)

    # Loads of a new value per clock edge, from the toggles of each flop's output
    def rate(name):
        pins = [f"{name}.{pin}" for pin in ("QN", "Q") if f"{name}.{pin}" in activity]
        if not pins:
            fail(f"the activity gives no toggles at the output of {name}")
        return activity[pins[0]] / edges_per_second

    # An ungated flop whose output all but never toggles spends its power on the clock pin: take the median as an edge's cost
    idle = [power[name][1] for name in groups["root gate only"] if rate(name) < 0.001]
    idle_watts = statistics.median(idle) if idle else None

    rows = []
    registers = defaultdict(list)
    for unit in UNITS:
        names = [name for name in groups["root gate only"] if (prefix_unit(name) or "unattributed") == unit]
        if not names:
            continue
        rates = [rate(name) for name in names]
        total = sum(power[name][4] for name in names)
        saving = idle_watts * sum(1.0 - value for value in rates) if idle_watts is not None else 0.0
        rows.append([unit, f"{len(names):,}", f"{100.0 * statistics.mean(rates):.1f}%", f"{100.0 * max(rates):.1f}%",
                     f"{sum(1 for value in rates if value < 0.05):,}", f"{1e3 * total:.3f}", f"{1e3 * saving:.3f}"])
        for name in names:
            registers[(unit, REGISTER.sub("", name))].append(rate(name))
    names = groups["root gate only"]
    rates = [rate(name) for name in names]
    rows.append(["all", f"{len(names):,}", f"{100.0 * statistics.mean(rates):.1f}%", f"{100.0 * max(rates):.1f}%",
                 f"{sum(1 for value in rates if value < 0.05):,}", f"{1e3 * sum(power[name][4] for name in names):.3f}",
                 f"{1e3 * idle_watts * sum(1.0 - value for value in rates):.3f}" if idle_watts is not None else "n/a"])

    lines = [f".. Tables of {args.run}, written by scripts/ungated_flops.py\n"]
    lines.append(table(["Clock of the flop", "Flops"],
                       [[key, f"{len(groups[key]):,}"] for key in ("fine-grain gate", "root gate only", "free-running")]
                       + [["all", f"{flops:,}"]]))
    lines.append("")
    lines.append(table(["Unit", "Flops", "Mean loads", "Highest", "Below 5%", "Flops mW", "Edge bound mW"], rows))
    lines.append("")
    register_rows = [[register, unit, f"{len(values)}", f"{100.0 * statistics.mean(values):.1f}%"]
                     for (unit, register), values in sorted(registers.items(), key=lambda item: (-len(item[1]), item[0]))]
    lines.append(table(["Register", "Unit", "Bits", "Mean loads"], register_rows))
    lines.append("")
    lines.append(f".. Loads are output toggles per edge of {root_clock} ({edges_per_second / 1e6:.2f} M edges a second);"
                 f" the edge bound takes {1e6 * idle_watts if idle_watts else 0.0:.3f} uW a flop, the median internal power of"
                 f" {len(idle)} of these flops whose output toggles at under 0.1% of the edges")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"ungated flops: tables written to {args.output}", flush=True)

    if args.registers:
        with args.registers.open("w") as stream:
            stream.write("flop\tgroup\tunit\tloads_per_edge\ttotal_w\n")
            for key, names in groups.items():
                for name in sorted(names):
                    stream.write(f"{name}\t{key}\t{prefix_unit(name) or 'unattributed'}\t{rate(name):.6f}\t{power[name][4]}\n")
        print(f"ungated flops: every flop written to {args.registers}", flush=True)


if __name__ == "__main__":
    main()
