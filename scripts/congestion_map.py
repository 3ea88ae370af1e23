#!/usr/bin/env python3
"""Congestion map from global route guides."""

import argparse
import math
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FE": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
}

# Colour stops of demand over capacity, and the colour above 100%
COLOUR_STOPS = [
    (0.00, (16, 18, 48)),
    (0.25, (30, 70, 170)),
    (0.50, (30, 150, 150)),
    (0.70, (60, 180, 70)),
    (0.80, (230, 220, 40)),
    (0.90, (245, 140, 30)),
    (1.00, (215, 30, 30)),
]
OVER_COLOUR = (255, 60, 255)
OUTLINE_COLOUR = (255, 255, 255)
CORE_COLOUR = (120, 120, 120)
TEXT_COLOUR = (20, 20, 20)
BACKGROUND = (255, 255, 255)

# Glyphs of 5 x 7 dots, one hex pair a row
GLYPHS = {
    " ": "00000000000000", "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E",
    "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E1111111F1111",
    "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F",
    "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E",
    "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111",
    "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D",
    "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E",
    "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404",
    "Z": "1F01020408101F", "%": "18190204081303", ".": "00000000000C0C", "-": "0000001F000000",
    "+": "0004041F040400", "/": "00010204081000", ":": "000C0C000C0C00", "(": "02040808080402",
    ")": "08040202020408", "_": "0000000000001F", "<": "02040810080402", ">": "08040201020408",
    "=": "00001F001F0000", ",": "000000000C0408",
}
GLYPH_SCALE = 2


class InputError(Exception):
    pass


def fail(message):
    print(f"congestion map: FAIL: {message}", flush=True)
    sys.exit(1)


def read_lines(path, what):
    if not Path(path).is_file():
        raise InputError(f"no {what} {path}")
    with open(path, errors="replace") as stream:
        return stream.read().splitlines()


# LEF lines without quoted property strings, which can hold statements of their own over several lines
def read_lef_lines(path, what):
    text = "\n".join(read_lines(path, what))
    text = re.sub(r'"[^"]*"', lambda match: "\n" * match.group(0).count("\n"), text)
    return text.split("\n")


# Read the routing layers of the technology LEF
def read_technology(path):
    layers = {}
    order = []
    database_units = None
    current = None
    for number, line in enumerate(read_lef_lines(path, "technology LEF"), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
            database_units = int(float(words[2]))
        elif words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "direction": None, "pitch": None}
        elif current is not None and words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
            layers[current["name"]] = current
            order.append(current["name"])
            current = None
        elif current is not None and words[0] == "TYPE" and len(words) >= 2:
            current["type"] = words[1]
        elif current is not None and words[0] == "DIRECTION" and len(words) >= 2:
            current["direction"] = words[1]
        elif current is not None and words[0] == "PITCH" and len(words) >= 2:
            try:
                pitches = [float(word) for word in words[1:] if word != ";"]
            except ValueError:
                raise InputError(f"{path}:{number}: pitch not understood: {line.strip()}")
            current["pitch"] = pitches
    routing = {name: layer for name, layer in layers.items() if layer["type"] == "ROUTING"}
    if not routing:
        raise InputError(f"{path}: no routing layers")
    for name, layer in routing.items():
        if layer["direction"] not in ("HORIZONTAL", "VERTICAL") or not layer["pitch"]:
            raise InputError(f"{path}: routing layer {name} has no direction or pitch")
        # Take the pitch across the tracks: the second value of an x y pair on a horizontal layer
        pitches = layer["pitch"]
        if len(pitches) == 2:
            layer["track_pitch"] = pitches[1] if layer["direction"] == "HORIZONTAL" else pitches[0]
        else:
            layer["track_pitch"] = pitches[0]
    return {"units": database_units or 1000, "layers": layers, "order": order, "routing": routing}


# Read each macro's size and obstructions
def read_macros(paths):
    macros = {}
    for path in paths:
        current = None
        in_obstruction = False
        obstruction_layer = None
        for number, line in enumerate(read_lef_lines(path, "macro LEF"), 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                current = {"name": words[1], "size": None, "obstructions": []}
            elif current is None:
                continue
            elif words[0] == "SIZE":
                try:
                    current["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: size not understood: {line.strip()}")
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER" and len(words) >= 2:
                obstruction_layer = words[1]
            elif in_obstruction and words[0] == "RECT":
                try:
                    corners = [float(word) for word in words[1:5]]
                except ValueError:
                    raise InputError(f"{path}:{number}: obstruction not understood: {line.strip()}")
                current["obstructions"].append((obstruction_layer, corners))
            elif in_obstruction and words[0] == "END" and len(words) == 1:
                in_obstruction = False
            elif words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
                if current["size"] is None:
                    raise InputError(f"{path}: macro {current['name']} has no size")
                macros[current["name"]] = current
                current = None
    return macros


# Read the DEF's units, die, rows and components
def read_def(path):
    lines = read_lines(path, "DEF")
    design = None
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    statement = []
    statement_line = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if in_components:
            if words[0] == "END" and len(words) >= 2 and words[1] == "COMPONENTS":
                if statement:
                    raise InputError(f"{path}:{statement_line}: component statement without its ';'")
                in_components = False
                continue
            if not statement:
                if words[0] != "-":
                    raise InputError(f"{path}:{number}: component line not understood: {text}")
                statement_line = number
            statement.extend(words)
            if text.endswith(";"):
                components.append(parse_component(path, statement_line, statement))
                statement = []
            continue
        if words[0] == "DESIGN" and len(words) >= 2:
            design = words[1]
        elif words[0] == "UNITS":
            match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
            if not match:
                raise InputError(f"{path}:{number}: units not understood: {text}")
            units = int(match.group(1))
        elif words[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if len(points) < 2 or not text.endswith(";"):
                raise InputError(f"{path}:{number}: die area not understood: {text}")
            xs = [int(x) for x, _ in points]
            ys = [int(y) for _, y in points]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            match = re.fullmatch(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?.*;", text)
            if not match:
                raise InputError(f"{path}:{number}: row not understood: {text}")
            x, y, count_x, count_y = (int(value) for value in match.group(1, 2, 3, 4))
            step_x = int(match.group(5) or 0)
            step_y = int(match.group(6) or 0)
            rows.append((x, y, x + count_x * step_x, y + count_y * step_y))
        elif words[0] == "COMPONENTS":
            in_components = True
    if in_components:
        raise InputError(f"{path}: COMPONENTS section without its END")
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS statement")
    if die is None:
        raise InputError(f"{path}: no DIEAREA statement")
    return {"design": design or "design", "units": units, "die": die, "rows": rows, "components": components}


def parse_component(path, number, words):
    text = " ".join(words)
    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
    if not match:
        raise InputError(f"{path}:{number}: component not understood: {text}")
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if place is None:
        if re.search(r"\+\s+(PLACED|FIXED|COVER)\b", text):
            raise InputError(f"{path}:{number}: component placement not understood: {text}")
        return {"name": match.group(1), "master": match.group(2), "location": None, "orientation": None}
    orientation = place.group(4)
    if orientation not in ORIENTATIONS:
        raise InputError(f"{path}:{number}: orientation {orientation} not understood")
    return {
        "name": match.group(1),
        "master": match.group(2),
        "location": (int(place.group(2)), int(place.group(3))),
        "orientation": orientation,
    }


# Place the macros' outlines and obstructions in the die
def place_macros(design, macros):
    placed = []
    scale = design["units"]
    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            continue
        if component["location"] is None:
            raise InputError(f"macro {component['name']} ({component['master']}) is not placed")
        width, height = macro["size"]
        matrix = ORIENTATIONS[component["orientation"]]

        # Turn a rectangle of the macro into the die's coordinates
        def transform(rect):
            corners = [(rect[0], rect[1]), (rect[2], rect[3])]
            xs, ys = [], []
            for x, y in corners:
                xs.append(matrix[0] * x + matrix[1] * y)
                ys.append(matrix[2] * x + matrix[3] * y)
            return min(xs), min(ys), max(xs), max(ys)

        outline = transform((0.0, 0.0, width, height))
        origin_x = component["location"][0] - outline[0] * scale
        origin_y = component["location"][1] - outline[1] * scale

        def to_die(rect):
            box = transform(rect)
            return (round(origin_x + box[0] * scale), round(origin_y + box[1] * scale),
                    round(origin_x + box[2] * scale), round(origin_y + box[3] * scale))

        placed.append({
            "name": component["name"],
            "master": component["master"],
            "outline": to_die((0.0, 0.0, width, height)),
            "obstructions": [(layer, to_die(rect)) for layer, rect in macro["obstructions"]],
        })
    return placed


# Read the guides: a net name, then '(', boxes 'x1 y1 x2 y2 LAYER', then ')'
def read_guides(path, known_layers):
    lines = read_lines(path, "guide file")
    nets = []
    net = None
    inside = False
    boxes = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] == "(":
            if net is None or inside:
                raise InputError(f"{path}:{number}: '(' without a net name before it")
            inside = True
        elif len(words) == 1 and words[0] == ")":
            if not inside:
                raise InputError(f"{path}:{number}: ')' without its '('")
            inside = False
            nets.append(net)
            net = None
        elif len(words) == 1 and not inside:
            if net is not None:
                raise InputError(f"{path}:{number}: net {words[0]} follows net {net[0]} that has no guides")
            net = (words[0], [])
        elif len(words) == 5 and inside:
            try:
                x1, y1, x2, y2 = (int(word) for word in words[:4])
            except ValueError:
                raise InputError(f"{path}:{number}: guide line not understood: {line.strip()}")
            if words[4] not in known_layers:
                raise InputError(f"{path}:{number}: layer {words[4]} is not in the technology LEF")
            if x2 <= x1 or y2 <= y1:
                raise InputError(f"{path}:{number}: guide box is empty: {line.strip()}")
            net[1].append((x1, y1, x2, y2, words[4]))
            boxes += 1
        else:
            raise InputError(f"{path}:{number}: guide line not understood: {line.strip()}")
    if inside or net is not None:
        raise InputError(f"{path}: the last net has no closing ')'")
    if boxes == 0:
        raise InputError(f"{path}: no guide boxes")
    return nets


# Take the gcell size from the commonest side of a square guide, and check every box sits on that grid
def find_gcell(nets, die):
    sides = Counter()
    for _, boxes in nets:
        for x1, y1, x2, y2, _ in boxes:
            if x2 - x1 == y2 - y1:
                sides[x2 - x1] += 1
    if not sides:
        raise InputError("no square guide box to take the gcell size from")
    size = sides.most_common(1)[0][0]
    for name, boxes in nets:
        for x1, y1, x2, y2, layer in boxes:
            on_grid = ((x1 - die[0]) % size == 0 and (y1 - die[1]) % size == 0
                       and ((x2 - die[0]) % size == 0 or x2 == die[2])
                       and ((y2 - die[1]) % size == 0 or y2 == die[3]))
            if not on_grid:
                raise InputError(f"net {name}: guide {x1} {y1} {x2} {y2} {layer} is off the {size} gcell grid")
    return size


def parse_layer_range(text, routing_order):
    match = re.fullmatch(r"(\w+)-(\w+)", text)
    if not match or match.group(1) not in routing_order or match.group(2) not in routing_order:
        raise InputError(f"layer range {text} not understood")
    first = routing_order.index(match.group(1))
    last = routing_order.index(match.group(2))
    return routing_order[first:last + 1]


# Take the layer adjustment from the router's log where it lists one per layer, else from the platform's script
def read_adjustments(fastroute_path, log_lines, layers, routing_order):
    script = {}
    if fastroute_path:
        for line in read_lines(fastroute_path, "global route script"):
            words = line.split("#", 1)[0].split()
            if len(words) != 3 or words[0] != "set_global_routing_layer_adjustment":
                continue
            spec = words[1].replace("$::env(MIN_ROUTING_LAYER)", layers[0])
            spec = spec.replace("$::env(MAX_ROUTING_LAYER)", layers[-1])
            try:
                value = float(words[2])
            except ValueError:
                raise InputError(f"{fastroute_path}: adjustment not understood: {line.strip()}")
            if spec == "*":
                names = layers
            elif "-" in spec:
                names = parse_layer_range(spec, routing_order)
            elif spec in routing_order:
                names = [spec]
            else:
                raise InputError(f"{fastroute_path}: layer {spec} not understood")
            for name in names:
                script[name] = value
    logged = {}
    for line in log_lines:
        if "Adjustments of layers:" in line:
            logged = {name: float(value) / 100 for name, value in re.findall(r"(\w+) (\d+(?:\.\d+)?)%", line)}
    source = "the router's log" if logged else "the global route script"
    adjustments = logged or script
    missing = [name for name in layers if name not in adjustments]
    if missing:
        raise InputError(f"no layer adjustment for {', '.join(missing)} in {source}")
    return adjustments, script, source


# Read the router's resource and congestion tables
def read_router_tables(log_lines):
    resources = {}
    congestion = {}
    notes = []
    section = None
    for line in log_lines:
        if "Routing resources analysis" in line:
            section = "resources"
            resources = {}
            continue
        if "Final congestion report" in line:
            section = "congestion"
            congestion = {}
            continue
        words = line.split()
        if section == "resources" and len(words) == 5 and words[1] in ("Horizontal", "Vertical"):
            resources[words[0]] = (int(words[2]), int(words[3]))
        elif section == "congestion" and len(words) >= 4 and re.fullmatch(r"\d+", words[1] or ""):
            if words[0] != "Total":
                congestion[words[0]] = (int(words[1]), int(words[2]))
            else:
                section = None
        if "Overflow" in line or "Tightest area" in line:
            notes.append(re.sub(r"^\[\w+ [\w-]+\]\s*", "", line.strip()))
    return resources, congestion, notes


class Grid:
    def __init__(self, die, size):
        self.die = die
        self.size = size
        self.columns = max(1, (die[2] - die[0]) // size)
        self.rows = max(1, (die[3] - die[1]) // size)
        self.x_edges = np.array([die[0] + size * index for index in range(self.columns)] + [die[2]], dtype=np.int64)
        self.y_edges = np.array([die[1] + size * index for index in range(self.rows)] + [die[3]], dtype=np.int64)

    def column(self, x):
        return min(max((x - self.die[0]) // self.size, 0), self.columns - 1)

    def row(self, y):
        return min(max((y - self.die[1]) // self.size, 0), self.rows - 1)

    def span(self, box):
        x1, y1, x2, y2 = box
        return self.column(x1), self.column(x2 - 1), self.row(y1), self.row(y2 - 1)

    def blocked_across(self, box, horizontal):
        # A track is lost to a gcell only where the box spans the whole gcell along it
        x_overlap = np.clip(np.minimum(self.x_edges[1:], box[2]) - np.maximum(self.x_edges[:-1], box[0]), 0, None)
        y_overlap = np.clip(np.minimum(self.y_edges[1:], box[3]) - np.maximum(self.y_edges[:-1], box[1]), 0, None)
        if horizontal:
            spans = (x_overlap == np.diff(self.x_edges)).astype(float)
            return np.outer(y_overlap, spans).astype(float)
        spans = (y_overlap == np.diff(self.y_edges)).astype(float)
        return np.outer(spans, x_overlap).astype(float)

    def centre(self, row, column):
        return ((self.x_edges[column] + self.x_edges[column + 1]) / 2, (self.y_edges[row] + self.y_edges[row + 1]) / 2)


# Count the nets whose guides run along the layer through each gcell, once a net
def count_demand(nets, grid, layers, technology):
    demand = {layer: np.zeros(grid.rows * grid.columns, dtype=np.int64) for layer in layers}
    cells = {layer: [] for layer in layers}
    skipped = Counter()
    for _, boxes in nets:
        by_layer = {}
        for x1, y1, x2, y2, layer in boxes:
            if layer not in demand:
                skipped[layer] += 1
                continue
            column_low, column_high, row_low, row_high = grid.span((x1, y1, x2, y2))
            horizontal = technology["routing"][layer]["direction"] == "HORIZONTAL"
            along = column_high - column_low if horizontal else row_high - row_low

            # Skip a box one gcell long along the layer, since it holds a via or a pin's access and no run
            if along == 0:
                skipped["via"] += 1
                continue
            rows = np.arange(row_low, row_high + 1)
            columns = np.arange(column_low, column_high + 1)
            by_layer.setdefault(layer, []).append((rows[:, None] * grid.columns + columns[None, :]).ravel())
        for layer, parts in by_layer.items():
            flat = parts[0] if len(parts) == 1 else np.unique(np.concatenate(parts))
            cells[layer].append(flat)
    for layer in layers:
        if cells[layer]:
            demand[layer] = np.bincount(np.concatenate(cells[layer]), minlength=grid.rows * grid.columns)
        demand[layer] = demand[layer].reshape(grid.rows, grid.columns)
    return demand, skipped


# Count the free tracks across each gcell, less the adjustment
def count_capacity(grid, layers, technology, adjustments, placed, units):
    capacity = {}
    for layer in layers:
        routing = technology["routing"][layer]
        pitch = routing["track_pitch"] * units
        horizontal = routing["direction"] == "HORIZONTAL"
        if horizontal:
            across = np.repeat(np.diff(grid.y_edges)[:, None], grid.columns, axis=1).astype(float)
        else:
            across = np.repeat(np.diff(grid.x_edges)[None, :], grid.rows, axis=0).astype(float)
        blocked = np.zeros((grid.rows, grid.columns))
        for macro in placed:
            for obstruction_layer, box in macro["obstructions"]:
                if obstruction_layer == layer:
                    blocked += grid.blocked_across(box, horizontal)
        free = np.clip(across - blocked, 0.0, None)
        capacity[layer] = free / pitch * (1.0 - adjustments[layer])
    return capacity


def ratios_of(demand, capacity):
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(capacity > 1e-9, demand / np.maximum(capacity, 1e-9), np.where(demand > 0, np.inf, 0.0))
    return ratio


# Name the place of a point: the macro under it, the channel around it, or the open core
def describe(point, placed, core, units):
    x, y = point
    for macro in placed:
        x1, y1, x2, y2 = macro["outline"]
        if x1 <= x < x2 and y1 <= y < y2:
            return f"over {macro['name']}"
    left = (core[0], "the core's left edge")
    right = (core[2], "the core's right edge")
    below = (core[1], "the core's bottom edge")
    above = (core[3], "the core's top edge")
    for macro in placed:
        x1, y1, x2, y2 = macro["outline"]
        if y1 <= y < y2:
            if left[0] <= x2 <= x:
                left = (x2, macro["name"])
            if x <= x1 <= right[0]:
                right = (x1, macro["name"])
        if x1 <= x < x2:
            if below[0] <= y2 <= y:
                below = (y2, macro["name"])
            if y <= y1 <= above[0]:
                above = (y1, macro["name"])
    macro_names = {macro["name"] for macro in placed}
    choices = []
    for low, high in ((left, right), (below, above)):
        if low[1] in macro_names or high[1] in macro_names:
            choices.append((high[0] - low[0], low[1], high[1]))
    choices = [choice for choice in choices if choice[0] <= 30 * units]
    if choices:
        width, first, second = min(choices)
        return f"channel between {first} and {second}, {width / units:.1f} um wide"
    for macro in placed:
        x1, y1, x2, y2 = macro["outline"]
        distance = math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2))
        if distance <= 3 * units:
            return f"beside {macro['name']}"
    return "open core"


# Group touching gcells at or over the threshold on their worst layer
def hot_spots(worst, threshold):
    hot = worst >= threshold
    label = np.zeros(worst.shape, dtype=np.int64)
    spots = []
    for start in zip(*np.nonzero(hot)):
        if label[start]:
            continue
        label[start] = len(spots) + 1
        stack = [start]
        members = []
        while stack:
            row, column = stack.pop()
            members.append((row, column))
            for step_row in (-1, 0, 1):
                for step_column in (-1, 0, 1):
                    neighbour = (row + step_row, column + step_column)
                    if (0 <= neighbour[0] < worst.shape[0] and 0 <= neighbour[1] < worst.shape[1]
                            and hot[neighbour] and not label[neighbour]):
                        label[neighbour] = len(spots) + 1
                        stack.append(neighbour)
        spots.append(members)
    return spots


def colour_table(values):
    table = np.zeros(values.shape + (3,), dtype=np.uint8)
    clipped = np.clip(values, 0.0, 1.0)
    for channel in range(3):
        table[..., channel] = np.interp(clipped, [stop for stop, _ in COLOUR_STOPS],
                                        [colour[channel] for _, colour in COLOUR_STOPS]).astype(np.uint8)
    table[values > 1.0] = OVER_COLOUR
    return table


def draw_text(image, x, y, text, colour=TEXT_COLOUR, scale=GLYPH_SCALE):
    for character in text.upper():
        pattern = GLYPHS.get(character, GLYPHS[" "])
        for row in range(7):
            bits = int(pattern[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[max(top, 0):max(top + scale, 0), max(left, 0):max(left + scale, 0)] = colour
        x += 6 * scale
    return x


def text_width(text, scale=GLYPH_SCALE):
    return len(text) * 6 * scale


def draw_box(image, left, top, right, bottom, colour, thickness=1):
    height, width = image.shape[:2]
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    if left > right or top > bottom:
        return
    image[top:top + thickness, left:right + 1] = colour
    image[max(bottom - thickness + 1, 0):bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, max(right - thickness + 1, 0):right + 1] = colour


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# Draw the worst layer of each gcell over the die, with macro outlines, axes in um and a legend
def draw_map(path, title, grid, worst, placed, core, units, width=800):
    margin_left, margin_right, margin_top = 56, 24, 52
    map_width = width - margin_left - margin_right
    die_width = grid.die[2] - grid.die[0]
    die_height = grid.die[3] - grid.die[1]
    scale = map_width / die_width
    map_height = int(round(die_height * scale))
    legend_top = margin_top + map_height + 56
    height = legend_top + 56
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)

    # Fill the map from the gcell under each pixel
    pixel_x = grid.die[0] + (np.arange(map_width) + 0.5) / scale
    pixel_y = grid.die[3] - (np.arange(map_height) + 0.5) / scale
    columns = np.clip(np.searchsorted(grid.x_edges, pixel_x, side="right") - 1, 0, grid.columns - 1)
    rows = np.clip(np.searchsorted(grid.y_edges, pixel_y, side="right") - 1, 0, grid.rows - 1)
    colours = colour_table(worst)
    image[margin_top:margin_top + map_height, margin_left:margin_left + map_width] = colours[rows][:, columns]

    def to_pixel(x, y):
        return (margin_left + int(round((x - grid.die[0]) * scale)),
                margin_top + int(round((grid.die[3] - y) * scale)))

    # Outline the core and the macros, and name each macro
    left, top = to_pixel(core[0], core[3])
    right, bottom = to_pixel(core[2], core[1])
    draw_box(image, left, top, right, bottom, CORE_COLOUR)
    for macro in placed:
        x1, y1, x2, y2 = macro["outline"]
        left, top = to_pixel(x1, y2)
        right, bottom = to_pixel(x2, y1)
        draw_box(image, left, top, right, bottom, OUTLINE_COLOUR, 2)
        # Name the macro by its instance, short, and at half size where even that does not fit
        label = re.sub(r"^u_|_?sram", "", macro["name"].split(".")[0]) or macro["name"].split(".")[0]
        label_scale = GLYPH_SCALE if text_width(label) <= right - left - 6 else 1
        if text_width(label, label_scale) <= right - left - 4:
            draw_text(image, left + (right - left - text_width(label, label_scale)) // 2, top + 6, label,
                      OUTLINE_COLOUR, label_scale)
    draw_box(image, margin_left - 1, margin_top - 1, margin_left + map_width, margin_top + map_height, TEXT_COLOUR)

    # Mark the axes every 20 um
    step = 20 * units
    for x in range(grid.die[0] - grid.die[0] % step, grid.die[2] + 1, step):
        if x < grid.die[0]:
            continue
        pixel, _ = to_pixel(x, grid.die[1])
        image[margin_top + map_height:margin_top + map_height + 5, pixel] = TEXT_COLOUR
        label = f"{x // units}"
        draw_text(image, pixel - text_width(label) // 2, margin_top + map_height + 8, label)
    for y in range(grid.die[1] - grid.die[1] % step, grid.die[3] + 1, step):
        if y < grid.die[1]:
            continue
        _, pixel = to_pixel(grid.die[0], y)
        image[pixel, margin_left - 6:margin_left - 1] = TEXT_COLOUR
        label = f"{y // units}"
        draw_text(image, margin_left - 10 - text_width(label), pixel - 7, label)
    draw_text(image, margin_left + map_width - text_width("X UM"), margin_top + map_height + 24, "X UM")
    draw_text(image, 4, margin_top - 20, "Y UM")
    draw_text(image, margin_left, 8, title)

    # Draw the legend: a bar from 0 to 100% and a swatch over it
    bar_left, bar_width = margin_left, 480
    values = np.linspace(0.0, 1.0, bar_width)
    image[legend_top:legend_top + 16, bar_left:bar_left + bar_width] = colour_table(values)[None, :, :]
    draw_box(image, bar_left - 1, legend_top - 1, bar_left + bar_width, legend_top + 16, TEXT_COLOUR)
    for mark in (0.0, 0.25, 0.5, 0.75, 0.9, 1.0):
        pixel = bar_left + min(int(mark * bar_width), bar_width - 1)
        label = f"{int(round(mark * 100))}%"
        if mark == 0.9:
            image[legend_top - 6:legend_top - 1, pixel] = TEXT_COLOUR
            draw_text(image, pixel - text_width(label) // 2, legend_top - 22, label)
        else:
            image[legend_top + 16:legend_top + 21, pixel] = TEXT_COLOUR
            draw_text(image, pixel - text_width(label) // 2, legend_top + 24, label)
    swatch = bar_left + bar_width + 40
    image[legend_top:legend_top + 16, swatch:swatch + 24] = OVER_COLOUR
    draw_box(image, swatch - 1, legend_top - 1, swatch + 24, legend_top + 16, TEXT_COLOUR)
    draw_text(image, swatch + 32, legend_top + 2, "OVER 100%")
    write_png(path, image)
    return width, height


def format_ratio(value):
    return "blocked" if math.isinf(value) else f"{100 * value:.0f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True, help="route guides of the global route")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro, once a file")
    parser.add_argument("--log", help="the global route log, for its adjustments and tables")
    parser.add_argument("--fastroute", help="the platform's global route script, for its adjustment")
    parser.add_argument("--layers", default="M2-M7", help="routing layers counted, as FIRST-LAST")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--title", help="title of the picture")
    parser.add_argument("--worst", type=int, default=20, help="worst gcells listed")
    arguments = parser.parse_args()

    try:
        print(f"congestion map: reading {arguments.tech_lef}", flush=True)
        technology = read_technology(arguments.tech_lef)
        routing_order = [name for name in technology["order"] if name in technology["routing"]]
        layers = parse_layer_range(arguments.layers, routing_order)
        macros = read_macros(arguments.macro_lef)
        print(f"congestion map: reading {arguments.def_path}", flush=True)
        design = read_def(arguments.def_path)
        units = design["units"]
        if units != technology["units"]:
            print(f"congestion map: note: DEF units {units} differ from the LEF's {technology['units']}")
        placed = place_macros(design, macros)
        log_lines = read_lines(arguments.log, "router log") if arguments.log else []
        if not arguments.log and not arguments.fastroute:
            raise InputError("give the router's log or the global route script for the layer adjustment")
        adjustments, script_adjustments, adjustment_source = read_adjustments(
            arguments.fastroute, log_lines, layers, routing_order)
        print(f"congestion map: reading {arguments.guide}", flush=True)
        nets = read_guides(arguments.guide, technology["layers"])
        size = find_gcell(nets, design["die"])
    except InputError as error:
        fail(str(error))

    die = design["die"]
    if design["rows"]:
        core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
        row_heights = sorted({b[1] - a[1] for a, b in zip(sorted(design["rows"], key=lambda r: r[1]),
                                                          sorted(design["rows"], key=lambda r: r[1])[1:])} - {0})
        if row_heights:
            core = (core[0], core[1], core[2], core[3] + row_heights[0])
    else:
        core = die
    grid = Grid(die, size)
    print(f"congestion map: {len(nets)} nets on a {grid.columns} x {grid.rows} grid of {size / units:.3f} um gcells",
          flush=True)

    demand, skipped = count_demand(nets, grid, layers, technology)
    capacity = count_capacity(grid, layers, technology, adjustments, placed, units)
    ratio = {layer: ratios_of(demand[layer], capacity[layer]) for layer in layers}
    stack = np.stack([ratio[layer] for layer in layers])
    worst = stack.max(axis=0)
    worst_layer = np.array(layers)[stack.argmax(axis=0)]
    resources, congestion, notes = read_router_tables(log_lines)

    # Draw the picture
    Path(arguments.png).parent.mkdir(parents=True, exist_ok=True)
    title = arguments.title or f"{design['design']}: worst layer demand / capacity per gcell"
    picture_width, picture_height = draw_map(arguments.png, title, grid, worst, placed, core, units)
    print(f"congestion map: picture {arguments.png} ({picture_width} x {picture_height} px)", flush=True)

    # Write the summary
    out = []

    def um(value):
        return value / units

    out.append(f"Congestion of {design['design']} from its global route guides")
    out.append("")
    out.append(f"guides       {arguments.guide} ({len(nets)} nets)")
    out.append(f"DEF          {arguments.def_path}")
    out.append(f"die          {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, core "
               f"({um(core[0]):.3f}, {um(core[1]):.3f}) to ({um(core[2]):.3f}, {um(core[3]):.3f}) um")
    out.append(f"gcell        {um(size):.3f} um, grid {grid.columns} x {grid.rows}, the last column "
               f"{um(grid.x_edges[-1] - grid.x_edges[-2]):.3f} um and the last row {um(grid.y_edges[-1] - grid.y_edges[-2]):.3f} um wide")
    adjustment_text = ", ".join(f"{name} {100 * adjustments[name]:.0f}%" for name in layers)
    out.append(f"adjustment   {adjustment_text} (from {adjustment_source})")
    if script_adjustments and any(abs(script_adjustments.get(name, -1) - adjustments[name]) > 1e-9 for name in layers):
        out.append(f"             note: the global route script gives "
                   + ", ".join(f"{name} {100 * script_adjustments.get(name, 0):.0f}%" for name in layers))
    out.append(f"macros       {len(placed)}: " + ", ".join(
        f"{macro['name']} ({macro['master']})" for macro in placed))
    ignored = ", ".join(f"{count} on {layer}" for layer, count in sorted(skipped.items()) if layer != "via")
    out.append(f"not counted  {skipped.get('via', 0)} one-gcell boxes (vias and pin access)"
               + (f", boxes outside {layers[0]}-{layers[-1]}: {ignored}" if ignored else ""))
    out.append("")
    out.append("Demand is the count of nets whose guide runs along the layer through a gcell, once a net.")
    out.append("Capacity is the gcell's width across the layer over the pitch, less the adjustment, and zero")
    out.append("where a macro obstructs the layer. The router counts both on gcell edges instead.")
    out.append("")
    header = (f"{'layer':<6}{'dir':<5}{'pitch_um':>9}{'capacity':>11}{'demand':>9}{'usage_%':>9}"
              f"{'over_90%':>10}{'over_100%':>11}{'peak_%':>9}{'router_res':>12}{'router_dem':>12}{'router_%':>10}")
    out.append(header)
    out.append("-" * len(header))
    totals = [0.0, 0, 0, 0, 0, 0]
    for layer in layers:
        routing = technology["routing"][layer]
        layer_capacity = float(capacity[layer].sum())
        layer_demand = int(demand[layer].sum())
        over_90 = int((ratio[layer] >= 0.9).sum())
        over_100 = int((ratio[layer] > 1.0).sum())
        peak = float(ratio[layer].max())
        router_resource, router_demand = congestion.get(layer, (None, None))
        if router_resource is None and layer in resources:
            router_resource = resources[layer][1]
        router_usage = f"{100 * router_demand / router_resource:.2f}" if router_resource and router_demand is not None else "-"
        out.append(f"{layer:<6}{routing['direction'][0]:<5}{routing['track_pitch']:>9.3f}{layer_capacity:>11.0f}"
                   f"{layer_demand:>9}{100 * layer_demand / max(layer_capacity, 1e-9):>9.2f}{over_90:>10}{over_100:>11}"
                   f"{format_ratio(peak):>9}{router_resource if router_resource is not None else '-':>12}"
                   f"{router_demand if router_demand is not None else '-':>12}{router_usage:>10}")
        totals[0] += layer_capacity
        totals[1] += layer_demand
        totals[2] += over_90
        totals[3] += over_100
        totals[4] += router_resource or 0
        totals[5] += router_demand or 0
    router_total = f"{100 * totals[5] / totals[4]:.2f}" if totals[4] else "-"
    out.append(f"{'total':<6}{'':<5}{'':>9}{totals[0]:>11.0f}{totals[1]:>9}{100 * totals[1] / max(totals[0], 1e-9):>9.2f}"
               f"{totals[2]:>10}{totals[3]:>11}{'':>9}{totals[4] or '-':>12}{totals[5] or '-':>12}{router_total:>10}")
    out.append("")
    out.append(f"gcells at or over 90% on their worst layer: {int((worst >= 0.9).sum())}, "
               f"over 100%: {int((worst > 1.0).sum())} of {grid.rows * grid.columns}")
    if resources:
        out.append("router's resources before and after derating: " + ", ".join(
            f"{layer} {resources[layer][0]} to {resources[layer][1]}" for layer in layers if layer in resources))
    for note in notes[-3:]:
        out.append(f"router: {note}")
    out.append("")

    # List the worst gcells of any layer
    out.append("Worst gcells (demand / capacity on one layer)")
    out.append(f"{'rank':<6}{'layer':<7}{'x_um':>9}{'y_um':>9}{'demand':>8}{'capacity':>10}{'ratio_%':>9}  site")
    order = []
    for layer in layers:
        flat = ratio[layer].ravel()
        top = np.argsort(-flat, kind="stable")[:arguments.worst]
        order.extend((flat[position], int(demand[layer].ravel()[position]), layer, position) for position in top)
    order.sort(key=lambda item: (-item[0], -item[1]))
    for rank, (value, count, layer, position) in enumerate(order[:arguments.worst], 1):
        if value <= 0:
            break
        row, column = divmod(int(position), grid.columns)
        centre = grid.centre(row, column)
        out.append(f"{rank:<6}{layer:<7}{um(centre[0]):>9.2f}{um(centre[1]):>9.2f}{count:>8}"
                   f"{capacity[layer][row, column]:>10.2f}{format_ratio(value):>9}  {describe(centre, placed, core, units)}")
    out.append("")

    # Group the hot spots, at a lower threshold where no gcell reaches 90%
    threshold = 0.9
    spots = hot_spots(worst, threshold)
    if not spots:
        threshold = max(0.5, float(np.nanmax(np.where(np.isinf(worst), 0, worst))) * 0.9)
        spots = hot_spots(worst, threshold)
    out.append(f"Hot spots: touching gcells at or over {100 * threshold:.0f}% on their worst layer, largest first")
    out.append(f"{'gcells':<8}{'peak_%':>7}  {'x_um':<15}{'y_um':<15}{'layers':<14}site of the peak")
    spots.sort(key=lambda members: (-len(members), -max(worst[m] for m in members)))
    for members in spots[:12]:
        rows_in = [m[0] for m in members]
        columns_in = [m[1] for m in members]
        peak_member = max(members, key=lambda m: worst[m])
        spot_layers = Counter(str(worst_layer[m]) for m in members)
        layer_text = ",".join(name for name, _ in spot_layers.most_common(3))
        x_text = f"{um(grid.x_edges[min(columns_in)]):.1f}-{um(grid.x_edges[max(columns_in) + 1]):.1f}"
        y_text = f"{um(grid.y_edges[min(rows_in)]):.1f}-{um(grid.y_edges[max(rows_in) + 1]):.1f}"
        out.append(f"{len(members):<8}{format_ratio(worst[peak_member]):>7}  {x_text:<15}{y_text:<15}{layer_text:<14}"
                   f"{describe(grid.centre(*peak_member), placed, core, units)}")
    if len(spots) > 12:
        out.append(f"and {len(spots) - 12} smaller ones")
    out.append("")
    out.append(f"picture      {arguments.png} ({picture_width} x {picture_height} px)")

    Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.summary).write_text("\n".join(out) + "\n")
    print("\n".join(out), flush=True)
    print(f"congestion map: summary {arguments.summary}", flush=True)


if __name__ == "__main__":
    main()
