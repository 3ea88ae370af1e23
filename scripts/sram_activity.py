#!/usr/bin/env python3
"""Clock edges and accesses of each SRAM over the sign-off's workload, and what a gate in front of each would save."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_units import read_instances, table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MACROS = {
    "u_row_sram0": ("fakeram_256x64", 1.0, None),
    "u_row_sram1": ("fakeram_256x64", 1.0, None),
    "u_row_sram2": ("fakeram_256x64", 1.0, None),
    "u_row_sram3": ("fakeram_256x64", 1.0, None),
    "u_half_sram0": ("fakeram_256x64", 3.0 / 8.0, 1.9),
    "u_half_sram1": ("fakeram_256x64", 3.0 / 8.0, 1.9),
    "u_pe_sram": ("fakeram7_128x64", 7.0 / 8.0, 0.4),
    "u_bs_sram": ("fakeram7_64x256", 1.0 / 2.0, 1.5),
    "u_se_sram": ("fakeram7_64x256", 7.0 / 64.0, 2.7),
}
PLAN_DUTY = {1.0: "1", 3.0 / 8.0: "3/8", 7.0 / 8.0: "7/8", 1.0 / 2.0: "1/2", 7.0 / 64.0: "7/64"}
COUNT = re.compile(r"^sram activity: (\w+) edges (\d+) reads (\d+) writes (\d+) unknown (\d+)$")
FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.]+)$")


def fail(message):
    print(f"sram activity: FAIL: {message}", flush=True)
    sys.exit(1)


def clock_edge_energy(path):
    """Energy of one rising and one falling edge at the clock pin, in pJ."""
    if not path.is_file():
        fail(f"no Liberty file {path}")
    text = path.read_text()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{path} does not state its load in pF and voltage in V, so its energy unit is not pJ")
    match = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S)
    if not match:
        fail(f"{path} has no clk pin")
    energy = 0.0
    for edge in ("rise_power", "fall_power"):
        found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", match.group(1), re.S)
        if not found:
            fail(f"{path}: the clk pin has no internal {edge} table")
        values = [float(value) for value in found.group(1).split(",")]
        energy += sum(values) / len(values)
    return energy


def read_marks(path):
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} holds no figures")
    for name in ("workload_ns", "bench_load_start_ns", "bench_load_end_ns", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} lacks the figure {name}")
    return figures


def simulate(simulate_command, source, work, name, window):
    """One run of the workload with the counting harness, counting from and to the given times."""
    rtl = [source / "rtl/aq_pkg.sv", *sorted(path for path in (source / "rtl").glob("*.sv") if path.name != "aq_pkg.sv")]
    arguments = [*simulate_command, "-f", "tb/abraxas_aq_tb.f", str(ROOT / "sim/cells/ICGx1_ASAP7_75t_L.v"),
                 *sorted(str(path) for path in (ROOT / "sim/macros").glob("*.v")), *(str(path) for path in rtl),
                 str(ROOT / "scripts/sram_activity.sv"), "--top", "sram_activity", "+test=workload", "+seed=1",
                 "+period_ns=0.889", f"+count_from_ns={window[0]}", f"+count_to_ns={window[1]}"]
    log = work / f"{name}.log"
    print(f"sram activity: {name} run, counting from {window[0]:.3f} to {window[1]:.3f} ns", flush=True)
    with log.open("w") as stream:
        status = subprocess.run(arguments, cwd=source, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    if status != 0 or "BENCH PASS" not in lines:
        fail(f"the {name} run did not pass (exit {status}), see {log}")
    counts = {}
    marks = {}
    for line in lines:
        if match := COUNT.match(line):
            counts[match.group(1)] = [int(match.group(index)) for index in range(2, 6)]
        elif match := FIGURE.match(line):
            marks[match.group(1)] = float(match.group(2))
    missing = [macro for macro in MACROS if macro not in counts]
    if missing:
        fail(f"the {name} run printed no count of {', '.join(missing)}, see {log}")
    return counts, marks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, type=Path, help="copy of the sources whose RTL and testbench run")
    parser.add_argument("--report", required=True, type=Path, help="the sign-off's report.json of the layout's power")
    parser.add_argument("--instances", required=True, type=Path, help="the sign-off's power/instances.tsv of the same run")
    parser.add_argument("--libs", required=True, nargs="+", type=Path, help="Liberty files of the three SRAM macros")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the tables' captions")
    parser.add_argument("--work", required=True, type=Path, help="folder for the simulation logs")
    parser.add_argument("--output", required=True, type=Path, help="tables in reStructuredText")
    args = parser.parse_args()

    if not os.environ.get("SIMULATE"):
        fail("SIMULATE is not set, so the runs cannot start")
    if not (args.source / "tb/abraxas_aq_tb.f").is_file():
        fail(f"{args.source} holds no testbench list tb/abraxas_aq_tb.f")
    figures = read_marks(args.report)
    power = read_instances(args.instances)
    energy = {}
    for path in args.libs:
        energy[path.stem] = clock_edge_energy(path)
    missing = sorted({cell for cell, _, _ in MACROS.values()} - set(energy))
    if missing:
        fail(f"no Liberty file of {', '.join(missing)}")
    args.work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(os.environ["SIMULATE"])

    # Count over the power's whole run, which must be the sign-off's
    workload_ns = figures["workload_ns"]
    whole, marks = simulate(command, args.source.resolve(), args.work.resolve(), "workload", (0.0, workload_ns))
    for name in ("load_start_ns", "load_end_ns"):
        if abs(marks.get(name, -1.0) - figures[f"bench_{name}"]) > 0.001:
            fail(f"the run's {name} {marks.get(name)} differs from the sign-off's {figures[f'bench_{name}']}")
    beats = whole["u_row_sram0"][1] + whole["u_row_sram0"][2]
    if beats == 0:
        fail("row buffer 0 took no access in the run")

    # Edges and accesses of each macro, and the power of its idle edges
    activity_rows = []
    saving_rows = []
    total_saving = 0.0
    total_plan = 0.0
    for macro, (cell, duty, plan_saving) in MACROS.items():
        edges, reads, writes, unknown = whole[macro]
        accesses = reads + writes
        idle = edges - accesses
        listed = 1e3 * power[f"{macro}.u_macro"][1]
        clock_mw = edges * energy[cell] / workload_ns
        idle_mw = idle * energy[cell] / workload_ns
        activity_rows.append([macro, f"{edges:,}", f"{reads:,}", f"{writes:,}", f"{unknown}", f"{idle:,}",
                              f"{100.0 * accesses / edges:.1f}%", f"{accesses / beats:.4f}", PLAN_DUTY[duty]])
        if plan_saving is not None:
            total_saving += idle_mw
            total_plan += plan_saving
            saving_rows.append([macro, cell, f"{energy[cell]:.3f}", f"{clock_mw:.3f}", f"{listed:.3f}", f"{idle:,}",
                                f"{idle_mw:.2f}", f"{plan_saving:.2f}"])
    saving_rows.append(["five gated", "", "", "", "", "", f"{total_saving:.2f}", f"{total_plan:.2f}"])

    lines = [f".. Tables of {args.run}, written by scripts/sram_activity.py\n"]
    lines.append(table(["Macro", "Clock edges", "Reads", "Writes", "Unknown", "Idle edges", "Edges with access",
                        "Accesses a beat", "Plan"], activity_rows))
    lines.append("")
    lines.append(table(["Macro", "Cell", "Edge pJ", "Clock pin mW", "Listed internal mW", "Idle edges", "Saving mW",
                        "Plan mW"], saving_rows))
    lines.append("")
    lines.append(f".. Counted over 0 to {workload_ns:.3f} ns of +test=workload +seed=1 at 0.889 ns, {beats:,} beats")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"sram activity: gating the five saves {total_saving:.2f} mW of idle clock edges (plan {total_plan:.2f} mW)", flush=True)
    print(f"sram activity: tables written to {args.output}", flush=True)


if __name__ == "__main__":
    main()
