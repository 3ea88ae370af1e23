#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one top cell."""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, namedtuple
from pathlib import Path

import klayout.db as db

# A metal-only change may touch the cell pins and routing from M1 to M7 and the vias between them
CHANGEABLE = {f"M{index}" for index in range(1, 8)} | {f"V{index}" for index in range(1, 7)}
Row = namedtuple("Row", "number name in_before in_after area labels level")
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


def say(message):
    print(f"gds layer diff: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def read_layer_names(lyt, lyp):
    """Name of each GDS layer and datatype, from the technology's layer map and then the layer properties."""
    names = {}
    found = re.search(r"layer_map\(('[^)]*')\)", lyt.read_text())
    if not found:
        fail(f"{lyt}: no layer map")
    for entry in re.findall(r"'([^']*)'", found.group(1)):
        name, number = (part.strip() for part in entry.split(":"))
        layer, datatype = number.split("/")
        names[(int(layer), int(datatype))] = name
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", (properties.findtext("name") or "").strip())
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        if not label or not source:
            continue
        words = label.split()
        suffix = PURPOSES.get(words[-1].lower()) if len(words) > 1 else None
        if suffix is None:
            name = "_".join(words).upper()
        else:
            name = "_".join(words[:-1]).upper() + suffix
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        fail(f"no layer names in {lyt} or {lyp}")
    return names


def level_of(name):
    """Why a change on the layer fails, or None where a metal-only change may touch it."""
    base = name.split(".")[0]
    if base in CHANGEABLE:
        return None
    above = re.fullmatch(r"M([89])|V([7-9])", base)
    return "above M7" if above else "below M1"


def read_gds(path, top_name):
    if not path.is_file():
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name is None:
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells ({' '.join(tops) or 'none'}), name one with --top")
        top_name = tops[0]
    if not layout.has_cell(top_name):
        fail(f"no top cell {top_name} in {path}, whose top cells are {' '.join(tops) or 'none'}")
    top = layout.cell(top_name)
    if top.parent_cells() > 0:
        fail(f"{top_name} in {path} is not a top cell")
    if top.bbox().empty():
        fail(f"top cell {top_name} of {path} holds no shapes")
    others = [name for name in tops if name != top_name]
    if others:
        say(f"note: {path.name} has other top cells, not compared: {' '.join(others)}")
    return layout, top


def labels_of(layout, top, index):
    """Count of every text under the top cell on one layer, flattened, by (string, x, y) in database units."""
    # Skip a layer that no cell holds a text on, since the walk through every placement costs seconds a layer
    if not any(not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts))
               for cell in layout.each_cell()):
        return Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    return Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="GDS before the change")
    parser.add_argument("after", type=Path, help="GDS after the change")
    parser.add_argument("--top", help="top cell, else the one top cell of each file")
    parser.add_argument("--lyt", required=True, type=Path, help="the platform's technology file with its GDS layer map")
    parser.add_argument("--lyp", required=True, type=Path, help="the platform's layer properties, which name the other layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=20.0)
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        sys.exit(1 if stop.code else 0)
    start = time.monotonic()

    # Read the layer names and both files
    for path in (args.lyt, args.lyp):
        if not path.is_file():
            fail(f"no file {path}")
    names = read_layer_names(args.lyt, args.lyp)
    before, before_top = read_gds(args.before, args.top)
    after, after_top = read_gds(args.after, args.top or before_top.name)
    if before_top.name != after_top.name:
        fail(f"top cell {before_top.name} in {args.before}, {after_top.name} in {args.after}")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database unit {before.dbu} um in {args.before}, {after.dbu} um in {args.after}")
    say(f"{args.before} against {args.after}, top cell {before_top.name}, read in {time.monotonic() - start:.1f} s")

    # Pair the layers of both files, each in both, empty where a file lacks it
    numbers = sorted({(info.layer, info.datatype) for layout in (before, after)
                      for info in (layout.get_info(index) for index in layout.layer_indexes())})
    pairs = {number: (before.layer(*number), after.layer(*number)) for number in numbers}

    # Take the XOR of every layer, flattened, in tiles on several threads
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.tile_size(args.tile_um, args.tile_um)
    processor.threads = args.threads
    differences = {}
    for serial, (number, (index_before, index_after)) in enumerate(pairs.items()):
        processor.input(f"before{serial}", before_top.begin_shapes_rec(index_before))
        processor.input(f"after{serial}", after_top.begin_shapes_rec(index_after))
        differences[number] = db.Region()
        processor.output(f"difference{serial}", differences[number])
        processor.queue(f"_output(difference{serial}, before{serial} ^ after{serial})")
    processor.execute("gds layer diff")
    say(f"{len(pairs)} layers compared in {args.tile_um:g} um tiles on {args.threads} threads")

    # Measure each difference, and the labels found in one file only
    rows = []
    for number, (index_before, index_after) in pairs.items():
        labels_before = labels_of(before, before_top, index_before)
        labels_after = labels_of(after, after_top, index_after)
        name = names.get(number)
        rows.append(Row(number=f"{number[0]}/{number[1]}", name=name or f"{number[0]}/{number[1]}",
                        in_before=not before_top.bbox_per_layer(index_before).empty(),
                        in_after=not after_top.bbox_per_layer(index_after).empty(),
                        area=differences[number].area() * before.dbu * before.dbu,
                        labels=sum(((labels_before - labels_after) + (labels_after - labels_before)).values()),
                        level="unknown" if name is None else level_of(name)))

    # Report every layer, changed ones first
    changed = [row for row in rows if row.area > 0 or row.labels > 0]
    unchanged = [row for row in rows if row not in changed]
    print(f"{'layer':<14} {'gds':>7}  {'before':<6} {'after':<6} {'xor um2':>14} {'labels':>6}  verdict")
    for row in changed + unchanged:
        if row.level == "unknown":
            verdict = "FAIL: unknown layer"
        elif row in changed:
            verdict = "changed" if row.level is None else f"FAIL: changed, {row.level}"
        else:
            verdict = "same"
        print(f"{row.name:<14} {row.number:>7}  {'yes' if row.in_before else 'empty':<6} {'yes' if row.in_after else 'empty':<6} "
              f"{row.area:>14.6f} {row.labels:>6}  {verdict}")
    say(f"{len(changed)} of {len(rows)} layers differ: {' '.join(row.name for row in changed) or 'none'}")
    say(f"{len(unchanged)} of {len(rows)} layers equal: {' '.join(row.name for row in unchanged) or 'none'}")
    say(f"run time {time.monotonic() - start:.1f} s")

    # Judge
    problems = []
    unknown = [row.number for row in rows if row.level == "unknown"]
    if unknown:
        problems.append(f"unknown layer {' '.join(unknown)}, in neither {args.lyt.name} nor {args.lyp.name}")
    for row in changed:
        if row.level not in (None, "unknown"):
            problems.append(f"{row.name} ({row.number}), {row.level}, differs by {row.area:.6f} um2 and {row.labels} labels")
    if not any(row.in_before or row.in_after for row in rows):
        problems.append("no layer holds a shape")
    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    if changed:
        say(f"PASS: changes on {' '.join(row.name for row in changed)} only, all within M1 to M7 and V1 to V6")
    else:
        say("PASS: no layer changed")

if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        fail(f"{type(error).__name__}: {error}")
