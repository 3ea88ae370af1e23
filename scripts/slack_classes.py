#!/usr/bin/env python3
"""Histogram of setup slack by path class, from the endpoint table of scripts/slack_classes.tcl."""

import argparse
import re
import statistics
import sys
from pathlib import Path

# Path classes, first match wins; each names the lever that serves it in the grade's run record
CLASSES = [
    ("fabric clock", lambda g, s, e: g == "hclk"),
    ("clock-gate enable", lambda g, s, e: re.search(r"/(ENA|SE)$", e) is not None),
    ("luma and reset inputs", lambda g, s, e: re.match(r"(in_|rst_n)", s) is not None),
    ("result outputs", lambda g, s, e: e.startswith("out_")),
    ("ECO 1 offset limits", lambda g, s, e: re.search(r"(min_held|max_held|offset_min|offset_max|offset_limited|limit)", s + e)
     is not None),
    ("SRAM read data", lambda g, s, e: "u_macro/" in s),
    ("rank merge into SE write data", lambda g, s, e: "u_rank" in s and e.startswith("u_se_sram.")),
    ("other SRAM inputs", lambda g, s, e: "u_macro/" in e),
    ("operand bundle into the first multiplier stage", lambda g, s, e: s.startswith("u_front.u_bundle.") and "_partial" in e),
    ("multiplier stages and lane sums", lambda g, s, e: re.search(r"\.u_(lag|cross)\.|u_lane_sum\.", e) is not None),
]


def module_of(endpoint):
    parts = endpoint.split("/")[0].split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def classify(group, start, end):
    for name, rule in CLASSES:
        if rule(group, start, end):
            return name
    return f"other logic into {module_of(end)}"


def fail(message):
    print(f"slack classes: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path)
    parser.add_argument("--bin-ps", type=float, default=20.0)
    parser.add_argument("--below-ps", type=float, default=0.0, help="the slack under which an endpoint counts as to be closed")
    args = parser.parse_args()
    if not args.table.exists():
        fail(f"no table {args.table}")
    lines = args.table.read_text().splitlines()
    header = next((line for line in lines if line.startswith("group\t")), None)
    if header is None:
        fail(f"{args.table} has no header line")
    columns = header.split("\t")
    rows = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line == header:
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"line {number} of {args.table} has {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        for key in ("slack_ps", "cell_ps", "wire_ps", "span_um"):
            row[key] = float(row[key])
        row["levels"] = int(row["levels"])
        row["class"] = classify(row["group"], row["startpoint"], row["endpoint"])
        rows.append(row)
    if not rows:
        fail(f"{args.table} lists no endpoint")

    low = min(row["slack_ps"] for row in rows)
    high = max(row["slack_ps"] for row in rows)
    first = args.bin_ps * (low // args.bin_ps)
    edges = []
    edge = first
    while edge <= high:
        edges.append(edge)
        edge += args.bin_ps
    classes = sorted({row["class"] for row in rows}, key=lambda name: min(r["slack_ps"] for r in rows if r["class"] == name))
    print(next((line for line in lines if line.startswith("#")), "# no source line").lstrip("# "))
    print(f"{len(rows)} endpoints; {sum(row['slack_ps'] < args.below_ps for row in rows)} under {args.below_ps:g} ps")
    print()
    labels = [f"{e:+.0f}" for e in edges]
    head = ["class", "worst", f"<{args.below_ps:g}"] + labels + ["levels", "span um"]
    table = []
    for name in classes:
        members = [row for row in rows if row["class"] == name]
        counts = [sum(edge <= row["slack_ps"] < edge + args.bin_ps for row in members) for edge in edges]
        table.append([name, f"{min(r['slack_ps'] for r in members):.1f}", str(sum(r["slack_ps"] < args.below_ps for r in members))]
                     + [str(count) if count else "." for count in counts]
                     + [f"{statistics.median(r['levels'] for r in members):.0f}",
                        f"{statistics.median(r['span_um'] for r in members):.0f}"])
    widths = [max(len(head[i]), *(len(row[i]) for row in table)) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)))
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print()
    print(f"Bins of {args.bin_ps:g} ps by their lower edge; levels and span (distance run between the path's cells) are medians.")


if __name__ == "__main__":
    main()
