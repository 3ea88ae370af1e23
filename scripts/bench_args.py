#!/usr/bin/env python3
"""Argument file of a testbench run on a design file's sources, with simulation models in place of RTL files."""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"bench args: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, type=Path, help="design file whose bench and RTL files run")
    parser.add_argument("--model", action="append", default=[], type=Path,
                        help="simulation model that takes the place of the RTL file of the same name")
    parser.add_argument("--extra", nargs="*", default=[], help="more sources, such as the cell and macro models")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    if not args.design.is_file():
        fail(f"no design file {args.design}")
    design = json.loads(args.design.read_text())
    bench = design["bench"]
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}

    # Swap each model in for its RTL file
    models = {path.name: path for path in args.model}
    files = [str(models.pop(Path(name).name, name)) for name in design["files"]]
    if models:
        fail(f"{args.design} lists no RTL file named {', '.join(models)}")
    missing = [name for name in [*bench["files"], *files, *args.extra] if not Path(name).is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")

    # Write the bench, its include folders, the RTL, the extras and both clock periods
    lines = [*bench["files"], *(f"+incdir+{folder}" for folder in bench["inc"]), *files, *args.extra,
             f"+period_ns={clocks['clk']}", f"+hclk_period_ns={clocks['hclk']}"]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"bench args: {len(bench['files'])} bench files, {len(files)} RTL files with {len(args.model)} models, "
          f"clk {clocks['clk']} ns, hclk {clocks['hclk']} ns", flush=True)


if __name__ == "__main__":
    main()
