#!/usr/bin/env python3
"""Comparison of two abstracts: byte for byte below their header comments, or by macro size and pins alone."""

import argparse
import sys
from pathlib import Path

# Half a database unit of 1 nm, in um
TOLERANCE_UM = 0.0005


def say(message):
    print(f"compare lef: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def split_header(path):
    """The leading comment lines of an abstract, and the lines below them, as bytes."""
    if not path.is_file():
        fail(f"no file {path}")
    lines = path.read_bytes().splitlines(keepends=True)
    count = 0
    while count < len(lines) and lines[count].startswith(b"#"):
        count += 1
    body = lines[count:]
    if not any(line.split()[:1] == [b"MACRO"] for line in body):
        fail(f"{path} holds no MACRO")
    return lines[:count], body


def read_macro(path):
    """Name, class, origin, size and pins in order of the one macro of an abstract, with the count of obstruction shapes."""
    if not path.is_file():
        fail(f"no file {path}")
    macro = {"name": None, "class": None, "foreign": None, "size": None, "units": None, "pins": [], "obstructions": 0}
    pin = None
    port = 0
    layer = None
    section = None
    for number, raw in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DATABASE" and len(words) >= 3:
            macro["units"] = words[2]
        elif keyword == "MACRO":
            if macro["name"] is not None:
                fail(f"{path}:{number}: a second macro")
            macro["name"] = words[1]
            section = "macro"
        elif section is None:
            continue
        elif keyword == "CLASS" and section == "macro":
            macro["class"] = " ".join(words[1:-1])
        elif keyword == "FOREIGN" and section == "macro":
            macro["foreign"] = " ".join(words[1:-1])
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "line": number}
            macro["pins"].append(pin)
            section = "pin"
            port = 0
        elif keyword == "OBS":
            section = "obstruction"
        elif section == "pin" and keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = words[1]
        elif section == "pin" and keyword == "PORT":
            port += 1
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            coordinates = [word for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
            if section == "pin":
                pin["shapes"].append((port, layer, keyword, tuple(float(value) for value in coordinates)))
            elif section == "obstruction":
                macro["obstructions"] += 1
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
            section = "macro"
        elif keyword == "END" and section == "obstruction" and len(words) == 1:
            section = "macro"
    if macro["name"] is None:
        fail(f"{path} holds no MACRO")
    if macro["size"] is None:
        fail(f"{path} gives its macro no SIZE")
    return macro


def same_shape(shape, reference):
    return (shape[:3] == reference[:3] and len(shape[3]) == len(reference[3])
            and all(abs(value - other) <= TOLERANCE_UM for value, other in zip(shape[3], reference[3])))


def describe(shape):
    port, layer, kind, coordinates = shape
    return f"port {port} {layer} {kind} {' '.join(f'{value:g}' for value in coordinates)}"


def compare_pins(reference_path, lef_path):
    """Fail unless both abstracts give the same macro, size and pins, each in the same order, on the same layers and rectangles."""
    reference = read_macro(reference_path)
    macro = read_macro(lef_path)
    say(f"{lef_path} against {reference_path}: {len(macro['pins'])} and {len(reference['pins'])} pins, "
        f"{macro['obstructions']} and {reference['obstructions']} obstruction shapes (obstructions may differ)")

    # Macro name, class, origin, units and size
    problems = []
    for key in ("name", "class", "foreign", "units"):
        if macro[key] != reference[key]:
            problems.append(f"macro {key} {macro[key]} where the reference has {reference[key]}")
    if any(abs(value - other) > TOLERANCE_UM for value, other in zip(macro["size"], reference["size"])):
        problems.append(f"size {macro['size'][0]:g} x {macro['size'][1]:g} um where the reference has "
                        f"{reference['size'][0]:g} x {reference['size'][1]:g} um")

    # Pin names and their order
    names = [pin["name"] for pin in macro["pins"]]
    reference_names = [pin["name"] for pin in reference["pins"]]
    missing = [name for name in reference_names if name not in names]
    added = [name for name in names if name not in reference_names]
    if missing:
        problems.append(f"{len(missing)} pins missing: {' '.join(missing[:8])}")
    if added:
        problems.append(f"{len(added)} pins added: {' '.join(added[:8])}")
    if not missing and not added and names != reference_names:
        position = next(index for index, (name, other) in enumerate(zip(names, reference_names)) if name != other)
        problems.append(f"pin order differs from position {position + 1} ({names[position]} where the reference has "
                        f"{reference_names[position]})")

    # Direction, use and every shape of each pin that both hold
    reference_pins = {pin["name"]: pin for pin in reference["pins"]}
    for pin in macro["pins"]:
        other = reference_pins.get(pin["name"])
        if other is None:
            continue
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                problems.append(f"pin {pin['name']} {key} {pin[key]} where the reference has {other[key]}")
        if len(pin["shapes"]) != len(other["shapes"]):
            problems.append(f"pin {pin['name']} (line {pin['line']}) has {len(pin['shapes'])} shapes where the reference has "
                            f"{len(other['shapes'])}")
            continue
        for shape, reference_shape in zip(pin["shapes"], other["shapes"]):
            if not same_shape(shape, reference_shape):
                problems.append(f"pin {pin['name']} (line {pin['line']}) has {describe(shape)} where the reference has "
                                f"{describe(reference_shape)}")
                break

    for problem in problems[:20]:
        say(problem)
    if problems:
        fail(f"{lef_path.name} differs from {reference_path.name} with {len(problems)} differences in the macro or its pins")
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"])
    say(f"PASS: {lef_path.name} equals {reference_path.name} in macro {macro['name']}, size {macro['size'][0]:g} x "
        f"{macro['size'][1]:g} um and {len(names)} pins in the same order with {shapes} equal shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, type=Path, help="abstract that the other must equal")
    parser.add_argument("--lef", required=True, type=Path, help="abstract to check")
    parser.add_argument("--pins", action="store_true", help="compare the macro's size and pins alone, and let obstructions differ")
    args = parser.parse_args()

    if args.pins:
        compare_pins(args.reference, args.lef)
        return

    header_reference, body_reference = split_header(args.reference)
    header, body = split_header(args.lef)
    say(f"{args.lef} against {args.reference}: {len(body)} and {len(body_reference)} lines "
        f"below {len(header)} and {len(header_reference)} header comment lines")

    # Show a header that differs, which the comparison leaves out
    if header != header_reference:
        for line in header_reference:
            say(f"reference header: {line.decode(errors='replace').rstrip()}")
        for line in header:
            say(f"header: {line.decode(errors='replace').rstrip()}")

    # Compare the rest byte for byte and show the first lines that differ
    if body == body_reference:
        say(f"PASS: {args.lef.name} equals {args.reference.name} byte for byte below the header comments")
        return
    first = next((number for number, (line, reference) in enumerate(zip(body, body_reference)) if line != reference),
                 min(len(body), len(body_reference)))
    for name, lines, offset in (("reference", body_reference, len(header_reference)), ("lef", body, len(header))):
        text = lines[first].decode(errors="replace").rstrip("\n") if first < len(lines) else "(end of file)"
        say(f"{name} line {first + offset + 1}: {text!r}")
    fail(f"{args.lef.name} differs from {args.reference.name} below the header comments, first at line {first + len(header) + 1}")

if __name__ == "__main__":
    main()
