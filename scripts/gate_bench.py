#!/usr/bin/env python3
"""Testbench runs on a layout's netlist, each expected to pass, or at least one expected to fail."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"gate bench: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="Verilog models of the kit's cells")
    parser.add_argument("--source", required=True, type=Path, help="copy of the sources whose testbench and bench list run")
    parser.add_argument("--tests", required=True, nargs="+", help="bench runs by their +test name, or all for every run of the bench list")
    parser.add_argument("--expect", required=True, choices=("pass", "fail"))
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        fail("SIMULATE is not set, so no run can start")
    for path in (args.netlist, args.cells, args.source / "design.json"):
        if not path.exists():
            fail(f"no file {path}")
    runs = json.loads((args.source / "design.json").read_text())["bench"]["plusargs"]
    args.work.mkdir(parents=True, exist_ok=True)
    sources = ["-f", "tb/abraxas_aq_tb.f", str(args.cells.resolve()),
               *sorted(str(path) for path in (ROOT / "sim/macros").glob("*.v")), str(args.netlist.resolve())]

    # Take every run of the bench list for all
    if args.tests == ["all"]:
        args.tests = [word.split("=", 1)[1] for run in runs for word in run.split() if word.startswith("+test=")]

    # Run each named test with its bench list entry and read its verdict
    verdicts = {}
    for test in args.tests:
        entry = next((run for run in runs if f"+test={test}" in run.split()), None)
        if entry is None:
            fail(f"{args.source / 'design.json'} has no run of +test={test}")
        log = args.work / f"{test}.log"
        print(f"gate bench: {test} on {args.netlist.name}", flush=True)
        with log.open("w") as stream:
            status = subprocess.run([*simulate, *sources, "--top", "abraxas_aq_tb", *entry.split()],
                                    cwd=args.source.resolve(), stdout=stream, stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        if status == 0 and re.search(r"^BENCH PASS", text, re.M):
            verdicts[test] = "pass"
        elif re.search(r"^BENCH FAIL", text, re.M):
            verdicts[test] = "fail"
            print("  " + next(line for line in text.splitlines() if line.startswith("BENCH FAIL"))[:240], flush=True)
        else:
            fail(f"{test} ended with neither BENCH PASS nor BENCH FAIL (exit {status}), see {log}")
        print(f"gate bench: {test}: {verdicts[test]}", flush=True)

    failed = [test for test, verdict in verdicts.items() if verdict == "fail"]
    if args.expect == "pass" and failed:
        fail(f"{len(failed)} of {len(verdicts)} runs failed on {args.netlist}: {' '.join(failed)}")
    if args.expect == "fail" and not failed:
        fail(f"every run passed on {args.netlist}, which was expected to fail")
    print(f"gate bench: {len(verdicts) - len(failed)} passed, {len(failed)} failed, as expected ({args.expect})", flush=True)


if __name__ == "__main__":
    main()
