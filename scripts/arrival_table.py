#!/usr/bin/env python3
"""Clock arrival at each SRAM clock pin, one column a corner, from the timing script's lists."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_units import table  # noqa: E402

COLUMNS = ["macro", "corner", "arrival_ps", "slew_ps", "stages", "path"]


def fail(message):
    print(f"arrival table: FAIL: {message}", flush=True)
    sys.exit(1)


def read_corner(path):
    if not path.is_file():
        fail(f"no arrival list {path}")
    with path.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path} has the columns {reader.fieldnames}, not {COLUMNS}")
        rows = list(reader)
    corners = {row["corner"] for row in rows}
    if len(rows) != 9 or len(corners) != 1:
        fail(f"{path} lists {len(rows)} macros at {len(corners)} corners, nine at one expected")
    return corners.pop(), {row["macro"].split(".")[0]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", required=True, nargs="+", type=Path, help="one list a corner")
    parser.add_argument("--run", required=True, help="name of the layout, for the table's caption")
    parser.add_argument("--output", required=True, type=Path, help="table in reStructuredText")
    args = parser.parse_args()

    corners = [read_corner(path) for path in args.arrivals]
    macros = sorted(corners[0][1])
    for name, rows in corners[1:]:
        if sorted(rows) != macros:
            fail(f"the {name} list names other macros than the {corners[0][0]} list")
    header = ["Macro", *(f"{name} ps" for name, _ in corners), *(f"{name} slew ps" for name, _ in corners), "Stages", "Fed from"]
    rows = []
    for macro in macros:
        first = corners[0][1][macro]
        rows.append([macro, *(rows_of[macro]["arrival_ps"] for _, rows_of in corners),
                     *(rows_of[macro]["slew_ps"] for _, rows_of in corners), first["stages"], first["path"].split(" > ")[-2]])
    for name, rows_of in corners:
        values = [float(row["arrival_ps"]) for row in rows_of.values()]
        print(f"arrival table: {name} from {min(values):.1f} to {max(values):.1f} ps, spread {max(values) - min(values):.1f} ps",
              flush=True)
    lines = [f".. Table of {args.run}, written by scripts/arrival_table.py\n", table(header, rows)]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"arrival table: written to {args.output}", flush=True)


if __name__ == "__main__":
    main()
