#!/usr/bin/env python3
"""Inputs of the GDS layer comparison test."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

ORIENTS = {"R0": db.DTrans.R0, "MX": db.DTrans.M0, "MY": db.DTrans.M90, "R180": db.DTrans.R180}


def say(message):
    print(f"gds_layer_diff_cases: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def read_layer_map(path):
    found = re.search(r"layer_map\(('[^)]*')\)", path.read_text())
    if not found:
        fail(f"{path}: no layer map")
    layers = {}
    for entry in re.findall(r"'([^']*)'", found.group(1)):
        name, number = (part.strip() for part in entry.split(":"))
        layers[name] = tuple(int(part) for part in number.split("/"))
    return layers


def build_block(args):
    """The block of the case file, from the kit's cells, written as its one top cell."""
    layers = read_layer_map(args.lyt)
    layout = db.Layout()
    layout.read(str(args.cells))
    top = None
    for number, raw in enumerate(args.case.read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        kind, rest = words[0], words[1:]
        if kind == "top":
            top = layout.create_cell(rest[0])
        elif top is None:
            fail(f"{args.case}:{number}: no top line before {kind}")
        elif kind == "cell":
            if not layout.has_cell(rest[0]) or rest[3] not in ORIENTS:
                fail(f"{args.case}:{number}: no cell {rest[0]} in {args.cells} or no orientation {rest[3]}")
            # Mirrored rows are placed by their upper edge, as the rows of a layout are
            x, y = float(rest[1]), float(rest[2])
            if rest[3] == "MX":
                y += layout.cell(rest[0]).dbbox_per_layer(layout.layer(*layers["BOUNDARY"])).height()
            trans = db.DCplxTrans(db.DTrans(ORIENTS[rest[3]], db.DVector(x, y)))
            top.insert(db.DCellInstArray(layout.cell(rest[0]).cell_index(), trans))
        elif kind in ("box", "die"):
            name = "DIEAREA" if kind == "die" else rest.pop(0)
            if name not in layers:
                fail(f"{args.case}:{number}: no layer {name} in {args.lyt}")
            top.shapes(layout.layer(*layers[name])).insert(db.DBox(*(float(word) for word in rest)))
        elif kind == "label":
            if rest[0] not in layers:
                fail(f"{args.case}:{number}: no layer {rest[0]} in {args.lyt}")
            top.shapes(layout.layer(*layers[rest[0]])).insert(db.DText(rest[1], float(rest[2]), float(rest[3])))
        else:
            fail(f"{args.case}:{number}: unknown line {raw.strip()}")
    if top is None:
        fail(f"{args.case}: no top line")
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(str(args.output), options)
    say(f"{args.output}: top cell {top.name}, {top.child_instances()} cells, {top.dbbox()} um")


def change_copy(args):
    """A copy of a layout with one change of the given kind."""
    layers = read_layer_map(args.lyt)
    layout = db.Layout()
    layout.read(str(args.input))
    top = layout.top_cell()

    # Keep the copy as it is, rewritten
    if args.kind == "copy":
        say(f"{args.output}: {top.name} rewritten unchanged")

    # Move the first cell with a gate by four sites
    elif args.kind == "moved":
        gate = layout.layer(*layers["GATE"])
        for instance in top.each_inst():
            if not instance.cell.dbbox_per_layer(gate).empty():
                break
        else:
            fail(f"no cell with a gate in {args.input}")
        before = instance.dcplx_trans
        instance.dcplx_trans = db.DCplxTrans(db.DVector(0.216, 0)) * before
        say(f"{args.output}: {instance.cell.name} at {before.disp} moved right by 0.216 um")

    # Shift the first M9 shape of the top up by half a micron
    elif args.kind == "m9":
        metal = layout.layer(*layers["M9"])
        shapes = [shape for shape in top.shapes(metal).each() if shape.is_box() or shape.is_polygon() or shape.is_path()]
        if not shapes:
            fail(f"no M9 shape in the top cell of {args.input}")
        shapes[0].transform(db.DTrans(db.DVector(0, 0.5)))
        say(f"{args.output}: M9 shape at {shapes[0].dbbox()} after a shift up by 0.5 um")

    # Add an M3 wire, which a metal-only change may do
    elif args.kind == "m3":
        corner = top.dbbox().p1
        box = db.DBox(corner.x + 0.1, corner.y + 0.1, corner.x + 0.136, corner.y + 0.6)
        top.shapes(layout.layer(*layers["M3"])).insert(box)
        say(f"{args.output}: M3 wire {box} added")

    # Add a box on a layer that the kit does not have
    elif args.kind == "unknown":
        corner = top.dbbox().p1
        box = db.DBox(corner.x, corner.y, corner.x + 0.2, corner.y + 0.2)
        top.shapes(layout.layer(200, 0)).insert(box)
        say(f"{args.output}: box {box} on layer 200/0 added")
    layout.write(str(args.output))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    block = commands.add_parser("block", help="build the small block of a case file")
    block.add_argument("--case", required=True, type=Path)
    block.add_argument("--cells", required=True, type=Path, help="the kit's cell GDS")
    block.add_argument("--lyt", required=True, type=Path, help="the platform's technology file with its GDS layer map")
    block.add_argument("--output", required=True, type=Path)
    change = commands.add_parser("change", help="write a copy of a layout with one change")
    change.add_argument("--input", required=True, type=Path)
    change.add_argument("--kind", required=True, choices=("copy", "moved", "m9", "m3", "unknown"))
    change.add_argument("--lyt", required=True, type=Path)
    change.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()
    if args.command == "block":
        build_block(args)
    else:
        change_copy(args)


if __name__ == "__main__":
    main()
