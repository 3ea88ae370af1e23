#!/usr/bin/env python3
"""Tables of L2's spare clusters for the integration notes, from the spare plan."""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ("cluster", "x_um", "y_um", "orient", "leaf_gate", "leaf_unit")
ORIENTS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}


def say(message):
    print(f"spare table: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def read_cells(path):
    """Kind and cell of each member of a cluster, in the order of the plan's generator."""
    text = path.read_text()
    kinds = re.search(r"^set\s+kinds\s+\{([^}]*)\}", text, re.M)
    masters = re.search(r"^set\s+masters\s+\{([^}]*)\}", text, re.M)
    if not kinds or not masters:
        fail(f"{path}: no cluster kinds or cells found")
    kinds, masters = kinds.group(1).split(), masters.group(1).split()
    if len(kinds) != len(masters) or kinds[0] != "tie" or kinds[-1] != "flop":
        fail(f"{path}: {len(kinds)} kinds for {len(masters)} cells, or not tie first and flop last")
    return list(zip(kinds, masters))


def read_widths(paths, names):
    """Width in um of each named cell, from the cell LEFs."""
    widths = {}
    for path in paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro in names and len(words) >= 4 and words[0] == "SIZE":
                widths.setdefault(macro, float(words[1]))
    missing = sorted(set(names) - set(widths))
    if missing:
        fail(f"no SIZE for {' '.join(missing)} in the LEFs given")
    return widths


def read_plan(path):
    """Clusters of the plan as (cluster, x, y, orient, leaf gate, leaf unit), checked field by field."""
    clusters = []
    problems = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        if not raw.strip() or raw.lstrip().startswith("#"):
            continue
        fields = raw.rstrip("\n").split("\t")
        if tuple(field.strip() for field in fields) == COLUMNS:
            continue
        where = f"{path.name}:{number}"
        if len(fields) != len(COLUMNS):
            problems.append(f"{where}: {len(fields)} fields, not {len(COLUMNS)} separated by tabs")
            continue
        name, x_text, y_text, orient, leaf, unit = (field.strip() for field in fields)
        if not re.fullmatch(r"spare_\d{2}", name):
            problems.append(f"{where}: cluster {name!r} is not named spare_NN")
        try:
            x, y = float(x_text), float(y_text)
        except ValueError:
            problems.append(f"{where}: position {x_text!r} {y_text!r} is not a number pair")
            continue
        if orient not in ORIENTS:
            problems.append(f"{where}: orientation {orient!r} is not a row orientation")
        if not leaf:
            problems.append(f"{where}: no clock gate for the flop")
        clusters.append((name, x, y, orient, leaf, unit))
    names = [cluster[0] for cluster in clusters]
    for name in sorted({name for name in names if names.count(name) > 1}):
        problems.append(f"cluster {name} is planned more than once")
    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        say(f"{len(problems)} faults in {path}")
        sys.exit(1)
    if not clusters:
        fail(f"{path} plans no cluster")
    return sorted(clusters)


def table(header, rows):
    """A simple RST table."""
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, type=Path, help="spare plan, tab-separated")
    parser.add_argument("--spares", required=True, type=Path, help="plan generator with the cells of a cluster")
    parser.add_argument("--lef", required=True, type=Path, nargs="+", help="cell LEFs with the cells' sizes")
    parser.add_argument("--output", required=True, type=Path, help="RST file to write")
    args = parser.parse_args()
    for path in (args.plan, args.spares, *args.lef):
        if not path.exists():
            fail(f"no file {path}")

    # Read the cluster's cells, their widths and the plan
    cells = read_cells(args.spares)
    widths = read_widths(args.lef, {cell for _, cell in cells})
    clusters = read_plan(args.plan)
    say(f"{len(clusters)} clusters of {len(cells)} cells from {args.plan}")

    # Lay the cells of a cluster side by side from its lower-left corner
    offset = 0.0
    member_rows = []
    for kind, cell in cells:
        instance = f"``spare_NN_{kind}``"
        member_rows.append((instance, f"``{cell}``", f"{offset:.3f}", f"{widths[cell]:.3f}"))
        offset += widths[cell]
    flop_offset = sum(widths[cell] for _, cell in cells[:-1])
    say(f"cluster {offset:.3f} um wide, flop at +{flop_offset:.3f} um")

    # Write both tables
    cluster_rows = [(f"``{name}``", f"{x:.3f}", f"{y:.3f}", orient, f"{x + flop_offset:.3f}", f"``{leaf}``",
                     f"``{unit.replace(chr(92), '')}``") for name, x, y, orient, leaf, unit in clusters]
    lines = [".. This file is generated by make l2-spare-table from L2's spare plan. Do not edit it.", ""]
    lines += [f"Each cluster is {offset:.3f} um wide and one row high, with its cells side by side from its "
              "lower-left corner in this order:", ""]
    lines += table(("Instance", "Cell", "Offset, um", "Width, um"), member_rows)
    lines += ["", f"The {len(clusters)} clusters stand at these places. The last column names the clock gate "
              "whose gated clock the cluster's flop takes, and the unit that holds most of that leaf's registers.", ""]
    lines += table(("Cluster", "x, um", "y, um", "Orientation", "Flop x, um", "Clock leaf", "Leaf's unit"), cluster_rows)
    args.output.write_text("\n".join(lines) + "\n")
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
