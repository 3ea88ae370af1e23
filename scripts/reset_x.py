#!/usr/bin/env python3
"""Four-state check that no control output is unknown after both resets."""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PASS_LINE = "reset x: out_valid, hreadyout and hresp known in all"


def fail(message):
    print(f"reset x: FAIL: {message}", flush=True)
    sys.exit(1)


def simulate(name, sources, log, options):
    arguments = shlex.split(os.environ.get("SIMULATE", ""))
    if not arguments:
        fail("SIMULATE is not set, so the simulation cannot start")
    print(f"reset x: simulating the {name}", flush=True)
    with log.open("w") as stream:
        status = subprocess.run([*arguments, *sources, "scripts/reset_x_tb.sv", "--top", "reset_x_tb", *options], cwd=ROOT,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("reset x:"):
            print(f"  {line}", flush=True)
    if status != 0 or not any(line.startswith(PASS_LINE) for line in lines):
        print(f"reset x: the {name} fails, see {log}", flush=True)
        return False
    print(f"reset x: the {name} passes", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-root", type=Path, default=ROOT, help="folder holding the RTL files that design.json lists")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json", help="design file that lists the RTL files")
    parser.add_argument("--period-ns", type=float, default=0.889, help="core clock period")
    parser.add_argument("--lanes", type=int, default=4, help="lanes of the top, 2 for the two-lane derivative")
    parser.add_argument("--netlist", type=Path, help="also simulate this netlist")
    parser.add_argument("--cells", type=Path, help="simulation models of the kit's cells, for the netlist")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    options = ["-G", f"LANES={args.lanes}", f"+clk_period_ns={args.period_ns}"]
    print(f"reset x: core clock at {args.period_ns} ns, RTL files of {args.design}", flush=True)

    # Collect the RTL with the clock gate cell and SRAM models
    files = [args.rtl_root / name for name in json.loads(args.design.read_text())["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        fail(f"missing RTL files: {', '.join(missing)}")
    macros = sorted(str(path) for path in (ROOT / "sim/macros").glob("*.v"))
    cells = sorted(str(path) for path in (ROOT / "sim/cells").glob("*.v"))
    results = [simulate(f"RTL in {args.rtl_root}", [*cells, *macros, *map(str, files)], args.work / "rtl.log", options)]

    # Run the netlist from unknown flop states with the kit's cells
    if args.netlist:
        for path in (args.netlist, args.cells):
            if path is None or not path.exists():
                fail(f"no netlist or cell models: {path}")
        results.append(simulate(f"netlist {args.netlist.name}", [str(args.cells), *macros, str(args.netlist)],
                                args.work / "netlist.log", options))

    if not all(results):
        fail(f"{results.count(False)} of {len(results)} simulations show an unknown control output or did not finish")
    print(f"reset x: PASS: {len(results)} simulations with out_valid, hreadyout and hresp known after both resets", flush=True)


if __name__ == "__main__":
    main()
