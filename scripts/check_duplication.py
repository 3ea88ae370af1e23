#!/usr/bin/env python3
"""Check of the register duplication record against the placement log."""

import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["register", "copy", "loads", "loads_moved", "slack_before_ps", "slack_after_ps", "copy_slack_after_ps"]
SLACKS = ["slack_before_ps", "slack_after_ps", "copy_slack_after_ps"]
COPIED = re.compile(r"^Duplication: (\d+) registers copied")


def fail(message):
    print(f"duplication: FAIL: {message}", flush=True)
    sys.exit(1)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, type=Path, help="duplication record of the flow")
    parser.add_argument("--log", required=True, type=Path, help="log of the placement step that ran the duplication")
    parser.add_argument("--flow-record", type=Path, help="the record as the flow last wrote it, which the committed one must equal")
    args = parser.parse_args()

    # Read the record, skipping its comment lines
    if not args.record.exists():
        fail(f"no record {args.record}")
    print(f"duplication: reading {args.record}", flush=True)
    lines = [line for line in args.record.read_text().splitlines() if not line.startswith("#")]
    if not lines:
        fail(f"{args.record} has no header line")
    rows = list(csv.reader(lines))
    if rows[0] != HEADER:
        fail(f"{args.record} header is {','.join(rows[0])}, not {','.join(HEADER)}")

    # Check every row for names, counts and three slacks
    problems = []
    for number_in_file, row in enumerate(rows[1:], 2):
        if len(row) != len(HEADER):
            problems.append(f"row {number_in_file} has {len(row)} fields, not {len(HEADER)}")
            continue
        entry = dict(zip(HEADER, row))
        if not entry["register"] or not entry["copy"]:
            problems.append(f"row {number_in_file} names no register or copy")
        if not entry["loads"].isdigit() or not entry["loads_moved"].isdigit():
            problems.append(f"row {number_in_file} has no load counts")
        for field in SLACKS:
            if number(entry[field]) is None:
                problems.append(f"row {number_in_file} ({entry['register']}) has no {field}: {entry[field]!r}")
    copies = len(rows) - 1
    for problem in problems:
        print(f"duplication: {problem}", flush=True)
    if problems:
        fail(f"{len(problems)} problems in {copies} rows")

    # Match the count with the flow's own statement
    if not args.log.exists():
        fail(f"no placement log {args.log}")
    stated = [int(match.group(1)) for match in map(COPIED.match, args.log.read_text().splitlines()) if match]
    if not stated:
        fail(f"{args.log} states no count of copied registers")
    print(f"duplication: the flow states {stated[-1]} registers copied in {args.log.name}", flush=True)
    if stated[-1] != copies:
        fail(f"the record has {copies} rows, the flow states {stated[-1]} copies")
    if args.flow_record:
        if not args.flow_record.exists():
            fail(f"no record of the flow's own at {args.flow_record}")
        if args.flow_record.read_text() != args.record.read_text():
            fail(f"{args.record} differs from the flow's latest {args.flow_record}")
        print(f"duplication: {args.record} equals the flow's latest record", flush=True)
    if copies == 0:
        print("duplication: PASS: nothing was duplicated, and the record is empty", flush=True)
    else:
        print(f"duplication: PASS: {copies} copies, each with slacks before and after", flush=True)


if __name__ == "__main__":
    main()
