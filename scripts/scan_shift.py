#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched netlist."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 9


def fail(message):
    print(f"scan shift: FAIL: {message}", flush=True)
    sys.exit(1)


def chain_lengths(path):
    if not path.exists():
        fail(f"no chain list {path}")
    lengths = [0] * CHAINS
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not words[0].isdigit() or int(words[0]) >= CHAINS:
            fail(f"{path}:{number} is not a chain number and a flop: {line!r}")
        lengths[int(words[0])] += 1
    empty = [str(chain) for chain, length in enumerate(lengths) if length == 0]
    if empty:
        fail(f"chains {', '.join(empty)} have no flops in {path}")
    return lengths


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
    lengths = chain_lengths(args.chains)
    print(f"scan shift: {sum(lengths)} flops in {CHAINS} chains of {args.chains}", flush=True)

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
    print(f"scan shift: PASS: {CHAINS} chains of {', '.join(str(length) for length in lengths)} flops", flush=True)


if __name__ == "__main__":
    main()
