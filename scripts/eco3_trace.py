#!/usr/bin/env python3
"""Counter crossing trace table"""

import argparse
import sys


def read_vcd(path, top):
    """Return the top module's signals at each formal step."""
    names = {}
    scope = []
    values = {}
    steps = {}
    step = None
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if words[4] == "smt_step":
                    names.setdefault(words[3], []).append("smt_step")
                elif scope == [top]:
                    names.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                if step is not None:
                    steps[step] = dict(values)
            elif words[0][0] == "b":
                for name in names.get(words[1], []):
                    values[name] = int(words[0][1:].replace("x", "0").replace("z", "0"), 2)
                    if name == "smt_step":
                        step = values[name]
            elif words[0][0] in "01":
                for name in names.get(words[0][1:], []):
                    values[name] = int(words[0][0])
    if step is not None:
        steps[step] = dict(values)
    return [steps[key] for key in sorted(steps)]


def main():
    parser = argparse.ArgumentParser(description="Print the source and receiver of a counter crossing trace.")
    parser.add_argument("vcd")
    parser.add_argument("--top", default="eco3_gray_hold_check")
    args = parser.parse_args()

    steps = read_vcd(args.vcd, args.top)
    if not steps:
        print(f"eco3 trace: no steps in {args.vcd}")
        return 1

    # Print one row a clk edge, with the first stage's sample on the edge before each hclk edge
    print("step rst_n increment source sample   read  count")
    for number, values in enumerate(steps):
        count = values.get("count_read", 0)
        sample = f"0x{values.get('gray_seen', 0):04x}" if values.get("hclk_next") else "-"
        print(f"{number:4} {values.get('rst_n', 0):5} {values.get('increment', 0):9} "
              f"{values.get('gray', 0):#06x} {sample:>6} {count ^ (count >> 1):#06x} {count:#06x}")

    # Compare the last count read with the codes that the source held
    count = steps[-1].get("count_read", 0)
    code = count ^ (count >> 1)
    first = len(steps) - 1
    while first > 0 and steps[first - 1].get("count_read", 0) == count:
        first -= 1
    held = sorted({values.get("gray", 0) for values in steps})
    verdict = "held" if code in held else "never held"
    print(f"eco3 trace: from step {first} the receiver reads count {count:#06x} ({count}) from code {code:#06x}, "
          f"which the source {verdict} (codes {', '.join(f'{value:#06x}' for value in held)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
