#!/usr/bin/env python3
# ABRAXAS-AQ LP layout picture

import argparse
import bisect
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Gate, its SRAM and colour, in legend order
GATES = [
    ("BS", "u_bs_clock_gate.u_cell", "u_bs_sram.u_macro", (215, 25, 28)),
    ("SE", "u_se_clock_gate.u_cell", "u_se_sram.u_macro", (30, 90, 220)),
    ("PE", "u_pe_clock_gate.u_cell", "u_pe_sram.u_macro", (20, 150, 50)),
    ("H0", "u_half_clock_gate0.u_cell", "u_half_sram0.u_macro", (240, 130, 0)),
    ("H1", "u_half_clock_gate1.u_cell", "u_half_sram1.u_macro", (150, 40, 190)),
]
MACROS = {
    "u_bs_sram.u_macro": "BS",
    "u_se_sram.u_macro": "SE",
    "u_pe_sram.u_macro": "PE",
    "u_half_sram0.u_macro": "H0",
    "u_half_sram1.u_macro": "H1",
    "u_row_sram0.u_macro": "R0",
    "u_row_sram1.u_macro": "R1",
    "u_row_sram2.u_macro": "R2",
    "u_row_sram3.u_macro": "R3",
}
PINS = [("GCLK", "gated clock"), ("CLK", "clock feed"), ("ENA", "enable")]
CELL = (228, 228, 228)
MACRO_FILL = (208, 216, 232)
MACRO_EDGE = (60, 70, 95)
HOLD = (0, 175, 190)
CHANNEL = (90, 90, 90)
SKIPPED = ("FILLER", "DECAP", "TAPCELL")
WIRE_KEYWORDS = {"RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "NEW", "(", ")", "*"}

# Glyphs of 5 by 7 pixels, one hex digit pair a row
FONT = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F", "0": "0E11131519110E", "1": "040C040404040E",
    "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    " ": "00000000000000", ",": "000000000C0408", ".": "00000000000C0C", ":": "000C0C000C0C00",
    "-": "0000001F000000", "(": "02040808080402", ")": "08040202020408", "/": "00010204081000",
    "_": "0000000000001F", "+": "0004041F040400",
}


def fail(message):
    print(f"lp picture: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            fail(f"no LEF {path}")
        text = path.read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no MACRO with a SIZE in {' '.join(str(path) for path in paths)}")
    return sizes


def section(text, name, path):
    start = re.search(r"^\s*" + name + r"\s+\d+\s*;", text, re.M)
    end = re.search(r"^\s*END\s+" + name + r"\b", text, re.M)
    if not start or not end:
        fail(f"{path}: no {name} section")
    return text[start.end():end.start()]


def read_components(text, dbu, sizes):
    components = {}
    for statement in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            continue
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(place.group(1)) / dbu
        y = float(place.group(2)) / dbu
        components[name] = (master, x, y, x + width, y + height)
    return components


class Nets:
    def __init__(self, text, vias):
        self.text = text
        self.vias = vias
        self.starts = [match.start() for match in re.finditer(r"^\s*-\s", text, re.M)]

    def on_pin(self, instance, pin):
        position = self.text.find(f"( {instance} {pin} )")
        if position < 0:
            return None, None
        start = self.starts[bisect.bisect_right(self.starts, position) - 1]
        end = self.text.index(";", position)
        statement = self.text[start:end]
        return re.match(r"\s*-\s+(\S+)", statement).group(1), statement

    def wiring(self, statement, dbu):
        segments = []
        vias = []
        parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)
        if len(parts) < 2:
            return segments, vias
        tail = re.compile(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET|PATTERN|ESTCAP|ORIGINAL)\b")
        for part in parts[1:]:
            part = tail.split(part)[0]
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(" and tokens[index - 1] == "RECT":
                    index = tokens.index(")", index) + 1
                elif token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else float(x) / dbu, last[1] if y == "*" else float(y) / dbu))
                    index = tokens.index(")", index) + 1
                elif points and token not in WIRE_KEYWORDS and (token.upper().startswith("VIA") or token in self.vias):
                    vias.append(points[-1])
                    index += 1
                else:
                    index += 1
            segments.extend(zip(points, points[1:]))
        return segments, vias


def west_channel(components):
    columns = {}
    for name, (_, x0, y0, x1, y1) in components.items():
        if re.match(r"u_(row|half)_sram\d\.u_macro$", name):
            columns.setdefault(round(x0, 3), []).append((x0, y0, x1, y1))
    if len(columns) != 2:
        fail(f"the row and half buffers stand in {len(columns)} columns, two expected")
    west, east = (columns[key] for key in sorted(columns))
    return (max(box[2] for box in west), min(box[1] for box in west + east),
            min(box[0] for box in east), max(box[3] for box in west + east))


class Canvas:
    def __init__(self, width, height):
        self.image = np.full((height, width, 3), 255, dtype=np.uint8)
        self.rows, self.columns = np.indices((height, width))

    def fill(self, c0, r0, c1, r1, colour):
        height, width, _ = self.image.shape
        self.image[max(r0, 0):min(r1, height), max(c0, 0):min(c1, width)] = colour

    def frame(self, c0, r0, c1, r1, colour, thick=1, dash=0):
        for row in range(r0, r1):
            for column in (range(c0, c0 + thick), range(c1 - thick, c1)):
                if not dash or (row // dash) % 2 == 0:
                    self.fill(column.start, row, column.stop, row + 1, colour)
        for column in range(c0, c1):
            if not dash or (column // dash) % 2 == 0:
                self.fill(column, r0, column + 1, r0 + thick, colour)
                self.fill(column, r1 - thick, column + 1, r1, colour)

    def text(self, column, row, words, colour, size=2):
        for character in words.upper():
            glyph = FONT.get(character, FONT[" "])
            for line in range(7):
                bits = int(glyph[2 * line:2 * line + 2], 16)
                for bit in range(5):
                    if bits & (0x10 >> bit):
                        self.fill(column + bit * size, row + line * size, column + (bit + 1) * size, row + (line + 1) * size, colour)
            column += 6 * size
        return column

    def paint(self, mask, colours):
        stripe = ((self.rows + self.columns) // 6) % len(colours)
        for index, colour in enumerate(colours):
            self.image[mask & (stripe == index)] = colour


def text_width(words, size=2):
    return 6 * size * len(words) - size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of LP's routed block with its SRAM clock gates, their nets and the hold buffers of the west channel")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="routed DEF of LP")
    parser.add_argument("--lef", required=True, type=Path, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--output", required=True, type=Path, help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    # Read the cell sizes and the DEF
    if not args.def_path.is_file():
        fail(f"no DEF {args.def_path}")
    sizes = lef_sizes(args.lef)
    print(f"lp picture: {len(sizes)} LEF sizes, reading {args.def_path}")
    text = args.def_path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die_area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die_area:
        fail(f"{args.def_path}: no units or die area")
    dbu = float(units.group(1))
    die = [float(value) / dbu for value in die_area.groups()]
    components = read_components(section(text, "COMPONENTS", args.def_path), dbu, sizes)
    via_names = set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS", args.def_path), re.M)) if re.search(r"^\s*VIAS\s", text, re.M) else set()
    nets = Nets(section(text, "NETS", args.def_path), via_names)
    for name in MACROS:
        if name not in components:
            fail(f"macro {name} is not placed in the DEF")

    # Find each gate and the routing of its three nets
    owners = {}
    wiring = {}
    for label, gate, sram, _ in GATES:
        if gate not in components:
            fail(f"gate {gate} is not in the DEF")
        master, x0, y0, _, _ = components[gate]
        summary = []
        for pin, role in PINS:
            net, statement = nets.on_pin(gate, pin)
            if net is None:
                fail(f"gate {gate} has no net on its {pin} pin")
            if pin == "GCLK" and f"( {sram} clk )" not in statement:
                fail(f"the gated clock {net} of {gate} does not reach {sram} clk")
            if net not in wiring:
                wiring[net] = nets.wiring(statement, dbu)
                if not wiring[net][0] and not wiring[net][1]:
                    fail(f"the {role} {net} of {gate} has no routed wiring")
            owners.setdefault(net, []).append((label, pin))
            length = sum(abs(x1 - xa) + abs(y1 - ya) for (xa, ya), (x1, y1) in wiring[net][0])
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0]))
            summary.append(f"{pin} {net} ({pins} pins, {length:.1f} um)")
        print(f"lp picture: {label} gate {gate} {master} at ({x0:.3f}, {y0:.3f}): {', '.join(summary)}")
    shared = [net for net, users in owners.items() if len({label for label, _ in users}) > 1]
    for net in shared:
        print(f"lp picture: net {net} is shared by {', '.join(f'{label} {pin}' for label, pin in owners[net])}, drawn striped")

    # Count the hold buffers inside the west channel by their centres
    channel = west_channel(components)
    holds = {name: box for name, box in components.items() if name.startswith("hold")}
    inside = {name for name, (_, x0, y0, x1, y1) in holds.items()
              if channel[0] < (x0 + x1) / 2 < channel[2] and channel[1] < (y0 + y1) / 2 < channel[3]}
    print(f"lp picture: west channel x {channel[0]:.3f} to {channel[2]:.3f} um, y {channel[1]:.3f} to {channel[3]:.3f} um")
    print(f"lp picture: hold buffers: {len(holds)} in the DEF, {len(inside)} in the west channel, {len(holds) - len(inside)} outside it")

    # Lay out the block over the legend
    margin = 10
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    block_height = int(round((die[3] - die[1]) * scale)) + 2 * margin
    legend_top = block_height + 6
    canvas = Canvas(args.width, legend_top + 72 + 24 * len(shared))

    def to_pixels(x0, y0, x1, y1):
        c0 = margin + int((x0 - die[0]) * scale)
        c1 = max(c0 + 1, margin + int(round((x1 - die[0]) * scale)))
        r1 = block_height - margin - int((y0 - die[1]) * scale)
        r0 = min(r1 - 1, block_height - margin - int(round((y1 - die[1]) * scale)))
        return c0, r0, c1, r1

    # Draw the cells faint, the hold buffers of the channel strong and the macros outlined and named
    cells = 0
    for name, (master, x0, y0, x1, y1) in components.items():
        if name in MACROS or name in inside:
            continue
        cells += 1
        canvas.fill(*to_pixels(x0, y0, x1, y1), CELL)
    for name in inside:
        c0, r0, c1, r1 = to_pixels(*holds[name][1:])
        canvas.fill(c0 - 1, r0 - 1, c1 + 1, r1 + 1, HOLD)
    for name, label in MACROS.items():
        c0, r0, c1, r1 = to_pixels(*components[name][1:])
        canvas.fill(c0, r0, c1, r1, MACRO_FILL)
        canvas.frame(c0, r0, c1, r1, MACRO_EDGE, thick=2)
        canvas.text((c0 + c1 - text_width(label, 3)) // 2, (r0 + r1 - 21) // 2, label, MACRO_EDGE, size=3)
    canvas.frame(*to_pixels(*channel), CHANNEL, dash=4)
    canvas.frame(*to_pixels(*die), (0, 0, 0))

    # Draw the nets, clock feeds first and gated clocks last, each in its gates' colours
    colours = {label: colour for label, _, _, colour in GATES}
    order = {"CLK": 0, "ENA": 1, "GCLK": 2}
    for net in sorted(wiring, key=lambda net: max(order[pin] for _, pin in owners[net])):
        mask = np.zeros(canvas.image.shape[:2], dtype=bool)
        thick = 2 if any(pin == "GCLK" for _, pin in owners[net]) else 1
        segments, vias = wiring[net]
        for (xa, ya), (xb, yb) in segments:
            c0, r0, c1, r1 = to_pixels(min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))
            mask[max(r0 - thick, 0):r1 + thick, max(c0 - thick, 0):c1 + thick] = True
        for x, y in vias:
            c0, r0, c1, r1 = to_pixels(x, y, x, y)
            mask[max(r0 - thick - 1, 0):r1 + thick + 1, max(c0 - thick - 1, 0):c1 + thick + 1] = True
        labels = list(dict.fromkeys(label for label, _ in owners[net]))
        canvas.paint(mask, [colours[label] for label in labels])

    # Mark each gate with a box around the cell
    for label, gate, _, colour in GATES:
        c0, r0, c1, r1 = to_pixels(*components[gate][1:])
        cx, cy = (c0 + c1) // 2, (r0 + r1) // 2
        canvas.fill(cx - 7, cy - 7, cx + 8, cy + 8, (0, 0, 0))
        canvas.fill(cx - 5, cy - 5, cx + 6, cy + 6, colour)
        canvas.fill(c0, r0, c1, r1, (255, 255, 255))

    # Write the legend
    row = legend_top
    column = canvas.text(margin, row + 3, "SRAM clock gates:", (0, 0, 0))
    for label, _, _, colour in GATES:
        canvas.fill(column + 12, row, column + 32, row + 20, (0, 0, 0))
        canvas.fill(column + 14, row + 2, column + 30, row + 18, colour)
        column = canvas.text(column + 38, row + 3, label, (0, 0, 0))
    row += 24
    canvas.text(margin, row + 3, "each boxed, with its GCLK (thick), CLK and ENA wires", (0, 0, 0))
    row += 24
    canvas.fill(margin, row + 3, margin + 20, row + 17, HOLD)
    column = canvas.text(margin + 28, row + 3, f"hold buffers in west channel ({len(inside)} of {len(holds)})", (0, 0, 0))
    canvas.frame(column + 20, row + 1, column + 44, row + 19, CHANNEL, dash=4)
    canvas.text(column + 52, row + 3, "west channel", (0, 0, 0))
    row += 24
    for net in shared:
        labels = list(dict.fromkeys(label for label, _ in owners[net]))
        pins = "/".join(dict.fromkeys(pin for _, pin in owners[net]))
        mask = np.zeros(canvas.image.shape[:2], dtype=bool)
        mask[row + 3:row + 17, margin:margin + 20] = True
        canvas.paint(mask, [colours[label] for label in labels])
        canvas.text(margin + 28, row + 3, f"{pins} net shared by {' and '.join(labels)} gates", (0, 0, 0))
        row += 24
    write_png(args.output, canvas.image)
    height, width, _ = canvas.image.shape
    print(f"lp picture: {cells} cells, {len(MACROS)} macros, {len(GATES)} gates and {len(wiring)} nets drawn into "
          f"{args.output} ({width} x {height} px)")


if __name__ == "__main__":
    main()
