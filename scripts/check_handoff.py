#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views against the routed design
# ============================================================================

import argparse
import filecmp
import os
import re
import sys

CORNERS = ["ss", "tt", "ff"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

LIBERTY_TOKEN = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*([^;]*);|(}))", re.S)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Die corners in um, pins and the connection count of each net."""
    scale = None
    die = None
    pins = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = tuple(number / scale for number in numbers[:4])
        elif line.startswith("PINS "):
            section = "pins"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "pins":
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                pins[current] = "SIGNAL"
            use = re.search(r"\+ USE (\w+)", text)
            if use and current:
                pins[current] = use.group(1)
        elif section == "nets":
            text = line.strip()
            if text.startswith("- "):
                current = plain(text.split()[1])
                nets[current] = 0
                section = "net head"
            else:
                continue
        if section == "net head":
            text = line.strip()
            nets[current] += text.split("+")[0].count("(")
            if "+" in text or text.endswith(";"):
                section = "nets"
    if die is None or not pins or not nets:
        raise Failure(f"{path} lacks its die area, pins or nets")
    return die, pins, nets


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_view(path):
    if not os.path.isfile(path):
        raise Failure("missing")
    if os.path.getsize(path) == 0:
        raise Failure("empty")
    return open(path).read()


def check_lef(path, design, die, pins):
    text = read_view(path)
    macro = re.search(rf"^MACRO {design}\s*$(.*?)^END {design}\s*$", text, re.S | re.M)
    if not macro:
        raise Failure(f"no macro {design}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise Failure("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - (die[2] - die[0])) > 0.001 or abs(height - (die[3] - die[1])) > 0.001:
        raise Failure(f"size {width} x {height} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # A die off the origin needs ORIGIN to move the shapes onto the macro and
    # FOREIGN to name the die's corner as the GDS point at the macro's origin.
    origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body)
    origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    foreign = re.search(rf"FOREIGN {design}(?: (-?[\d.]+) (-?[\d.]+))? ;", body)
    foreign = (float(foreign.group(1) or 0), float(foreign.group(2) or 0)) if foreign else None
    offset = (0.0 - die[0], 0.0 - die[1])
    for name, point, wanted in (("ORIGIN", origin, offset), ("FOREIGN", foreign, (die[0], die[1]))):
        if point is None or abs(point[0] - wanted[0]) > 0.001 or abs(point[1] - wanted[1]) > 0.001:
            raise Failure(f"{name} {point}, the die's corner asks {wanted[0]:.3f} {wanted[1]:.3f}")
    for rectangle in re.findall(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", body):
        lx, ly, ux, uy = (float(value) for value in rectangle)
        if lx + origin[0] < -0.001 or ly + origin[1] < -0.001 or ux + origin[0] > width + 0.001 \
                or uy + origin[1] > height + 0.001:
            raise Failure(f"shape {lx} {ly} {ux} {uy} lies outside the macro")

    found = {}
    supply_layers = set()
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        name, pin = match.groups()
        if "RECT" not in pin:
            raise Failure(f"pin {name} has no shape")
        use = re.search(r"USE (\w+) ;", pin)
        found[name] = use.group(1) if use else "SIGNAL"
        if name in SUPPLIES:
            supply_layers.update(re.findall(r"LAYER (\S+) ;", pin))
    missing = sorted(set(pins) - set(found))
    extra = sorted(set(found) - set(pins))
    if missing or extra:
        raise Failure(f"pins missing {missing[:5]}, not in the design {extra[:5]}")
    for supply, use in SUPPLIES.items():
        if found.get(supply) != use:
            raise Failure(f"{supply} is not a {use.lower()} pin")
    signals = len(found) - len(SUPPLIES)
    return f"{signals} signal pins, VDD and VSS on {' '.join(sorted(supply_layers))}, {width:.2f} x {height:.2f} um"


def check_netlist(path, design, signals):
    text = read_view(path)
    module = re.search(rf"^module {design}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"no module {design}")
    bits = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    if bits != signals:
        raise Failure(f"{len(bits)} port bits, the design has {len(signals)}")
    instances = len(re.findall(r"^\s*sky130_\w+\s+\S+\s*\(", module.group(1), re.M))
    return f"{len(bits)} ports, {instances} instances"


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failure(f"cannot read Liberty at character {position}")
            break
        position = match.end()
        kind, argument, opening, attribute, value, closing = match.groups()
        if closing:
            if len(stack) == 1:
                raise Failure("unbalanced Liberty groups")
            stack.pop()
        elif opening == "{":
            group = {"kind": kind, "name": argument.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif kind:
            stack[-1]["attributes"][kind] = argument
        else:
            stack[-1]["attributes"][attribute] = value.strip().strip('"')
    if len(stack) != 1:
        raise Failure("unbalanced Liberty groups")
    return root


def liberty_pins(group):
    for child in group["groups"]:
        if child["kind"] == "pin":
            yield child
        elif child["kind"] == "bus":
            yield from liberty_pins(child)


def check_liberty(path, design, signals):
    """Pins of the model, and its clock-to-output delay at the least slew and load of each table."""
    root = parse_liberty(read_view(path))
    cells = [cell for library in root["groups"] if library["kind"] == "library"
             for cell in library["groups"] if cell["kind"] == "cell" and cell["name"] == design]
    if len(cells) != 1:
        raise Failure(f"no cell {design}")
    pins = {pin["name"]: pin for pin in liberty_pins(cells[0])}
    if set(pins) != signals:
        missing = sorted(signals - set(pins))
        raise Failure(f"{len(pins)} pins, missing {missing[:5]}")
    arcs = {}
    for name, pin in pins.items():
        for timing in pin["groups"]:
            if timing["kind"] != "timing" or timing["attributes"].get("timing_type") not in ("rising_edge",
                                                                                           "falling_edge"):
                continue
            side = "early" if "sdf_cond" in timing["attributes"] else "late"
            for table in timing["groups"]:
                if table["kind"] not in ("cell_rise", "cell_fall"):
                    continue
                first = re.search(r"-?[\d.]+(?:e-?\d+)?", table["attributes"].get("values", ""))
                if first:
                    key = (name, timing["attributes"].get("related_pin"), side, table["kind"])
                    arcs[key] = float(first.group(0))
    if not arcs:
        raise Failure("no clock-to-output arcs")
    delays = arcs.values()
    return f"{len(pins)} pins, clock to output {min(delays):.3f} to {max(delays):.3f} ns", arcs


def check_registered(path, design, ports):
    """Outputs that must come from registers: clock arcs only, in every model."""
    root = parse_liberty(read_view(path))
    cells = [cell for library in root["groups"] if library["kind"] == "library"
             for cell in library["groups"] if cell["kind"] == "cell" and cell["name"] == design]
    if len(cells) != 1:
        raise Failure(f"no cell {design}")
    pins = {pin["name"]: pin for pin in liberty_pins(cells[0])}
    other = []
    for port in ports:
        if port not in pins:
            raise Failure(f"no pin {port}")
        clocked = 0
        for timing in pins[port]["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind in ("rising_edge", "falling_edge"):
                clocked += 1
            else:
                other.append(f"{kind} {timing['attributes'].get('related_pin')} to {port}")
        if not clocked:
            other.append(f"no clock arc to {port}")
    if other:
        raise Failure(f"{len(other)} arcs other than from a clock: " + ", ".join(sorted(set(other))[:4]))
    return f"{', '.join(ports)} with clock arcs only"


def spef_nets(path, design):
    text = read_view(path)
    if not re.search(rf'^\*DESIGN "{design}"', text, re.M):
        raise Failure(f"not a SPEF of {design}")
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    nets = {}
    for net, capacitance in re.findall(r"^\*D_NET (\S+) (\S+)$", text, re.M):
        nets[plain(names.get(net, net))] = float(capacitance)
    return nets


def check_spef(path, design, connected):
    nets = spef_nets(path, design)
    missing = sorted(connected - set(nets))
    if missing:
        raise Failure(f"{len(missing)} nets with two or more pins lack parasitics, such as {missing[:3]}")
    return f"{len(nets)} nets, every net of two or more pins, {sum(nets.values()):.1f} pF"


def check_power_netlist(path, design):
    text = read_view(path)
    module = re.search(rf"^module {design}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"no module {design}")
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*(\w+)", module.group(1), re.M))
    missing = [supply for supply in SUPPLIES if supply not in ports]
    if missing:
        raise Failure(f"no supply port {missing}")
    connections = len(re.findall(r"\.(?:VPWR|VGND)\(", module.group(1)))
    if not connections:
        raise Failure("no cell supply pin connected")
    return f"VDD and VSS ports, {connections} cell supply pins connected"


def check_source(path, source):
    first = open(path).readline()
    if source not in first:
        raise Failure(f"first line does not name the synthesized netlist {source}")
    return f"made from the synthesized netlist {source}"


def check_binary_copy(path, original):
    if not os.path.exists(path):
        raise Failure("missing")
    if os.path.getsize(path) == 0:
        raise Failure("empty")
    if not filecmp.cmp(path, original, shallow=False):
        raise Failure(f"differs from {original}")
    return f"same as {original}, {os.path.getsize(path) / 1e6:.1f} MB"


def check_copy(path, committed):
    read_view(path)
    if not filecmp.cmp(path, committed, shallow=False):
        raise Failure(f"differs from {committed}")
    return f"same as {committed}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of one revision.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the revision")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="committed constraints, copied as they are")
    parser.add_argument("--gds", required=True, help="the revision's merged GDS, copied as it is")
    parser.add_argument("--source", required=True, help="hash of the synthesized netlist the views come from")
    parser.add_argument("--registered", nargs="+", default=[], help="outputs that must come from registers")
    args = parser.parse_args()

    try:
        die, pins, nets = read_def(args.def_file)
    except (Failure, OSError) as error:
        print(f"FAIL  {args.def_file}: {error}")
        return 1
    signals = {plain(name) for name, use in pins.items() if use == "SIGNAL"}
    connected = {name for name, count in nets.items() if count >= 2}

    failures = 0

    def view(name, check, *check_args):
        nonlocal failures
        try:
            result = check(os.path.join(args.folder, name), *check_args)
        except (Failure, OSError) as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
            return None
        summary, data = result if isinstance(result, tuple) else (result, None)
        print(f"handoff: {name} {summary}")
        return data

    view(f"{args.design}.lef", check_lef, args.design, die, pins)
    view(f"{args.design}.v", check_netlist, args.design, signals)
    view(f"{args.design}_power.v", check_power_netlist, args.design)
    view(f"{args.design}.gds", check_binary_copy, args.gds)
    view(f"{args.design}.lef", check_source, args.source)
    for corner in CORNERS:
        view(f"{args.design}_{corner}.lib", check_source, args.source)

    models = {}
    for corner in CORNERS:
        arcs = view(f"{args.design}_{corner}.lib", check_liberty, args.design, signals)
        if arcs:
            models[corner] = arcs
    if args.registered:
        for corner in CORNERS:
            view(f"{args.design}_{corner}.lib", check_registered, args.design, args.registered)
    for corner in CORNERS:
        view(f"{args.design}_{corner}.spef", check_spef, args.design, connected)

    for sdc in args.sdc:
        view(os.path.basename(sdc), check_copy, sdc)

    # Corner separation
    if len(models) == len(CORNERS):
        keys = set(models["ss"])
        if any(set(models[corner]) != keys for corner in CORNERS):
            print("FAIL  corners: the models differ in their clock-to-output arcs")
            failures += 1
        else:
            slower = [key for key in sorted(keys)
                      if not models["ff"][key] < models["tt"][key] < models["ss"][key]]
            share = max(models["ff"][key] / models["ss"][key] for key in keys)
            if slower:
                pin, clock, side, edge = slower[0]
                print(f"FAIL  corners: {len(slower)} of {len(keys)} clock-to-output arcs not ff < tt < ss, "
                      f"such as {clock} to {pin} ({side} {edge}): "
                      + ", ".join(f"{corner} {models[corner][slower[0]]:.3f}" for corner in CORNERS))
                failures += 1
            else:
                print(f"handoff: corners ff < tt < ss on all {len(keys)} clock-to-output arcs, "
                      f"ff at most {share:.2f} of ss")
    else:
        print("FAIL  corners: not every model could be read")
        failures += 1

    print(f"handoff: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
