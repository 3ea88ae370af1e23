#!/usr/bin/env python3
"""Picture of where ECO 1's cells stand on the routed block."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def fail(message):
    print(f"eco1 picture: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="routed DEF of the ECO")
    parser.add_argument("--start", required=True, type=Path, help="routed DEF that the ECO started from")
    parser.add_argument("--lef", required=True, type=Path, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--output", required=True, type=Path, help="PNG to write")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    args = parser.parse_args()
    for path in (args.def_path, args.start):
        if not path.exists():
            fail(f"no DEF {path}")
    start_text = args.start.read_text()
    start = set(re.findall(r"^\s*-\s+(\S+)\s+\S+", start_text[start_text.index("\nCOMPONENTS"):start_text.index("END COMPONENTS")], re.M))
    sizes = lef_sizes(args.lef)
    text = args.def_path.read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    # Draw macros, cells and the new cells, north up
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    new = 0
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = float(x) / dbu
        y0 = float(y) / dbu
        if master.startswith("fakeram"):
            colour = (150, 170, 200)
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        elif name not in start:
            colour = (220, 20, 20)
            new += 1
        else:
            colour = (215, 215, 215)
        c0 = int(x0 * args.scale)
        c1 = max(c0 + 1, int((x0 + w) * args.scale))
        r1 = height - int(y0 * args.scale)
        r0 = min(r1 - 1, height - int((y0 + h) * args.scale))
        if colour == (220, 20, 20):
            c0, c1, r0, r1 = c0 - 1, c1 + 1, r0 - 1, r1 + 1
        image[max(r0, 0):max(r1, 0), max(c0, 0):c1] = colour
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    if new == 0:
        fail(f"no ECO cell found in {args.def_path}")
    write_png(args.output, image)
    print(f"eco1 picture: {new} new cells of {args.def_path.name} drawn into {args.output}")


if __name__ == "__main__":
    main()
