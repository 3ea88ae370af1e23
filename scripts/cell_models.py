#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in all three Vt flavours."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+)(.*?)^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, type=Path, help="folder of the kit's RVT cell models")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # Read the kit's RVT models, keeping each primitive once
    sources = sorted(args.models.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no RVT models in {args.models}")
    primitives = {}
    modules = {}
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules[name] = match.group(0)
    print(f"cell_models: {len(modules)} cells and {len(primitives)} primitives from {len(sources)} files")

    # Write every cell once for each flavour, and the cells without a function as empty modules
    with args.output.open("w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for flavour in FLAVOURS:
            for name, text in modules.items():
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                output.write(renamed + "\n\n")
            for empty in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
                output.write(f"module {empty}_ASAP7_75t_{flavour};\nendmodule\n\n")
    print(f"cell_models: {args.output} written for flavours {', '.join(FLAVOURS)}")


if __name__ == "__main__":
    main()
