#!/usr/bin/env python3
"""Clock edges against accesses of each gated SRAM over the sign-off's power workload, from a run of a layout's netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MONITOR = ROOT / "scripts/sram_gate_monitor.sv"
ROW_BUFFERS = ("u_row_sram0.u_macro", "u_row_sram1.u_macro", "u_row_sram2.u_macro", "u_row_sram3.u_macro")
GATED = {
    "u_half_sram0.u_macro": "u_half_clock_gate0.u_cell",
    "u_half_sram1.u_macro": "u_half_clock_gate1.u_cell",
    "u_pe_sram.u_macro": "u_pe_clock_gate.u_cell",
    "u_bs_sram.u_macro": "u_bs_clock_gate.u_cell",
    "u_se_sram.u_macro": "u_se_clock_gate.u_cell",
}
COUNTS = ("edges", "accesses", "unknown_edges", "unknown_accesses", "unknown_in_reset")


def say(message):
    print(f"sram gate: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def read_config(path, seen=None):
    """The power table of a sign-off configuration and of the files it includes."""
    seen = seen or set()
    if path in seen:
        return {}
    seen.add(path)
    if not path.is_file():
        fail(f"no file {path}")
    with path.open("rb") as stream:
        config = tomllib.load(stream)
    power = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        power.update(read_config(ROOT / include, seen))
    power.update(config.get("power", {}))
    return power


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def workload_run(power, runs):
    """The bench run whose activity the sign-off's power takes: the named one, else the one named *workload*, else the first."""
    wanted = power.get("workload")
    if wanted:
        plusargs = [word for word in wanted.split() if word.startswith("+")]
        names = {token for word in wanted.split() if not word.startswith("+") for token in word.split(",")}
        if not names:
            return plusargs
        for entry in runs:
            if names <= set(run_name(entry).split(",")):
                return entry.split() + [word for word in plusargs if word not in entry.split()]
        fail(f"the bench has no run {wanted!r}, which the sign-off's power names")
    for entry in runs:
        if "workload" in run_name(entry):
            return entry.split()
    return runs[0].split()


def simulate(arguments, log, cwd):
    with log.open("w") as stream:
        return subprocess.run(arguments, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def read_run(log, status):
    """Counts by macro, window ends and figures of a monitor run, and whether the bench passed."""
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    counts = {}
    for line in lines:
        match = re.match(r"SRAM GATE (\S+) edges (\d+) accesses (\d+) unknown_edges (\d+) unknown_accesses (\d+) "
                         r"unknown_in_reset (\d+)$", line)
        if match:
            counts[match.group(1)] = dict(zip(COUNTS, map(int, match.groups()[1:])))
    marks = {}
    for name in ("WINDOW OPEN", "WINDOW CLOSED", "RESET RELEASED", "RUN END", "CORE EDGES"):
        match = re.search(rf"^SRAM GATE {name} ([-0-9.]+)$", text, re.M)
        if match:
            marks[name] = float(match.group(1))
    figures = {match.group(1): float(match.group(2)) for match in re.finditer(r"^FIGURE (\w+) ([-0-9.]+)$", text, re.M)}
    passed = status == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    return counts, marks, figures, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="simulation models of the kit's cells")
    parser.add_argument("--source", required=True, type=Path, help="copy of the sources whose testbench and bench list run")
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration, whose power table names the run")
    parser.add_argument("--work", required=True, type=Path, help="folder for logs and the summary")
    parser.add_argument("--period-ns", type=float, help="core clock period, if not the design file's first clock")
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.source = args.source.resolve()

    # Check the inputs
    simulator = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulator:
        fail("SIMULATE is not set, so no run can start")
    for path in (args.netlist, args.cells, args.source / "design.json", MONITOR):
        if not path.is_file():
            fail(f"no file {path}")
    design = json.loads((args.source / "design.json").read_text())
    power = read_config(args.config.resolve())
    netlist_text = args.netlist.read_text(errors="replace")
    missing = [gate for gate in GATED.values() if f"\\{gate} " not in netlist_text]
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "summary.txt").unlink(missing_ok=True)

    # Take the sign-off's power run and window
    plusargs = workload_run(power, design["bench"]["plusargs"])
    period_ns = args.period_ns or design["clocks"][0]["period_ns"]
    plusargs += [f"+period_ns={period_ns}"]
    window = {end: power.get(key) for end, key in (("from", "from_ns"), ("to", "to_ns"))}
    sources = ["-f", "tb/abraxas_aq_tb.f", str(args.cells.resolve()),
               *sorted(str(path) for path in (ROOT / "sim/macros").glob("*.v")), str(args.netlist.resolve()), str(MONITOR)]
    command = [*simulator, *sources, "--top", "sram_gate_monitor", *plusargs]
    say(f"netlist {args.netlist}, run {run_name(' '.join(plusargs))}")

    # Resolve a window end named by a figure from a first run
    if any(isinstance(value, str) for value in window.values()):
        log = args.work / "figures.log"
        say(f"first run for the figures {', '.join(str(value) for value in window.values() if isinstance(value, str))}")
        _, _, figures, passed = read_run(log, simulate(command, log, args.source))
        if not passed:
            fail(f"the first run did not pass, see {log}")
        for end, value in window.items():
            if isinstance(value, str):
                if value not in figures:
                    fail(f"the run printed no FIGURE {value}, which the power window names")
                window[end] = figures[value]
    window_args = [f"+window_from_ns={window['from']}"] if window["from"] is not None else []
    window_args += [f"+window_to_ns={window['to']}"] if window["to"] is not None else []
    say(f"window from {window['from'] or 0.0} ns to {str(window['to']) + ' ns' if window['to'] is not None else 'the end of the run'}")

    # Count edges and accesses over the window
    log = args.work / "count.log"
    status = simulate([*command, *window_args], log, args.source)
    counts, marks, _, passed = read_run(log, status)
    if not passed:
        fail(f"the run did not end with BENCH PASS (exit {status}), see {log}")
    for mark in ("WINDOW OPEN", "WINDOW CLOSED", "RESET RELEASED"):
        if mark not in marks:
            fail(f"the run printed no SRAM GATE {mark} line, see {log}")
    if window["to"] is not None and marks["WINDOW CLOSED"] + 1e-3 < window["to"]:
        fail(f"the window closed at {marks['WINDOW CLOSED']:.3f} ns, before its end at {window['to']} ns")
    unread = [name for name in (*ROW_BUFFERS, *GATED) if name not in counts]
    if unread:
        fail(f"no counts of {', '.join(unread)} in {log}")
    if not marks.get("CORE EDGES"):
        fail(f"no core clock edge was counted in the window, see {log}")

    # Judge each gated macro and report the row buffers beside them
    lines = [f"Netlist {args.netlist.name}, run {run_name(' '.join(plusargs))}, window {marks['WINDOW OPEN']:.3f} to "
             f"{marks['WINDOW CLOSED']:.3f} ns, {marks['CORE EDGES']:.0f} core clock edges, core reset first released "
             f"at {marks['RESET RELEASED']:.3f} ns.",
             f"{'macro':24s}{'gate':28s}{'edges':>8s}{'accesses':>10s}{'unknown':>9s}{'in reset':>10s}  verdict"]
    failed = [f"{args.netlist.name} has no clock gate cell {', '.join(missing)}"] if missing else []
    for name in (*ROW_BUFFERS, *GATED):
        count = counts[name]
        unknown = count["unknown_edges"] + count["unknown_accesses"]
        if name in GATED:
            problems = []
            if count["edges"] != count["accesses"]:
                problems.append(f"{count['edges']} edges for {count['accesses']} accesses")
            if unknown:
                problems.append(f"{unknown} unknown clock levels or enables after reset")
            verdict = "; ".join(problems) or "equal"
            if problems:
                failed.append(f"{name} {verdict}")
        else:
            verdict = "ungated, reported"
        lines.append(f"{name:24s}{GATED.get(name, '-'):28s}{count['edges']:8d}{count['accesses']:10d}{unknown:9d}"
                     f"{count['unknown_in_reset']:10d}  {verdict}")
    text = "\n".join(lines)
    print(text, flush=True)
    (args.work / "summary.txt").write_text(text + "\n")
    if failed:
        fail("; ".join(failed))
    say(f"PASS: each of the {len(GATED)} gated macros has exactly one clock edge for each access")


if __name__ == "__main__":
    main()
