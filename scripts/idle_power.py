#!/usr/bin/env python3
"""Idle to full-load ratio of standard-cell power, from testbench runs on a layout's netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WINDOWS = {
    "load": ("workload", "load_start_ns", "load_end_ns"),
    "quiet": ("idle", "idle_quiet_start_ns", "idle_quiet_end_ns"),
    "commit": ("idle", "idle_start_ns", "idle_end_ns"),
}
IDLE_WINDOWS = ("quiet", "commit")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print(f"idle power: FAIL: {message}", flush=True)
    sys.exit(1)


def command(variable):
    text = os.environ.get(variable, "")
    if not text:
        fail(f"{variable} is not set, so the run cannot start")
    return shlex.split(text)


def run(arguments, log, environment=None, cwd=ROOT):
    with log.open("w") as stream:
        result = subprocess.run(arguments, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})})
    return result.returncode


def bench_plusargs(test, source, period_ns):
    bench = json.loads((source / "design.json").read_text())["bench"]
    for entry in bench["plusargs"]:
        if f"+test={test}" in entry.split():
            return entry.split() + ([f"+period_ns={period_ns}"] if period_ns else [])
    fail(f"design.json has no run of +test={test}")


def simulation_sources(netlist, cells):
    return ["-f", "tb/abraxas_aq_tb.f", str(cells), *sorted(str(path) for path in (ROOT / "sim/macros").glob("*.v")),
            str(netlist)]


def read_marks(log):
    marks = {}
    lines = log.read_text().splitlines()
    for line in lines:
        match = re.match(r"FIGURE (\w+) ([-0-9.]+)$", line)
        if match:
            marks[match.group(1)] = float(match.group(2))
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the run in {log} did not pass")
    return marks


def standard_cell_power(report):
    power = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            power[words[0]] = float(words[4])
    missing = [group for group in GROUPS if group not in power]
    if missing:
        fail(f"{report} has no line for {', '.join(missing)}")
    return power["Total"] - power["Macro"] - power["Pad"], power


def judge(reports, limit_pct, summary, source, release11_pct=None):
    cells = {window: standard_cell_power(reports / f"{window}.power.rpt") for window in WINDOWS}
    load = cells["load"][0]
    if load <= 0.0:
        fail("standard-cell power of the load window is not positive")
    lines = [f"{'window':8s}{'cells mW':>10s}{'sequential':>12s}{'combinational':>15s}{'clock':>8s}{'macros, left out':>18s}{'of load':>9s}"]
    failed = []
    for window in WINDOWS:
        power, groups = cells[window]
        ratio = 100.0 * power / load
        lines.append(f"{window:8s}{1e3 * power:10.4f}{1e3 * groups['Sequential']:12.4f}{1e3 * groups['Combinational']:15.4f}"
                     f"{1e3 * groups['Clock']:8.4f}{1e3 * groups['Macro']:18.4f}{ratio:8.1f}%")
        if window in IDLE_WINDOWS and ratio > limit_pct:
            failed.append(f"{window} window at {ratio:.1f}% of load")
    if release11_pct:
        lines.append("Idle windows of load beside release 1.1's: " + ", ".join(
            f"{window} {100.0 * cells[window][0] / load:.1f}% against {figure:.1f}%" for window, figure in zip(IDLE_WINDOWS, release11_pct)))
    text = "\n".join([source, *lines])
    print(text, flush=True)
    summary.write_text(text + "\n")
    if failed:
        fail(f"{'; '.join(failed)}, above the {limit_pct:g}% limit")
    print(f"idle power: PASS: both idle windows within {limit_pct:g}% of the load window", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, help="layout database of the netlist")
    parser.add_argument("--netlist", type=Path, help="netlist written from that database")
    parser.add_argument("--spef", type=Path, help="parasitics of a routed database; else estimated from placement")
    parser.add_argument("--work", required=True, type=Path, help="folder for logs, dumps and reports")
    parser.add_argument("--cells", type=Path, help="simulation models of the kit's cells")
    parser.add_argument("--libs", help="Liberty files of the typical corner, space separated")
    parser.add_argument("--set-rc", type=Path, help="the platform's wire RC script")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/abraxas_aq_func.sdc")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--source", type=Path, default=ROOT, help="copy of the sources whose testbench and bench list run")
    parser.add_argument("--period-ns", type=float, help="core clock period of the bench runs, if not the bench's own")
    parser.add_argument("--release11-pct", nargs=2, type=float, metavar=("QUIET", "COMMIT"),
                        help="release 1.1's idle windows in percent of its load window, to print beside these")
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.source = args.source.resolve()
    reports = args.work / "reports"

    for name in ("odb", "netlist", "cells", "libs", "set_rc"):
        if not getattr(args, name):
            fail(f"--{name.replace('_', '-')} is required")
    for path in (args.odb, args.netlist, args.cells, args.spef):
        if path is not None and not path.exists():
            fail(f"no file {path}")
    simulate = command("SIMULATE")
    layout = command("LAYOUT_SCRIPT")
    power_script = command("POWER_SCRIPT")
    reports.mkdir(parents=True, exist_ok=True)
    for window in WINDOWS:
        (reports / f"{window}.power.rpt").unlink(missing_ok=True)
    sources = simulation_sources(args.netlist.resolve(), args.cells.resolve())
    print(f"idle power: netlist {args.netlist} of {args.odb}", flush=True)

    # Run each bench test on the netlist for its marks
    marks = {}
    for test in sorted({test for test, _, _ in WINDOWS.values()}):
        log = args.work / f"{test}.log"
        print(f"idle power: bench run {test} on the netlist", flush=True)
        status = run([*simulate, *sources, "--top", "abraxas_aq_tb", *bench_plusargs(test, args.source, args.period_ns)], log,
                     cwd=args.source)
        if status != 0:
            fail(f"bench run {test} exited with {status}, see {log}")
        marks[test] = read_marks(log)

    # Dump the block's nets over each window
    dumps = []
    for window, (test, start, end) in WINDOWS.items():
        if start not in marks[test] or end not in marks[test]:
            fail(f"bench run {test} printed no FIGURE {start} or {end}")
        from_ns, to_ns = marks[test][start], marks[test][end]
        vcd = args.work / f"{window}.vcd"
        log = args.work / f"{window}.dump.log"
        print(f"idle power: {window} window, {test} run from {from_ns:.1f} to {to_ns:.1f} ns", flush=True)
        status = run([*simulate, *sources, str(ROOT / "scripts/power_window.sv"), "--top", "power_window",
                      *bench_plusargs(test, args.source, args.period_ns),
                      f"+window_from_ns={from_ns}", f"+window_to_ns={to_ns}", f"+window_dump={vcd}"], log, cwd=args.source)
        if status != 0 or not vcd.exists():
            fail(f"the dump of the {window} window failed, see {log}")
        dumps += [window, str(vcd)]

    # Report the power of each window at the typical corner
    print(f"idle power: power of {len(WINDOWS)} windows on {args.odb.name} at the typical corner", flush=True)
    log = args.work / "power.log"
    status = run([*layout, *power_script], log,
                 {"POWER_LIBS": args.libs, "ODB": str(args.odb.resolve()), "SDC": str(args.sdc.resolve()),
                  "SPEF": str(args.spef.resolve()) if args.spef else "", "SET_RC_TCL": str(args.set_rc),
                  "WINDOWS": " ".join(dumps), "SCOPE": "power_window/bench/dut", "REPORT_DIR": str(reports)})
    for window, vcd in zip(dumps[::2], dumps[1::2]):
        Path(vcd).unlink()
    if status != 0:
        fail(f"power analysis exited with {status}, see {log}")
    parasitics = f"parasitics from {args.spef.name}" if args.spef else "parasitics estimated from placement"
    source = (f"Netlist {args.netlist.name} of {args.odb.name}, bench runs {' and '.join(sorted(marks))}, typical corner (TT libraries),"
              f" {parasitics}. An estimate, since the SRAM views are typical only.")
    judge(reports, args.limit_pct, args.work / "summary.txt", source, args.release11_pct)


if __name__ == "__main__":
    main()
