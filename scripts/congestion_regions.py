#!/usr/bin/env python3
# ============================================================================
# congestion_regions.py : global-route overflow by floorplan region and layer
# ============================================================================

import argparse
import collections
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_SIZE = (683.1, 416.54)
DIRECTION = {"met1": "horizontal", "met2": "vertical", "met3": "horizontal", "met4": "vertical"}
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
EDGE = re.compile(r"violation type: (\w+) congestion\n\s*srcs: (.*)\n\s*comment: capacity:(\d+) usage:(\d+) "
                  r"congestion:(\d+)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

class Floorplan:
    """Banks, channels, strips and margins from the SRAM places of a DEF."""

    def __init__(self, path):
        text = open(path).read()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [int(value) / scale for value in
                    re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        banks = re.findall(rf"- g_bank\\\[(\d)\\\]\S* {SRAM}\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if len(banks) != 8:
            raise Failure(f"{path}: {len(banks)} SRAMs found, 8 expected")
        self.banks = {int(bank): (int(x) / scale, int(y) / scale) for bank, x, y in banks}
        self.registers = collections.defaultdict(list)
        for name, x, y in re.findall(r"^\s*- (\S+\$_\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
            label = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", name.replace("\\", "")))
            self.registers[label].append((int(x) / scale, int(y) / scale))
        self.columns = sorted({x for x, _ in self.banks.values()})
        self.rows = sorted({y for _, y in self.banks.values()})
        if len(self.columns) != 3 or len(self.rows) != 3:
            raise Failure(f"{path}: SRAMs not in three columns and three rows")

    def region(self, x, y):
        width, height = SRAM_SIZE
        columns = ["west column", "middle column", "east column"]
        channels = ["west channel", "east channel"]
        part = "west strip" if x < self.columns[0] else "east strip"
        column = None
        for index, left in enumerate(self.columns):
            if left <= x <= left + width:
                part, column = columns[index], index
            elif index < 2 and left + width < x < self.columns[index + 1]:
                part = channels[index]
        bands = ["south margin", "south row", "CH1", "middle row", "CH2", "north row", "north margin"]
        band = bands[0]
        for index, bottom in enumerate(self.rows):
            if bottom <= y <= bottom + height:
                band = bands[2 * index + 1]
            elif y > bottom + height:
                band = bands[2 * index + 2]
        if band.endswith("row") and column is not None:
            for bank, (left, bottom) in self.banks.items():
                if left <= x <= left + width and bottom <= y <= bottom + height:
                    return f"over bank {bank}"
            return "hub"
        return f"{band}, {part}"


# ----------------------------------------------------------------------------
# Gcells and report
# ----------------------------------------------------------------------------

def read_gcells(path):
    lines = open(path).read().split("\n")
    units = float(lines[0].split()[1])
    xs = [int(value) / units for value in lines[1].split()[1:]]
    ys = [int(value) / units for value in lines[2].split()[1:]]
    step_x = xs[1] - xs[0]
    step_y = ys[1] - ys[0]
    cells = []
    for line in lines[3:]:
        if not line:
            continue
        layer, column, row, capacity, usage = line.split()
        cells.append((layer, xs[int(column)] + step_x / 2, ys[int(row)] + step_y / 2, float(capacity), float(usage)))
    if not cells:
        raise Failure(f"{path}: no gcell")
    return cells


def read_edges(path):
    edges = []
    for match in EDGE.finditer(open(path).read()):
        kind, sources, capacity, usage, over = match.groups()[:5]
        x1, y1, x2, y2 = (float(value) for value in match.groups()[5:])
        nets = [source[4:].replace("\\", "") for source in sources.split() if source.startswith("net:")]
        edges.append({"direction": kind.lower(), "nets": nets, "capacity": int(capacity), "usage": int(usage),
                      "over": int(over), "x": (x1 + x2) / 2, "y": (y1 + y2) / 2})
    if not edges:
        raise Failure(f"{path}: no crowded gcell edge")
    return edges


# ----------------------------------------------------------------------------
# Net sources
# ----------------------------------------------------------------------------

class Netlist:
    """Driver and loads of each net, from a Verilog netlist."""

    def __init__(self, path):
        text = open(path).read()
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = {}
        for master, name, pins in re.findall(r"^\s*(sky130_\S+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
            for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", pins, re.S):
                nets = [item.strip().lstrip("\\").strip() for item in net.strip("{}").split(",")] if net else []
                if pin in OUTPUTS or pin.startswith("dout"):
                    for item in nets:
                        self.drivers[item] = (name, master)
                    self.outputs.setdefault(name, nets[0] if nets else None)
                else:
                    for item in nets:
                        self.loads[item].append((name, master, pin))
                    self.inputs[name] += nets
        if not self.drivers:
            raise Failure(f"{path}: no cell")

    @staticmethod
    def label(name, master):
        if SRAM in master:
            return re.sub(r"\[\d+\]", "[*]", name) + " read data"
        if "$_" in name or "__df" in master or "__sdf" in master:
            return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", name))
        return None

    def source(self, net):
        """Register, SRAM or port behind a net, through buffers and inverters."""
        for _ in range(100):
            if net not in self.drivers:
                return "port " + re.sub(r"\[\d+\]$", "[*]", net)
            name, master = self.drivers[net]
            if not BUFFER.search(master) or not self.inputs[name]:
                return self.label(name, master)
            net = self.inputs[name][0]
        return None

    def destination(self, net, depth=12):
        """First register or SRAM that a net reaches through logic."""
        front = [net]
        seen = set(front)
        for _ in range(depth):
            following = []
            for item in front:
                for name, master, pin in self.loads[item]:
                    label = self.label(name, master)
                    if label:
                        return label.replace(" read data", "")
                    output = self.outputs.get(name)
                    if output and output not in seen:
                        seen.add(output)
                        following.append(output)
            front = following
        return None

    def family(self, net):
        if net.startswith("clknet_") or "_clk_" in net:
            return "clock trees"
        if net.startswith("reset_tree_"):
            return "reset trees"
        source = self.source(net)
        if source:
            return source
        destination = self.destination(net)
        return f"logic into {destination}" if destination else "logic"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def print_layers(plan, cells, shown):
    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for layer, x, y, capacity, usage in cells:
        entry = totals[(plan.region(x, y), layer)]
        entry[0] += 1
        entry[1] += usage > capacity
        entry[2] += max(0.0, usage - capacity)
        entry[3] += capacity
        entry[4] += usage
    overflow = sum(entry[2] for entry in totals.values())
    rows = []
    for (region, layer), (count, over, tracks, capacity, usage) in sorted(totals.items(), key=lambda item:
                                                                           -item[1][2])[:shown]:
        rows.append([region, layer, DIRECTION[layer], count, over, f"{tracks:.0f}", f"{100 * tracks / overflow:.1f}%",
                     f"{capacity / count:.1f}", f"{usage / count:.1f}"])
    by_layer = collections.Counter()
    for (region, layer), entry in totals.items():
        by_layer[layer] += entry[2]
    print(f"Overflow {overflow:.0f} tracks in {sum(entry[1] for entry in totals.values())} gcell layers over "
          f"capacity, " + ", ".join(f"{layer} {by_layer[layer]:.0f}" for layer in sorted(by_layer)))
    print(table(["Region", "Layer", "Direction", "Gcells", "Over", "Tracks over", "Share", "Capacity", "Use"], rows))
    print()

    # Vertical tracks across each column channel beside the banks
    rows = []
    for channel in ("west channel", "east channel"):
        columns = collections.defaultdict(lambda: collections.defaultdict(list))
        for layer, x, y, capacity, usage in cells:
            region = plan.region(x, y)
            if DIRECTION[layer] == "vertical" and region.endswith(channel) and "row" in region:
                columns[round(x, 1)][layer].append((capacity, usage))
        for x, layers in sorted(columns.items()):
            mean = lambda values, index: sum(value[index] for value in values) / len(values)
            rows.append([channel, f"{x:.1f}"] + [f"{mean(layers[layer], 0):.1f} / {mean(layers[layer], 1):.1f}"
                                                  for layer in ("met2", "met4")])
    print("Vertical capacity and use of the column channels' gcell columns beside the banks")
    print(table(["Channel", "x (um)", "met2", "met4"], rows))
    print()


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow by floorplan region and layer.")
    parser.add_argument("--gcells", help="capacity and use of each layer in every gcell")
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the SRAMs placed")
    parser.add_argument("--netlist", help="Verilog netlist, to trace the crowding nets to their sources")
    parser.add_argument("--region", help="region whose nets are traced; the one with the most overflow if not given")
    parser.add_argument("--rows", type=int, default=16, help="regions and layers shown")
    args = parser.parse_args()

    try:
        plan = Floorplan(args.def_path)
        cells = read_gcells(args.gcells) if args.gcells else []
        edges = read_edges(args.report)
    except (Failure, OSError) as failure:
        print(f"FAIL  {failure}")
        return 1

    # Overflow of each layer by region
    if cells:
        print_layers(plan, cells, args.rows)

    # The report's crowded edges by region and direction
    regions = collections.defaultdict(lambda: collections.Counter())
    for edge in edges:
        region = plan.region(edge["x"], edge["y"])
        regions[region][edge["direction"]] += 1
        regions[region]["over"] += edge["over"]
        regions[region]["two or more"] += edge["over"] >= 2
        regions[region]["capacity"] += edge["capacity"]
        regions[region]["usage"] += edge["usage"]
    rows = []
    for region, counts in sorted(regions.items(), key=lambda item: -item[1]["over"])[:args.rows]:
        count = counts["horizontal"] + counts["vertical"]
        rows.append([region, counts["horizontal"], counts["vertical"], counts["two or more"], counts["over"],
                     f"{counts['capacity'] / count:.1f}", f"{counts['usage'] / count:.1f}"])
    print(f"Crowded gcell edges of the report {len(edges)}, {sum(edge['over'] >= 2 for edge in edges)} "
          f"short by two tracks or more")
    print(table(["Region", "Horizontal", "Vertical", "Short by 2 or more", "Tracks short", "Capacity", "Usage"],
                rows))
    print()

    # Nets in the crowded edges of the region with the most overflow
    if args.netlist:
        try:
            netlist = Netlist(args.netlist)
        except (Failure, OSError) as failure:
            print(f"FAIL  {failure}")
            return 1
        worst = args.region or max(regions, key=lambda region: regions[region]["over"])
        nets = {net for edge in edges if plan.region(edge["x"], edge["y"]) == worst for net in edge["nets"]}
        families = collections.Counter(netlist.family(net) for net in nets)
        rows = [[name, count] for name, count in families.most_common(args.rows)]
        rows.append(["others", sum(families.values()) - sum(row[1] for row in rows)])
        print(f"Nets in the crowded edges of {worst}: {len(nets)}, by the register, SRAM or port that drives them")
        print(table(["Source", "Nets"], rows))
        print()

        rows = []
        for label in dict.fromkeys(name.replace("logic into ", "") for name, _ in families.most_common(args.rows)):
            places = collections.Counter(plan.region(x, y) for x, y in plan.registers.get(label, []))
            if places:
                rows.append([label, sum(places.values())] +
                            ["; ".join(f"{region} {number}" for region, number in places.most_common(3))])
        print("Where those registers stand")
        print(table(["Registers", "Count", "Regions"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
