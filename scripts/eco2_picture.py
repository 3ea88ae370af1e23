#!/usr/bin/env python3
# ABRAXAS-AQ ECO 2 picture

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

NET_COLOURS = [(220, 20, 20), (20, 110, 230), (20, 160, 60), (230, 140, 0), (150, 40, 190), (0, 170, 170)]


def fail(message):
    print(f"eco2 picture: FAIL: {message}", file=sys.stderr)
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


def net_wiring(text, name, dbu):
    """Return the wire segments and via points of one net's routing, in microns."""
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    match = re.search(r"^\s*- " + re.escape(name) + r" (.*?);\s*$", nets, re.S | re.M)
    if not match or "ROUTED" not in match.group(1):
        fail(f"net {name} has no routing in the DEF")
    segments = []
    vias = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", match.group(1))[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(" and tokens[index - 1] != "RECT":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / dbu, last[1] if y == "*" else float(y) / dbu))
                index = tokens.index(")", index) + 1
            elif tokens[index].startswith("VIA") or tokens[index].endswith("_via"):
                vias.append(points[-1])
                index += 1
            else:
                index += 1
        segments.extend(zip(points, points[1:]))
    return segments, vias


def draw(die, components, sizes, dbu, wiring, area, scale, highlight):
    x_low, y_low, x_high, y_high = area
    width = int((x_high - x_low) * scale) + 1
    height = int((y_high - y_low) * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def box(x0, y0, x1, y1, colour, grow=0):
        c0 = int((x0 - x_low) * scale) - grow
        c1 = max(c0 + 1, int((x1 - x_low) * scale) + grow)
        r1 = height - int((y0 - y_low) * scale) + grow
        r0 = min(r1 - 1, height - int((y1 - y_low) * scale) - grow)
        image[max(r0, 0):max(r1, 0), max(c0, 0):max(c1, 0)] = colour

    # Draw macros, cells, the spare clusters and the spare taken
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S):
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = float(x) / dbu
        y0 = float(y) / dbu
        if master.startswith("fakeram"):
            colour = (150, 170, 200)
        elif name in highlight:
            continue
        elif name.startswith("spare_"):
            colour = (250, 200, 120)
        else:
            colour = (215, 215, 215)
        box(x0, y0, x0 + w, y0 + h, colour)
    for name, (x0, y0, w, h) in highlight.items():
        box(x0, y0, x0 + w, y0 + h, (0, 0, 0), grow=2)

    # Draw each net's wires and vias over them
    thick = max(1, int(scale / 8))
    for colour, (segments, vias) in zip(NET_COLOURS, wiring):
        for (x0, y0), (x1, y1) in segments:
            box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), colour, grow=thick)
        for x, y in vias:
            box(x, y, x, y, colour, grow=thick + 1)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    return image


def main():
    parser = argparse.ArgumentParser(description="Picture of ECO 2's nets on the routed block, whole and near the patch")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="routed DEF of the ECO")
    parser.add_argument("--lef", required=True, type=Path, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--nets", required=True, nargs="+", help="the patch's nets, drawn in this order's colours")
    parser.add_argument("--cells", required=True, nargs="+", help="the spares that the patch takes")
    parser.add_argument("--output", required=True, type=Path, help="PNG to write")
    parser.add_argument("--margin", type=float, default=12.0, help="microns around the patch in the close view")
    args = parser.parse_args()
    if not args.def_path.exists():
        fail(f"no DEF {args.def_path}")
    if len(args.nets) > len(NET_COLOURS):
        fail(f"at most {len(NET_COLOURS)} nets")
    sizes = lef_sizes(args.lef)
    text = args.def_path.read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    # Find the spares taken and the patch's wiring
    highlight = {}
    for name in args.cells:
        match = re.search(r"-\s+" + re.escape(name) + r"\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.S)
        if not match:
            fail(f"no cell {name} in the DEF")
        w, h = sizes[match.group(1)]
        highlight[name] = (float(match.group(2)) / dbu, float(match.group(3)) / dbu, w, h)
    wiring = [net_wiring(text, name, dbu) for name in args.nets]
    xs = [x for segments, vias in wiring for segment in segments for x, _ in segment] + [x for x, _, _, _ in highlight.values()]
    ys = [y for segments, vias in wiring for segment in segments for _, y in segment] + [y for _, y, _, _ in highlight.values()]
    close = (min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin)

    # Put the whole block and the close view side by side, at one height
    whole = draw(die, components, sizes, dbu, wiring, die, 4.0, highlight)
    scale = (whole.shape[0] - 1) / (close[3] - close[1])
    near = draw(die, components, sizes, dbu, wiring, close, scale, highlight)
    near = near[:whole.shape[0]]
    gap = np.full((whole.shape[0], 12, 3), 255, dtype=np.uint8)
    write_png(args.output, np.concatenate([whole, gap, near], axis=1))
    length = sum(abs(x1 - x0) + abs(y1 - y0) for segments, _ in wiring for (x0, y0), (x1, y1) in segments)
    print(f"eco2 picture: {len(args.nets)} nets ({length:.1f} um of wire) and {len(args.cells)} spares of "
          f"{args.def_path.name} drawn into {args.output}")


if __name__ == "__main__":
    main()
