#!/usr/bin/env python3
"""Check of the hand-off abstract against the layout it stands for."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

SIDES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
SIGNAL_USES = {"SIGNAL", "CLOCK"}
SUPPLY_USES = {"POWER", "GROUND"}


def say(message):
    print(f"handoff lef: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def micron(text):
    return round(float(text) * 1000)


def read_lef(path):
    """Pins, obstructions and size of the one macro in an abstract, in nm."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "MACRO":
            if section is not None:
                fail(f"{path}:{number}: a second macro")
            section = "macro"
            macro["name"] = words[1]
        elif section is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (micron(words[1]), micron(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None or len(words) != 5:
                fail(f"{path}:{number}: cannot read {raw.strip()}")
            box = tuple(micron(word) for word in words[1:])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obstruction":
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                fail(f"{path}:{number}: a shape outside a pin or obstruction")
        elif keyword == "END":
            if section == "pin" and len(words) > 1 and words[1] == pin["name"]:
                section = "macro"
            elif section == "obstruction" and len(words) == 1:
                section = "macro"
            elif section == "macro" and len(words) > 1:
                section = "done"
            layer = None
        elif keyword in {"POLYGON", "VIA"}:
            fail(f"{path}:{number}: {keyword} shapes are not read by this check")
        elif keyword in {"FOREIGN", "CLASS", "DIRECTION", "PORT", "SYMMETRY", "ORIGIN", "SITE", "SHAPE",
                         "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"}:
            continue
        else:
            fail(f"{path}:{number}: unknown line {raw.strip()}")
    if section != "done" or macro["size"] is None:
        fail(f"{path}: no complete macro with a SIZE")
    return macro


def read_sides(path):
    """Side of each pin pattern, from the pin regions of the floorplan script."""
    text = path.read_text()
    patterns = {}
    for name, ports in re.findall(r"set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", text):
        patterns[name] = ports.split()
    sides = []
    for name, side in re.findall(r"set_io_pin_constraint\s+-pin_names\s+\$(\w+)\s+-region\s+\[format\s+\"(\w+):", text):
        if name not in patterns or side not in SIDES:
            fail(f"{path}: cannot read the region of ${name}")
        for pattern in patterns[name]:
            regex = re.escape(pattern).replace(r"\*", r".*")
            sides.append((re.compile(f"^{regex}$"), SIDES[side], pattern))
    if not sides:
        fail(f"{path}: no pin regions found")
    return sides


def read_layer_map(path):
    """GDS layer and datatype of each name in the platform's technology file."""
    found = re.search(r"layer_map\(('[^)]*')\)", path.read_text())
    if not found:
        fail(f"{path}: no layer map")
    layers = {}
    for entry in re.findall(r"'([^']*)'", found.group(1)):
        name, number = (part.strip() for part in entry.split(":"))
        layer, datatype = number.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def edge_of(box, width, height):
    left, bottom, right, top = box
    edges = []
    if left == 0:
        edges.append("west")
    if right == width:
        edges.append("east")
    if bottom == 0:
        edges.append("south")
    if top == height:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--pins", required=True, type=Path, help="floorplan script with the pin regions")
    parser.add_argument("--limits", required=True, type=Path, help="locked limits with the routing layers")
    parser.add_argument("--lyt", required=True, type=Path, help="platform technology file with the GDS layer map")
    parser.add_argument("--name", required=True, help="name of the block in the views, such as abraxas_aq_l2")
    args = parser.parse_args()
    for path in (args.lef, args.gds, args.pins, args.limits, args.lyt):
        if not path.exists():
            fail(f"no file {path}")

    # Read the layer ranges, the sides and the layer map
    routing = tomllib.loads(args.limits.read_text()).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        fail(f"{args.limits} has no [routing] top_layer and top_supply_layer")
    top_signal = int(routing["top_layer"].lstrip("M"))
    top_supply = int(routing["top_supply_layer"].lstrip("M"))
    signal_layers = {f"M{index}" for index in range(1, top_signal + 1)}
    supply_layers = {f"M{index}" for index in range(top_signal + 1, top_supply + 1)}
    sides = read_sides(args.pins)
    layer_map = read_layer_map(args.lyt)
    say(f"signal pins on M1 to M{top_signal}, supply pins on {' '.join(sorted(supply_layers))}, {len(sides)} pin patterns")

    # Read the abstract
    macro = read_lef(args.lef)
    width, height = macro["size"]
    pins = macro["pins"]
    say(f"{args.lef.name}: macro {macro['name']}, {width / 1000:.3f} x {height / 1000:.3f} um, {len(pins)} pins, "
        f"obstructions on {' '.join(sorted(macro['obstructions']))}")
    problems = []
    if macro["name"] != args.name:
        problems.append(f"macro {macro['name']} in the abstract, not {args.name}")

    # Check each pin's layer and side
    signal_count = 0
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in SUPPLY_USES:
            if not layers <= supply_layers:
                problems.append(f"supply pin {name} on {' '.join(sorted(layers))}, not on {' '.join(sorted(supply_layers))}")
            continue
        if pin["use"] not in SIGNAL_USES:
            problems.append(f"pin {name} has use {pin['use']}")
            continue
        signal_count += 1
        if not layers <= signal_layers:
            problems.append(f"signal pin {name} on {' '.join(sorted(layers))}, above M{top_signal}")
        wanted = [side for regex, side, _ in sides if regex.match(name)]
        if not wanted:
            problems.append(f"signal pin {name} matches no pin region")
            continue
        for _, box in pin["shapes"]:
            edges = edge_of(box, width, height)
            if wanted[0] not in edges:
                problems.append(f"signal pin {name} on the {' and '.join(edges) or 'inside'} edge, not {wanted[0]}")
    for use in SUPPLY_USES:
        if not any(pin["use"] == use for pin in pins.values()):
            problems.append(f"no {use.lower()} pin")
    say(f"{signal_count} signal pins checked for layer and side")

    # Read the layout's outline, its pin shapes and labels and the extent of each metal
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()
    outline = top.bbox()
    scale = layout.dbu * 1000
    gds_size = (round(outline.width() * scale), round(outline.height() * scale))
    say(f"{args.gds.name}: top cell {top.name}, {gds_size[0] / 1000:.3f} x {gds_size[1] / 1000:.3f} um")
    if top.name != macro["name"]:
        problems.append(f"top cell {top.name} is not the abstract's macro {macro['name']}")
    if gds_size != (width, height) or outline.left != 0 or outline.bottom != 0:
        problems.append(f"layout outline {outline} differs from the abstract's size")

    def index(name):
        if name not in layer_map:
            fail(f"{args.lyt} maps no layer {name}")
        return layout.find_layer(*layer_map[name])

    def boxes(name):
        found = index(name)
        if found is None:
            return set()
        shapes = set()
        for shape in top.shapes(found).each():
            if not shape.is_box() and not shape.is_polygon():
                continue
            box = shape.bbox()
            shapes.add((round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale)))
        return shapes

    def labels(name):
        found = index(name)
        if found is None:
            return []
        return [(shape.text_string, round(shape.text.x * scale), round(shape.text.y * scale))
                for shape in top.shapes(found).each() if shape.is_text()]

    # Match the pin shapes of every metal, both ways, and find each pin's label on its shape
    metals = sorted(signal_layers | supply_layers, key=lambda name: int(name[1:]))
    for metal in metals:
        lef_boxes = {box: name for name, pin in pins.items() for layer, box in pin["shapes"] if layer == metal}
        gds_boxes = boxes(f"{metal}.PIN")
        for box, name in sorted(lef_boxes.items(), key=lambda item: item[1]):
            if box not in gds_boxes:
                problems.append(f"pin {name} on {metal} at {box} has no pin shape in the layout")
        for box in sorted(gds_boxes - set(lef_boxes)):
            problems.append(f"layout pin shape on {metal} at {box} is in no pin of the abstract")
        named = {}
        for text, x, y in labels(f"{metal}.LABEL"):
            inside = [name for box, name in lef_boxes.items() if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if text not in inside:
                problems.append(f"layout label {text} on {metal} at ({x}, {y}) lies on no shape of that pin")
            named[text] = True
        for name in sorted(set(lef_boxes.values()) - set(named)):
            problems.append(f"pin {name} on {metal} has no label in the layout")
        if lef_boxes or gds_boxes:
            say(f"{metal}: {len(lef_boxes)} pin shapes in the abstract, {len(gds_boxes)} in the layout")

    # Check that the obstructions cover each metal of the layout and no free one
    for metal in metals:
        found = index(metal)
        extent = top.bbox(found) if found is not None else db.Box()
        blocked = macro["obstructions"].get(metal, [])
        if extent.empty():
            if blocked:
                problems.append(f"obstruction on {metal}, which the layout does not use")
            continue
        used = (round(extent.left * scale), round(extent.bottom * scale), round(extent.right * scale), round(extent.top * scale))
        if not any(box[0] <= used[0] and box[1] <= used[1] and box[2] >= used[2] and box[3] >= used[3] for box in blocked):
            problems.append(f"{metal} is used over {used} in the layout, and no obstruction covers it")
    say(f"obstructions checked on {len(metals)} metals")

    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        say(f"{len(problems)} faults")
        sys.exit(1)
    say(f"PASS: {len(pins)} pins on their sides and layers, equal to the layout's pin shapes and labels, every used metal obstructed")


if __name__ == "__main__":
    main()
