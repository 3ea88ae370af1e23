#!/usr/bin/env python3
"""Comparison of the hand-off views' port timing with the routed block's."""

import argparse
import re
import sys
from pathlib import Path


def say(message):
    print(f"handoff timing: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    """Worst slack in ps of each port group and check, None where no path is timed."""
    if not path.exists():
        fail(f"no report {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in {"setup", "hold"}:
            fail(f"{path}:{number}: cannot read {line!r}")
        group, check, text = fields
        try:
            slacks[(group, check)] = None if text == "none" else float(text)
        except ValueError:
            fail(f"{path}:{number}: slack {text!r} is no number")
    if not slacks:
        fail(f"{path} is empty")
    return slacks


def library_names(path):
    """Library name and cell names of a timing model."""
    text = path.read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.MULTILINE)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.MULTILINE)
    return (library.group(1) if library else None), cells


def shown(value):
    return "none" if value is None else f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--readback", required=True, type=Path, help="folder of the read-back reports")
    parser.add_argument("--corners", required=True, nargs="+", help="corners to compare, such as ss ff")
    parser.add_argument("--model-prefix", default="model", help="file prefix of the views' reports")
    parser.add_argument("--limit-ps", required=True, type=float, help="largest difference between views and block")
    parser.add_argument("--views", type=Path, help="hand-off folder whose timing models must carry the block's name")
    parser.add_argument("--name", help="name of the block in the views, such as abraxas_aq_l2")
    args = parser.parse_args()
    if (args.views is None) != (args.name is None):
        fail("--views and --name go together")

    # Check the library and cell name of each corner's model
    misnamed = []
    if args.views is not None:
        for corner in args.corners:
            path = args.views / f"{args.name}_{corner}.lib"
            if not path.exists():
                misnamed.append(f"no timing model {path}")
                continue
            library, cells = library_names(path)
            say(f"{path.name}: library {library}, cells {' '.join(cells) or 'none'}")
            if library != f"{args.name}_{corner}":
                misnamed.append(f"{path.name}: library {library}, not {args.name}_{corner}")
            if cells != [args.name]:
                misnamed.append(f"{path.name}: cells {' '.join(cells) or 'none'}, not {args.name} alone")

    problems = []
    rows = []
    for corner in args.corners:
        signoff_form = read(args.readback / f"signoff_form_{corner}.tsv")
        block = read(args.readback / f"block_{corner}.tsv")
        model = read(args.readback / f"{args.model_prefix}_{corner}.tsv")
        if set(block) != set(model) or set(block) != set(signoff_form):
            fail(f"the reports at {corner} name different port groups")
        for key, value in block.items():
            group, check = key
            view = model[key]
            if (value is None) != (view is None):
                problems.append(f"{corner} {group} {check}: block {shown(value)}, views {shown(view)}")
                continue
            difference = None if value is None else view - value
            if difference is not None and abs(difference) > args.limit_ps:
                problems.append(f"{corner} {group} {check}: views {shown(view)} against block {shown(value)} ps, "
                                f"{difference:+.2f} ps apart")
            rows.append((corner.upper(), group, check, signoff_form[key], value, view, difference))

    # Print the table as the run record takes it
    header = ("Corner", "Ports", "Check", "Sign-off form", "Block", "Views", "Views - block")
    widths = [max(len(header[column]), 13) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for corner, group, check, form, value, view, difference in rows:
        cells = (corner, group, check, shown(form), shown(value), shown(view), shown(difference))
        print(" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)

    # Report the worst difference of each corner
    worst = {}
    for corner, _, _, _, _, _, difference in rows:
        if difference is not None:
            worst[corner] = max(worst.get(corner, 0.0), abs(difference))
    say("worst difference " + ", ".join(f"{corner} {value:.2f} ps" for corner, value in worst.items()))

    for problem in misnamed + problems:
        say(f"FAIL: {problem}")
    if misnamed:
        say(f"{len(misnamed)} faults in the names of the timing models")
    if problems:
        say(f"{len(problems)} port groups differ by more than {args.limit_ps:g} ps")
    if misnamed or problems:
        sys.exit(1)
    named = f", models named {args.name}" if args.name else ""
    say(f"PASS: {len(rows)} port group slacks, views within {max(worst.values(), default=0.0):.2f} ps of the block "
        f"(limit {args.limit_ps:g} ps){named}")


if __name__ == "__main__":
    main()
