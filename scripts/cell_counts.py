#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : cell count and area by unit of a netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
SIZE = re.compile(r"^MACRO (\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.S | re.M)
FLOP = re.compile(r"^sky130_fd_sc_hd__((?:df|edf)[a-z]+_\d)$")
MACRO_PREFIX = "sky130_sram_"


def sizes(paths):
    found = {}
    for path in paths:
        for name, width, height in SIZE.findall(open(path).read()):
            found.setdefault(name, float(width) * float(height))
    return found


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", head) if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Cells by unit of a netlist whose names begin with the unit.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan", action="store_true", help="count each flop at its scan twin's area")
    parser.add_argument("--out")
    args = parser.parse_args()

    area_of = sizes(args.lef)
    units = {}
    for master, name in INSTANCE.findall(open(args.netlist).read()):
        if master.startswith(MACRO_PREFIX):
            continue
        flop = FLOP.match(master)
        if args.scan and flop:
            master = "sky130_fd_sc_hd__s" + flop.group(1)
        if master not in area_of:
            print(f"no LEF size for {master}", file=sys.stderr)
            return 2
        entry = units.setdefault(unit_of(name), [0, 0.0, 0])
        entry[0] += 1
        entry[1] += area_of[master]
        entry[2] += 1 if flop else 0

    total = [sum(v[i] for v in units.values()) for i in range(3)]
    lines = ["=================  ========  ===========  =======",
             "Unit               Cells     Area (um2)   Flops",
             "=================  ========  ===========  ======="]
    for unit, (cells, area, flops) in sorted(units.items(), key=lambda item: -item[1][0]):
        lines.append(f"{unit:<17}  {cells:>8,}  {area:>11,.0f}  {flops:>7,}")
    lines.append("=================  ========  ===========  =======")
    lines.append(f"{'total':<17}  {total[0]:>8,}  {total[1]:>11,.0f}  {total[2]:>7,}")
    lines.append("=================  ========  ===========  =======")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
