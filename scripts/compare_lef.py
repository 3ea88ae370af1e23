#!/usr/bin/env python3
"""Byte comparison of two abstracts below their header comments."""

import argparse
import sys
from pathlib import Path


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, type=Path, help="abstract that the other must equal")
    parser.add_argument("--lef", required=True, type=Path, help="abstract to check")
    args = parser.parse_args()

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
