#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py : kept pins of the two revisions' abstracts
# ============================================================================
"""Compares the north, west and east pins (name, layer and rectangle, supply
pins included) of two LEF abstracts in the chip's frame. Exit 1 on a
difference, 2 when an abstract cannot be read."""

import argparse
import re
import sys


class CantRead(Exception):
    pass


def read_abstract(path, design, offset):
    try:
        text = open(path).read()
    except OSError as error:
        raise CantRead(str(error))
    macro = re.search(rf"^MACRO {design}\s*$(.*?)^END {design}\s*$", text, re.S | re.M)
    if not macro:
        raise CantRead(f"{path}: no macro {design}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body)
    if not size or not origin:
        raise CantRead(f"{path}: no SIZE or ORIGIN")
    width, height = float(size.group(1)), float(size.group(2))

    # Chip frame: shifted by ORIGIN to the macro's corner, then placed at the
    # revision's corner.
    shift_x = float(origin.group(1))
    shift_y = float(origin.group(2)) + offset
    box = (0.0, offset, width, offset + height)

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        name, pin = match.groups()
        shapes = set()
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            rect = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ;", line)
            if rect:
                if layer is None:
                    raise CantRead(f"{path}: pin {name} has a shape before any layer")
                lx, ly, ux, uy = (float(value) for value in rect.groups())
                shapes.add((layer, round(lx + shift_x, 3), round(ly + shift_y, 3),
                            round(ux + shift_x, 3), round(uy + shift_y, 3)))
            elif re.match(r"\s*(RECT|POLYGON)\b", line):
                raise CantRead(f"{path}: pin {name} has a shape that cannot be read: {line.strip()}")
        if not shapes:
            raise CantRead(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    return box, pins


def kept(box, shapes):
    """Shapes on the north, west or east edge of the die."""
    return {shape for shape in shapes
            if abs(shape[1] - box[0]) < 0.001 or abs(shape[3] - box[2]) < 0.001 or abs(shape[4] - box[3]) < 0.001}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("strip")
    parser.add_argument("--design", required=True)
    parser.add_argument("--offset", type=float, required=True, help="height of the strip's corner above the base's")
    parser.add_argument("--releases", action="store_true",
                        help="the abstracts are two releases, which come from different netlists")
    args = parser.parse_args()
    try:
        base_box, base = read_abstract(args.base, args.design, 0.0)
        strip_box, strip = read_abstract(args.strip, args.design, args.offset)
    except CantRead as error:
        print(f"ERROR can't run: {error}")
        return 2
    sources = []
    for path in (args.base, args.strip):
        found = re.search(r"synthesized netlist (\w+)", open(path).readline())
        sources.append(found.group(1) if found else None)
    if None in sources or (sources[0] != sources[1] and not args.releases):
        print(f"FAIL  source: the abstracts name the synthesized netlists {sources}")
        return 1
    if args.releases:
        print(f"PASS  source: the abstracts come from the synthesized netlists {sources[0]} and {sources[1]}")
    else:
        print(f"PASS  source: both abstracts come from the synthesized netlist {sources[0]}")
    if abs(base_box[3] - strip_box[3]) > 0.001 or abs(base_box[2] - strip_box[2]) > 0.001:
        print(f"FAIL  outline: north-east corners {base_box[2:]} and {strip_box[2:]} differ")
        return 1

    failures = 0
    compared = 0
    for name in sorted(set(base) | set(strip)):
        here = kept(base_box, base.get(name, set()))
        there = kept(strip_box, strip.get(name, set()))
        if not here and not there:
            continue
        compared += 1
        if here != there:
            failures += 1
            print(f"FAIL  {name:<24} base {sorted(here - there)[:2]}, strip {sorted(there - here)[:2]}")
    if not compared:
        print("FAIL  no pin on a kept edge")
        return 1
    print(f"{'FAIL' if failures else 'PASS'}: {compared} pins on the north, west and east edges compared, "
          f"{failures} differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
