#!/usr/bin/env python3
"""Power on the workload and setup endpoints near zero of two routed databases, side by side."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Total"]
BOUNDS_PS = [10, 20, 30]


def fail(message):
    print(f"stage_compare: FAIL: {message}")
    sys.exit(1)


def read_power(path):
    text = path.read_text() if path.is_file() else fail(f"{path} is missing")
    activity = re.search(r"^Activity: (\d+) pins, (\d+) without the workload's activity$", text, re.M)
    if not activity:
        fail(f"{path} has no activity line")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if not match:
            fail(f"{path} has no {group} row")
        try:
            groups[group] = [float(value) * 1e3 for value in match.groups()]
        except ValueError:
            fail(f"{path}: unreadable {group} row")
    parts = [sum(groups[group][column] for group in GROUPS[:-1]) for column in range(4)]
    if any(abs(part - total) > 1e-3 for part, total in zip(parts, groups["Total"])):
        fail(f"{path}: groups do not add up to the total")
    return int(activity.group(1)), int(activity.group(2)), groups


def read_setup(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# layout") or not lines[1].startswith("group\tslack_ps"):
        fail(f"{path} has no header")
    slacks = []
    for line in lines[2:]:
        fields = line.split("\t")
        try:
            slacks.append(float(fields[1]))
        except (IndexError, ValueError):
            fail(f"{path}: unreadable line {line!r}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="folder with power.log and setup.tsv")
    parser.add_argument("after", type=Path)
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    # Read both databases' figures
    power = [read_power(folder / "power.log") for folder in (args.before, args.after)]
    setup = [read_setup(folder / "setup.tsv") for folder in (args.before, args.after)]
    if power[0][:2] != power[1][:2]:
        fail(f"activity differs between the two: {power[0][:2]} and {power[1][:2]}")
    print(f"stage_compare: {power[0][0]} pins annotated alike, {power[0][1]} at the default activity in both")

    # Power by kind and group, in mW
    rows = []
    for column, kind in enumerate(["internal", "switching", "leakage", "total"]):
        before = power[0][2]["Total"][column]
        after = power[1][2]["Total"][column]
        rows.append((f"{kind} power (mW)", f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"))
    for group in GROUPS[:-1]:
        before = power[0][2][group][3]
        after = power[1][2][group][3]
        rows.append((f"{group.lower()} group (mW)", f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"))

    # Setup endpoints near zero, in ps
    for bound in BOUNDS_PS:
        counts = [sum(1 for slack in slacks if slack < bound) for slacks in setup]
        rows.append((f"setup endpoints under {bound} ps", str(counts[0]), str(counts[1]), f"{counts[1] - counts[0]:+d}"))
    worst = [min(slacks) if slacks else None for slacks in setup]
    if None in worst:
        fail("a table holds no endpoint")
    rows.append(("worst setup slack (ps)", f"{worst[0]:.1f}", f"{worst[1]:.1f}", f"{worst[1] - worst[0]:+.1f}"))

    # Write the table
    header = ("", args.labels[0], args.labels[1], "change")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    text = "\n".join(table) + "\n"
    print(text, end="")
    if args.output:
        args.output.write_text(text)


if __name__ == "__main__":
    main()
