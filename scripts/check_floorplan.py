#!/usr/bin/env python3
"""ABRAXAS-AQ floorplan check"""

import argparse
import glob
import math
import os
import re
import sys

WEST_PORTS = re.compile(r"^(in_valid|in_sos|in_data\[\d+\]|clk|rst_n)$")
EAST_PORTS = re.compile(r"^(out_valid|out_result\[\d+\])$")
FABRIC_PORTS = re.compile(r"^(hclk|hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hburst\[\d+\]"
                          r"|hprot\[\d+\]|hwdata\[\d+\]|hready|hreadyout|hrdata\[\d+\]|hresp)$")
SCAN_PORTS = re.compile(r"^(scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
WEST_MACROS = ("u_row_sram0", "u_row_sram1", "u_row_sram2")
EAST_MACROS = ("u_row_sram3", "u_half_sram0", "u_half_sram1")
CORNER_MACROS = ("u_bs_sram", "u_se_sram", "u_pe_sram")
L2_WEST_MACROS = ("u_row_sram0", "u_row_sram1")
L2_EAST_MACROS = ("u_row_sram2", "u_row_sram3")
L2_HALF_MACROS = ("u_half_sram0", "u_half_sram1")
SPARE_GATES = {"tie": "TIELOx1_ASAP7_75t_L", "inv": "INVx2_ASAP7_75t_L", "buf": "BUFx2_ASAP7_75t_L",
               "nand2": "NAND2x1_ASAP7_75t_L", "nor2": "NOR2x1_ASAP7_75t_L", "aoi21": "AOI21x1_ASAP7_75t_L",
               "oai21": "OAI21x1_ASAP7_75t_L", "xor2": "XOR2x1_ASAP7_75t_L", "mux2": "AO22x1_ASAP7_75t_L"}


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"pass: {message}")
        else:
            self.failures += 1
            print(f"FAIL: {message}")


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: no flow settings in {path}")
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
            continue

        # Read an included file in place, so that later lines win as in make. Its name is taken
        # beside the including file, as $(dir $(lastword $(MAKEFILE_LIST))) gives it.
        match = re.match(r"^\s*include\s+(.+?)\s*$", line)
        if match:
            read_config(os.path.join(os.path.dirname(path), os.path.basename(re.sub(r"\$\(.*\)", "", match.group(1)))), settings)
            continue

        # Drop what the file undefines or stops exporting, since the flow's scripts read only exported settings
        match = re.match(r"^\s*(?:undefine|unexport)\s+(\w+)\s*$", line)
        if match:
            settings.pop(match.group(1), None)
    return settings


def read_lef_sizes(platform):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")]
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit(f"FAIL: no LEF sizes found under {platform}")
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def records(body):
    return [record.strip() for record in body.split(";") if record.strip().startswith("-")]


def check_release_macros(check, macros, core):
    tolerance = 0.01
    for wrapper in WEST_MACROS:
        master, status, position, orient, width, height = macros.get(wrapper, (None,) * 6)
        check.expect(orient == "FN" and position and abs(position[0] - core[0]) < tolerance,
                     f"{wrapper} mirrored (MY) against the core's west edge: {orient} at {position}")
    east_x = {macros[w][2][0] for w in EAST_MACROS if w in macros and macros[w][2]}
    for wrapper in EAST_MACROS:
        master, status, position, orient, width, height = macros.get(wrapper, (None,) * 6)
        check.expect(orient == "N" and len(east_x) == 1, f"{wrapper} in R0 in the east column: {orient} at {position}")
    for wrapper in CORNER_MACROS:
        master, status, position, orient, width, height = macros.get(wrapper, (None,) * 6)
        check.expect(orient == "N" and position and abs(position[0] + width - core[2]) < tolerance,
                     f"{wrapper} in R0 against the core's east edge: {orient} at {position}")
    if "u_bs_sram" in macros and "u_se_sram" in macros:
        check.expect(abs(macros["u_bs_sram"][2][1] + macros["u_bs_sram"][5] - core[3]) < 0.1
                     and abs(macros["u_se_sram"][2][1] - core[1]) < 0.1, "BS at the north-east and SE at the south-east corner")


def check_l2_macros(check, macros, core, settings, row_segments, row_height, site_width):
    tolerance = 0.01
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    channel_min = float(settings["L2_CHANNEL_MIN"])
    middle = (core[1] + core[3]) / 2
    placed = {wrapper: component for wrapper, component in macros.items() if component[2]}

    # Row buffers in two facing columns, the half buffers back to back with the east one
    for wrapper in L2_WEST_MACROS:
        master, status, position, orient, width, height = macros.get(wrapper, (None,) * 6)
        check.expect(orient == "FN" and position and abs(position[0] - core[0]) < tolerance,
                     f"{wrapper} mirrored (MY) against the core's west edge: {orient} at {position}")
    west_edge = max((placed[w][2][0] + placed[w][4] for w in L2_WEST_MACROS if w in placed), default=None)
    for wrapper in L2_EAST_MACROS:
        master, status, position, orient, width, height = macros.get(wrapper, (None,) * 6)
        check.expect(orient == "N" and position and west_edge is not None and position[0] > west_edge + tolerance,
                     f"{wrapper} in R0 east of the west column: {orient} at {position}")
    for half, row in zip(L2_HALF_MACROS, L2_EAST_MACROS):
        master, status, position, orient, width, height = macros.get(half, (None,) * 6)
        beside = placed.get(row)
        abutting = position and beside and abs(position[0] - beside[2][0] - beside[4]) < tolerance and abs(position[1] - beside[2][1]) < tolerance
        check.expect(orient == "FN" and abutting, f"{half} mirrored (MY) back to back with {row}: {orient} at {position}")

    # Each column of two at mid-height, the halos of both macros between them
    for lower, upper in (L2_WEST_MACROS, L2_EAST_MACROS, L2_HALF_MACROS):
        if lower not in placed or upper not in placed:
            check.expect(False, f"{lower} and {upper} stacked at mid-height with their halos (not both placed)")
            continue
        bottom, top = placed[lower], placed[upper]
        gap = top[2][1] - bottom[2][1] - bottom[5]
        offset = (bottom[2][1] + top[2][1] + top[5]) / 2 - middle
        check.expect(abs(bottom[2][0] - top[2][0]) < tolerance and gap >= 2 * halo_y - tolerance and abs(offset) <= row_height + tolerance,
                     f"{lower} and {upper} stacked at mid-height with their halos: {gap:.3f} um apart (at least {2 * halo_y:.2f}), "
                     f"centre {offset:+.3f} um from the core's middle")

    # Luma channel between the row-buffer columns
    east_edge = min((placed[w][2][0] for w in L2_EAST_MACROS if w in placed), default=None)
    if west_edge is None or east_edge is None:
        check.expect(False, "luma channel between the row-buffer columns (a column is not placed)")
    else:
        between = east_edge - west_edge - 2 * halo_x
        check.expect(between >= channel_min - 1e-6,
                     f"luma channel {between:.3f} um wide between the halos, at least L2_CHANNEL_MIN {channel_min:g} um")

        # Rows are cut at the halos and their ends snapped inward onto the site grid, so each end may lose up to a site
        column = [placed[w] for w in L2_WEST_MACROS + L2_EAST_MACROS if w in placed]
        band_low = min(c[2][1] for c in column) - halo_y
        band_high = max(c[2][1] + c[5] for c in column) + halo_y
        band = {y for x, y, end in row_segments if y < band_high and y + row_height > band_low}
        channel_rows = [(x, y, end) for x, y, end in row_segments
                        if y in band and x >= west_edge - tolerance and end <= east_edge + tolerance]
        missing = band - {y for x, y, end in channel_rows}
        narrowest = min((end - x for x, y, end in channel_rows), default=0.0)
        allowed = channel_min - 2 * site_width
        check.expect(channel_rows and not missing and narrowest >= allowed - 1e-6,
                     f"{len(channel_rows)} rows in the luma channel, narrowest {narrowest:.3f} um, at least {allowed:.3f} um "
                     f"(L2_CHANNEL_MIN less a site at either end; {len(missing)} rows of the columns' height missing)")

    # BS and SE in the east corners, PE at mid-height west of them
    for wrapper in ("u_bs_sram", "u_se_sram"):
        master, status, position, orient, width, height = macros.get(wrapper, (None,) * 6)
        check.expect(orient == "N" and position and abs(position[0] + width - core[2]) < tolerance,
                     f"{wrapper} in R0 against the core's east edge: {orient} at {position}")
    if "u_bs_sram" in placed and "u_se_sram" in placed:
        check.expect(abs(macros["u_bs_sram"][2][1] + macros["u_bs_sram"][5] - core[3]) < 0.1
                     and abs(macros["u_se_sram"][2][1] - core[1]) < 0.1, "BS at the north-east and SE at the south-east corner")
    master, status, position, orient, width, height = macros.get("u_pe_sram", (None,) * 6)
    if position and "u_bs_sram" in placed and "u_se_sram" in placed:
        offset = position[1] + height / 2 - middle
        wide_west = min(placed["u_bs_sram"][2][0], placed["u_se_sram"][2][0])
        check.expect(orient == "N" and abs(offset) <= row_height + tolerance and position[0] + width < wide_west,
                     f"u_pe_sram in R0 at mid-height west of BS and SE: {orient} at {position}, centre {offset:+.3f} um from the core's middle, "
                     f"east edge at {position[0] + width:.3f} um against their west edge at {wide_west:.3f} um")
    else:
        check.expect(False, f"u_pe_sram in R0 at mid-height west of BS and SE: {orient} at {position}")


def check_spares(check, components, row_segments, row_height, reach):
    clusters = {}
    for name, component in components.items():
        match = re.match(r"^spare_(\d+)_(\w+)$", name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = component

    # Each cluster holds a tie, the eight gates and a scan flop
    incomplete = []
    for index, cells in sorted(clusters.items()):
        kinds_ok = set(cells) == set(SPARE_GATES) | {"flop"}
        masters_ok = all(cells[kind][0] == master for kind, master in SPARE_GATES.items() if kind in cells)
        if not (kinds_ok and masters_ok and cells.get("flop", ("",))[0].startswith("SDF")):
            incomplete.append(f"spare_{index}")
    check.expect(clusters and not incomplete,
                 f"{len(clusters)} spare clusters of a tie, eight gates and a scan flop ({len(incomplete)} incomplete{': ' + ', '.join(incomplete[:5]) if incomplete else ''})")
    gates = [(f"spare_{index}_{kind}", cell) for index, cells in clusters.items() for kind, cell in cells.items() if kind != "flop"]
    loose = [f"{name} {cell[1]}" for name, cell in sorted(gates) if cell[1] != "FIXED"]
    check.expect(gates and not loose, f"{len(gates)} spare gates and ties FIXED ({len(loose)} not{': ' + ', '.join(loose[:5]) if loose else ''})")

    # Sample every row along its middle each micron and at its ends, against each cluster's centre
    centres = []
    for cells in clusters.values():
        boxes = [(c[2][0], c[2][1], c[2][0] + c[4], c[2][1] + c[5]) for c in cells.values() if c[2]]
        if boxes:
            centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2, (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    worst, worst_point = 0.0, None
    if centres:
        for x0, y, x1 in row_segments:
            middle = y + row_height / 2
            near = [(cx, (cy - middle) ** 2) for cx, cy in centres]
            for x in [x0 + step for step in range(int(x1 - x0) + 1)] + [x1]:
                distance = min((cx - x) ** 2 + dy for cx, dy in near)
                if distance > worst:
                    worst, worst_point = distance, (round(x, 3), round(middle, 3))
    worst = math.sqrt(worst)
    check.expect(centres and worst <= reach,
                 f"every row point within L2_SPARE_REACH {reach:g} um of a spare cluster (farthest {worst:.1f} um, at {worst_point})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--level", choices=("release", "l2"), default="release",
                        help="judge release 1.0's floorplan, or L2's with its settings file as --config")
    parser.add_argument("--tolerance", type=float, default=0.03)
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is not legalized yet, so allow 1%% of the cell centres in keep-outs")
    args = parser.parse_args()

    check = Check()
    print(f"check_floorplan: reading {args.def_file}")
    text = open(args.def_file).read()
    settings = read_config(args.config)
    if args.level == "l2":
        print(f"check_floorplan: L2's rules, with the settings of {args.config}")
        for name in ("L2_CHANNEL_MIN", "L2_SPARE_REACH"):
            if name not in settings:
                raise SystemExit(f"FAIL: {args.config} sets no {name}")
    sizes = read_lef_sizes(args.platform)
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in parts:
            raise SystemExit(f"FAIL: the DEF has no {name} section")

    # Core from the rows
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not rows:
        raise SystemExit("FAIL: the DEF has no rows")
    site_width, row_height = sizes.get(rows[0][0], (0.054, 0.27))
    row_segments = [(float(r[1]) / dbu, float(r[2]) / dbu, (float(r[1]) + int(r[4]) * float(r[5])) / dbu) for r in rows]
    row_core = [min(float(r[1]) for r in rows) / dbu, min(float(r[2]) for r in rows) / dbu,
                max(float(r[1]) + int(r[4]) * float(r[5]) for r in rows) / dbu, max(float(r[2]) for r in rows) / dbu + row_height]

    # Components
    components = {}
    for record in records(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", record, re.S)
        if not match:
            raise SystemExit(f"FAIL: unparsed component: {record[:80]}")
        name, master, status, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master not in sizes:
            raise SystemExit(f"FAIL: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        position = (float(x) / dbu, float(y) / dbu) if x is not None else None
        components[name] = (master, status, position, orient, width, height)

    # Core from the rows and the macros, which stand where rows are cut
    macro_boxes = [(p[0], p[1], p[0] + w, p[1] + h) for m, st, p, o, w, h in components.values() if m.startswith("fakeram") and p]
    core = [min([row_core[0]] + [b[0] for b in macro_boxes]), min([row_core[1]] + [b[1] for b in macro_boxes]),
            max([row_core[2]] + [b[2] for b in macro_boxes]), max([row_core[3]] + [b[3] for b in macro_boxes])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"check_floorplan: die {die}, core {[round(v, 3) for v in core]}")

    # Utilization
    macro_area = sum(w * h for m, s, p, o, w, h in components.values() if m.startswith("fakeram"))
    cell_area = sum(w * h for m, s, p, o, w, h in components.values() if not m.startswith("fakeram") and not m.startswith(("FILLER", "DECAP")))
    utilization = (cell_area + macro_area) / core_area
    target = float(settings.get("START_UTILIZATION", "0.54"))
    check.expect(abs(utilization - target) <= args.tolerance,
                 f"utilization {utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2) within {args.tolerance} of {target}")
    unplaced = [name for name, (m, s, p, o, w, h) in components.items() if s == "UNPLACED" or p is None]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # Outline against the frozen core size, once L2's settings give one
    if args.level == "l2":
        frozen = settings.get("FROZEN_CORE_SIZE")
        if frozen:
            frozen_width, frozen_height = (float(v) for v in frozen.split())
            check.expect(abs(core[2] - core[0] - frozen_width) < 0.001 and abs(core[3] - core[1] - frozen_height) < 0.001,
                         f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um as frozen ({frozen_width:.3f} x {frozen_height:.3f})")
        else:
            print(f"check_floorplan: outline not frozen, {args.config} sets no FROZEN_CORE_SIZE")

    # Macros by wrapper
    macros = {}
    for name, component in components.items():
        if component[0].startswith("fakeram"):
            wrapper = re.split(r"[./]u_macro$", name)[0].split(".")[-1].split("/")[-1]
            macros[wrapper] = component
    check.expect(len(macros) == 9, f"nine macros found ({sorted(macros)})")
    if args.level == "l2":
        check_l2_macros(check, macros, core, settings, row_segments, row_height, site_width)
    else:
        check_release_macros(check, macros, core)
    for wrapper, (master, status, position, orient, width, height) in macros.items():
        check.expect(status in ("FIXED", "FIRM"), f"{wrapper} fixed ({status})")

    # Keep-outs: no cell inside a placement blockage or a macro's halo
    boxes = []
    for record in records(parts.get("BLOCKAGES", "")):
        if "PLACEMENT" in record:
            values = [float(v) / dbu for v in re.findall(r"-?\d+", record.split("RECT", 1)[1])[:4]]
            boxes.append(values)
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    check.expect(halo_x >= 3.0, f"row halo of {halo_x} um beside the macros' pin faces, at least 3 um")
    for wrapper, (master, status, position, orient, width, height) in macros.items():
        boxes.append([position[0] - halo_x, position[1] - halo_y, position[0] + width + halo_x, position[1] + height + halo_y])
    check.expect(len(boxes) >= 9, f"{len(boxes)} keep-out boxes (macros with their halos, and placement blockages)")
    intruders = []
    for name, (master, status, position, orient, width, height) in components.items():
        if master.startswith(("fakeram", "TAPCELL")) or position is None:
            continue
        x, y = position[0] + width / 2, position[1] + height / 2
        for box in boxes:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                intruders.append(name)
                break
    cells = sum(1 for m, st, p, o, w, h in components.values() if not m.startswith(("fakeram", "TAPCELL")))
    allowed = int(0.01 * cells) if args.global_placement else 0
    check.expect(len(intruders) <= allowed,
                 f"at most {allowed} cell centres in a keep-out ({len(intruders)} found{': ' + ', '.join(intruders[:5]) if intruders else ''})")

    # Pins: side, height and layer
    pins = {}
    spans = {}
    for record in records(parts["PINS"]):
        name = record.split()[1].replace("\\", "")
        layer = re.search(r"LAYER (\S+)", record)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        if "USE POWER" in record or "USE GROUND" in record:
            pins.setdefault(name, []).append((layer.group(1) if layer else None, None))
            continue
        pins[name] = [(layer.group(1) if layer else None, (float(placed.group(1)) / dbu, float(placed.group(2)) / dbu) if placed else None)]
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if shape and placed:
            spans[name] = ((float(placed.group(2)) + float(shape.group(2))) / dbu, (float(placed.group(2)) + float(shape.group(4))) / dbu)
    middle_y = (die[1] + die[3]) / 2
    middle_x = (die[0] + die[2]) / 2
    edge = 0.5
    sides = {"west": [], "east": [], "south": [], "other": []}

    # Results of L2 leave through the gap between SE's top and BS's bottom, so that none crosses a macro
    result_gap = (math.inf, -math.inf)
    if args.level == "l2" and macros.get("u_se_sram", (None,) * 6)[2] and macros.get("u_bs_sram", (None,) * 6)[2]:
        result_gap = (macros["u_se_sram"][2][1] + macros["u_se_sram"][5], macros["u_bs_sram"][2][1])
    for name, shapes in pins.items():
        layer, place = shapes[0]
        if place is None:
            continue
        if WEST_PORTS.match(name):
            ok = abs(place[0] - die[0]) < edge and abs(place[1] - middle_y) < 20 and layer in ("M5", "M6")
            sides["west" if ok else "other"].append(name)
        elif EAST_PORTS.match(name) and args.level == "l2":
            low, high = spans.get(name, (place[1], place[1]))
            ok = abs(place[0] - die[2]) < edge and result_gap[0] <= low and high <= result_gap[1]
            sides["east" if ok else "other"].append(name)
        elif EAST_PORTS.match(name):
            ok = abs(place[0] - die[2]) < edge and abs(place[1] - middle_y) < 25
            sides["east" if ok else "other"].append(name)
        elif FABRIC_PORTS.match(name):
            ok = abs(place[1] - die[1]) < edge and abs(place[0] - middle_x) < 0.15 * (die[2] - die[0])
            sides["south" if ok else "other"].append(name)
        elif SCAN_PORTS.match(name):
            ok = abs(place[1] - die[1]) < edge
            sides["south" if ok else "other"].append(name)
    west_count = 36 if args.level == "l2" else 68
    check.expect(len(sides["west"]) == west_count, f"{west_count} luma, clock and reset pins on the west edge at mid-height on M5 or M6 ({len(sides['west'])})")
    if args.level == "l2":
        check.expect(len(sides["east"]) == 33, f"33 result pins on the east edge between SE's top at {result_gap[0]:.3f} um "
                     f"and BS's bottom at {result_gap[1]:.3f} um ({len(sides['east'])})")
    else:
        check.expect(len(sides["east"]) == 33, f"33 result pins on the east edge at mid-height ({len(sides['east'])})")
    check.expect(len(sides["south"]) == 95 + 20, f"115 AHB and scan pins on the south edge, AHB at the middle ({len(sides['south'])})")
    check.expect(not sides["other"], f"no pin off its side ({', '.join(sides['other'][:5])})")

    # Routing layers and supplies
    max_layer = int(settings.get("MAX_ROUTING_LAYER", "M99").lstrip("M"))
    check.expect(max_layer <= 7, f"signals routed on M{settings.get('MIN_ROUTING_LAYER', '?')[1:]} to M{max_layer}, within M1 to M7")
    for net in ("VDD", "VSS"):
        match = re.search(r"^\s*-\s+" + net + r"\b(.*?);\s*$", parts["SPECIALNETS"], re.S | re.M)
        layers = set(re.findall(r"\b(M\d)\b", match.group(1))) if match else set()
        check.expect({"M8", "M9"} <= layers, f"{net} has straps on M8 and M9 ({sorted(layers)})")
        supply_pins = [layer for layer, place in pins.get(net, [])]
        check.expect(supply_pins and set(supply_pins) == {"M9"}, f"{net} pins on M9 ({sorted(set(supply_pins))})")
    signal_layers = set(re.findall(r"\b(M\d)\b", parts["NETS"]))
    check.expect(all(int(layer[1:]) <= 7 for layer in signal_layers), f"no signal wire above M7 ({sorted(signal_layers)})")

    # Spare cells of L2
    if args.level == "l2":
        check_spares(check, components, row_segments, row_height, float(settings["L2_SPARE_REACH"]))

    # Scan chains
    chains = {}
    for line in open(args.chains):
        index, name = line.split(maxsplit=1)
        chains.setdefault(int(index), []).append(name.strip().replace("\\", ""))
    check.expect(sorted(chains) == list(range(9)), f"nine scan chains ({len(chains)})")
    nets = {}
    loads = {}
    for record in records(parts["NETS"]):
        net = record.split()[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record):
            instance = instance.replace("\\", "")
            nets[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))

    # Follow a net forward through buffers and inverters, which repair puts on ports and long wires
    def reach(net):
        found = {net}
        todo = [net]
        while todo:
            for instance, pin in loads.get(todo.pop(), []):
                if pin == "A" and instance in components and components[instance][0].startswith(("BUF", "HB", "INV")):
                    out = nets.get((instance, "Y"))
                    if out and out not in found:
                        found.add(out)
                        todo.append(out)
        return found

    core_counts = [len(chains.get(i, [])) for i in range(8)]
    check.expect(core_counts and min(core_counts) > 0 and max(core_counts) - min(core_counts) <= 1,
                 f"eight clk chains of even length ({core_counts})")
    for index, members in sorted(chains.items()):
        first_net = nets.get((members[0], "SI"))
        last_net = nets.get((members[-1], "QN"))
        scan_in = nets.get(("PIN", f"scan_in[{index}]"))
        scan_out = nets.get(("PIN", f"scan_out[{index}]"))
        check.expect(first_net is not None and scan_in is not None and first_net in reach(scan_in),
                     f"chain {index} starts at scan_in[{index}] ({members[0]})")
        check.expect(last_net is not None and scan_out is not None and scan_out in reach(last_net),
                     f"chain {index} ends at scan_out[{index}] ({members[-1]})")
        check.expect("sync_stage1" not in members[-1], f"chain {index} does not end on a synchronizer's first stage")
        links = sum(1 for a, b in zip(members, members[1:]) if nets.get((a, "QN")) is not None and nets.get((b, "SI")) in reach(nets[(a, "QN")]))
        check.expect(links == len(members) - 1, f"chain {index} is linked QN to SI through {len(members)} flops")
        missing = [m for m in members if m not in components or not components[m][0].startswith("SDF")]
        check.expect(not missing, f"chain {index} holds scan flops only ({len(missing)} others)")
    # Scan enable and scan mode reach every pin through a buffer tree
    for port, pin, least in (("scan_en", "SE", len([1 for c in components.values() if c[0].startswith("SDF")])),
                             ("scan_mode", "SE", len([1 for c in components.values() if c[0].startswith("ICG")]))):
        tree = reach(nets.get(("PIN", port), ""))
        reached = sum(1 for net in tree for instance, name in loads.get(net, []) if name == pin)
        widest = max((len(loads.get(net, [])) for net in tree), default=0)
        check.expect(reached >= least and widest <= 65, f"{port} reaches {reached} of {least} {pin} pins through a buffer tree, at most {widest - 1} loads a net")

    flops = [name for name, component in components.items() if component[0].startswith(("SDF", "DFF")) and not name.endswith("_copy")]
    chained = sum(len(members) for members in chains.values())
    check.expect(chained == len(flops), f"every flop in a chain ({chained} of {len(flops)})")
    if args.level == "l2":
        members = {name for names in chains.values() for name in names}
        spare_flops = [name for name in components if re.match(r"^spare_\d+_flop$", name)]
        check.expect(spare_flops and all(name in members for name in spare_flops),
                     f"every spare flop in a chain ({sum(1 for name in spare_flops if name in members)} of {len(spare_flops)})")

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
