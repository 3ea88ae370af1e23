#!/usr/bin/env python3
# ABRAXAS-AQ DEF net splice

import argparse
import re
import sys


def net_entries(lines, path):
    """Return the NETS section's entries by net name, each as its list of lines, and the section's bounds."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"splice: error: {path} has no NETS section")
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            if name in entries:
                sys.exit(f"splice: error: net {name} appears twice in {path}")
            entries[name] = []
            order.append(name)
        elif name is None:
            sys.exit(f"splice: error: unparsed line in the NETS section of {path}: {line.strip()}")
        entries[name].append(line)
    return entries, order, start, end


def connections(entry):
    """Return the pins of a net entry, the part before its first '+'."""
    text = " ".join(entry)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def supply_pins_last(lines, path):
    """Move the supply pins to the end of the PINS section, keeping the order of the others."""
    start = next((index for index, line in enumerate(lines) if re.match(r"PINS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END PINS")), None)
    if start is None or end is None:
        sys.exit(f"splice: error: {path} has no PINS section")
    pins = []
    for line in lines[start + 1:end]:
        if re.match(r"\s*- ", line):
            pins.append([])
        elif not pins:
            sys.exit(f"splice: error: unparsed line in the PINS section of {path}: {line.strip()}")
        pins[-1].append(line)
    supply = [pin for pin in pins if re.search(r"\+ USE (POWER|GROUND)", pin[0])]
    if not supply:
        sys.exit(f"splice: error: {path} has no supply pin")
    others = [pin for pin in pins if pin not in supply]
    print(f"splice: {len(supply)} supply pins put after {len(others)} others")
    return lines[:start + 1] + [line for pin in others + supply for line in pin] + lines[end:]


def main():
    parser = argparse.ArgumentParser(description="Put the routing of some nets from one DEF into another")
    parser.add_argument("--into", required=True, help="DEF whose nets receive the routing")
    parser.add_argument("--routed", required=True, help="DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file with the nets to take, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--supply-pins-last", action="store_true",
                        help="put the supply pins at the end of the PINS section")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit(f"splice: error: no nets in {args.nets}")
    into = open(args.into).read().split("\n")
    routed = open(args.routed).read().split("\n")
    into_entries, into_order, start, end = net_entries(into, args.into)
    routed_entries, _, _, _ = net_entries(routed, args.routed)

    # Take each net's routed entry, with the same pins as in the patched layout and with wiring
    for name in names:
        if name not in into_entries:
            sys.exit(f"splice: error: net {name} is not in {args.into}")
        if name not in routed_entries:
            sys.exit(f"splice: error: net {name} is not in {args.routed}")
        if connections(into_entries[name]) != connections(routed_entries[name]):
            sys.exit(f"splice: error: net {name} has other pins in {args.routed} than in {args.into}")
        if "ROUTED" not in " ".join(routed_entries[name]):
            sys.exit(f"splice: error: net {name} has no wiring in {args.routed}")
        if "ROUTED" in " ".join(into_entries[name]):
            sys.exit(f"splice: error: net {name} is already wired in {args.into}")
        into_entries[name] = routed_entries[name]
        print(f"splice: {name}: {sum(line.count('VIA') for line in routed_entries[name])} vias, "
              f"{len(routed_entries[name]) - 1} wiring lines")

    section = [line for name in into_order for line in into_entries[name]]
    output = into[:start + 1] + section + into[end:]
    if args.supply_pins_last:
        output = supply_pins_last(output, args.into)
    open(args.output, "w").write("\n".join(output))
    print(f"splice: {len(names)} nets routed into {args.output}")


if __name__ == "__main__":
    main()
