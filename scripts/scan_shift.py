#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 9


def fail(message):
    print(f"scan shift: FAIL: {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    if not path.exists():
        fail(f"no chain list {path}")
    lengths = [0] * CHAINS
    flops = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not words[0].isdigit() or int(words[0]) >= CHAINS:
            fail(f"{path}:{number} is not a chain number and a flop: {line!r}")
        lengths[int(words[0])] += 1
        flops.add(words[1].replace("\\", ""))
    empty = [str(chain) for chain, length in enumerate(lengths) if length == 0]
    if empty:
        fail(f"chains {', '.join(empty)} have no flops in {path}")
    return lengths, flops


def scan_flops(path):
    flops = set()
    for line in path.read_text().splitlines():
        match = re.match(r"\s*SDF\w+\s+(\S+)\s*\(", line)
        if match:
            flops.add(match.group(1).lstrip("\\"))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain list of the flow, one 'chain flop' a line")
    parser.add_argument("--cells", required=True, type=Path, help="simulation models of the kit's cells")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--lanes", type=int, default=4, help="lanes of the top, 2 for the two-lane derivative")
    args = parser.parse_args()

    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        fail("SIMULATE is not set, so the simulation cannot start")
    for path in (args.netlist, args.cells):
        if not path.exists():
            fail(f"no file {path}")
    lengths, chained = read_chains(args.chains)
    flops = scan_flops(args.netlist)
    spares = sum(1 for name in chained if name.startswith("spare_"))
    print(f"scan shift: {sum(lengths)} flops in {CHAINS} chains of {args.chains}" + (f", {spares} of them spare flops" if spares else ""),
          flush=True)

    # Shift every chain at 5 ns on the netlist, with scan_en and scan_mode high
    macros = sorted(str(path) for path in (ROOT / "sim/macros").glob("*.v"))
    plusargs = [f"+length_{chain}={length}" for chain, length in enumerate(lengths)]
    print(f"scan shift: simulating {args.netlist}", flush=True)
    with args.log.open("w") as log:
        status = subprocess.run([*simulate, str(args.cells), *macros, str(args.netlist), "scripts/scan_shift_tb.sv",
                                 "--top", "scan_shift_tb", "-G", f"LANES={args.lanes}",
                                 *plusargs], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = args.log.read_text().splitlines()
    for line in lines:
        if line.startswith("scan shift:"):
            print(line, flush=True)
    if status != 0:
        fail(f"the simulation exited with {status}, see {args.log}")
    if f"scan shift: all {CHAINS} chains shift" not in lines:
        fail(f"the simulation did not report all chains shifting, see {args.log}")

    # Match the chain list with the netlist's scan flops, since a flop stitched into no chain shifts nothing
    unchained = sorted(flops - chained)
    unknown = sorted(chained - flops)
    for name in unchained[:10]:
        print(f"scan shift: {name} is a scan flop of the netlist in no chain", flush=True)
    for name in unknown[:10]:
        print(f"scan shift: {name} is listed in a chain but is no scan flop of the netlist", flush=True)
    if unchained or unknown:
        fail(f"{len(unchained)} of the netlist's {len(flops)} scan flops in no chain, {len(unknown)} listed flops not in the netlist")
    print(f"scan shift: every one of the netlist's {len(flops)} scan flops is in a chain", flush=True)
    print(f"scan shift: PASS: {CHAINS} chains of {', '.join(str(length) for length in lengths)} flops", flush=True)


if __name__ == "__main__":
    main()
