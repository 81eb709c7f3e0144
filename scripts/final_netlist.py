#!/usr/bin/env python3
# ============================================================================
# final_netlist.py : copy of a routed netlist for the equivalence checker
# ============================================================================
#
# The layout flow copies clock gates (sky130_fd_sc_hd__sdlclkp_*) and hangs
# some of the gate's registers on each copy (<gate>_copyN). The checker pairs
# no copy with a latch of the RTL, the registers behind it stay unpaired and
# the proof ends undecided. This copy of the netlist maps each gate copy back
# to its original, but only where the copy provably computes the same gated
# clock: its GATE, SCE and CLK pins must reach the very nets that drive the
# original's, through buffers and inverters alone (the Liberty functions say
# which cells are which) and with the same polarity. The copy then goes, and
# its output net is joined to the original's by an assign. A copy that fails
# this test stops the script, so nothing is mapped on faith. What the mapping
# takes for granted is that a copy's latch powers up as the original's does,
# as the checker's own cloned_gates: allow would.
#
# A port may be made an inner wire too (--drop-port, as drop_port.py does).
# Nothing else is changed: fill, tap, decap and diode cells are left for the
# job's ignored_cells, and spare cells stay in.

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)\s*\((.*?)\)\s*;[ \t]*\n?", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def liberty_cells(paths):
    """Single-input cells of the libraries: {cell: (input pin, output pin, inverting)}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        for i, m in enumerate(starts):
            body = text[m.end():starts[i + 1].start() if i + 1 < len(starts) else len(text)]
            pins = []
            for p in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', body, re.M):
                rest = body[p.end():]
                nxt = re.search(r'^\s*pin\s*\(', rest, re.M)
                block = rest[:nxt.start()] if nxt else rest
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
                pins.append((p.group(1), direction.group(1) if direction else "",
                             function.group(1).replace(" ", "") if function else None))
            inputs = [name for name, d, _ in pins if d == "input"]
            outputs = [(name, f) for name, d, f in pins if d == "output"]
            if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
                continue
            a = inputs[0]
            function = outputs[0][1]
            if function in (a, f"({a})"):
                cells[m.group(1)] = (a, outputs[0][0], False)
            elif function in (f"!{a}", f"(!{a})", f"!({a})", f"{a}'", f"({a}')"):
                cells[m.group(1)] = (a, outputs[0][0], True)
    return cells


def net(name):
    return name.strip() if name else ""


def written(name):
    # An escaped name ends at a blank.
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (repeat)")
    parser.add_argument("--drop-port", action="append", default=[], help="output port made an inner wire")
    parser.add_argument("--gate", default=r"sky130_fd_sc_hd__sdlclkp_\d+", help="clock gate cells (regex)")
    parser.add_argument("--copy", default=r"_copy\d+", help="suffix of a gate copy's name (regex)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"final_netlist: no module header in {args.netlist}", file=sys.stderr)
        return 1

    # Ports made inner wires, as drop_port.py does.
    for port in args.drop_port:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            print(f"final_netlist: {port} is no port of {args.netlist}", file=sys.stderr)
            return 1
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            print(f"final_netlist: no output declaration of {port}", file=sys.stderr)
            return 1
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)

    singles = liberty_cells(args.lib)
    if not singles:
        print("final_netlist: no buffer or inverter in the libraries", file=sys.stderr)
        return 1

    body_start = header.end()
    instances = []
    for m in INSTANCE.finditer(text, body_start):
        if m.group(1) in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
            continue
        pins = {p: net(n) for p, n in PIN.findall(m.group(3))}
        instances.append((m, m.group(1), m.group(2).strip(), pins))

    driver = {}
    for m, cell, name, pins in instances:
        if cell in singles:
            a, y, inverting = singles[cell]
            if pins.get(y):
                driver[pins[y]] = (name, pins.get(a, ""), inverting)

    def source(n):
        # Walk back through buffers and inverters to the first other driver.
        polarity, steps, seen = False, 0, set()
        while n in driver and n not in seen:
            seen.add(n)
            _, a, inverting = driver[n]
            polarity ^= inverting
            steps += 1
            n = a
        return n, polarity, steps

    gate_cell = re.compile(args.gate + "$")
    copy_name = re.compile(r"^(\\?.*?)" + args.copy + r"$")
    gates = {name: (m, pins) for m, cell, name, pins in instances if gate_cell.match(cell)}
    merged, refused, cut, assigns, steps_total = [], [], [], [], 0
    for name, (m, pins) in sorted(gates.items()):
        found = copy_name.match(name)
        if not found:
            continue
        original = found.group(1)
        if original not in gates:
            refused.append(f"{name}: no original {original}")
            continue
        mine, theirs = pins, gates[original][1]
        reasons = []
        for pin in ("GATE", "SCE", "CLK"):
            a, b = source(mine.get(pin, "")), source(theirs.get(pin, ""))
            steps_total += a[2]
            if (a[0], a[1]) != (b[0], b[1]) or not a[0]:
                reasons.append(f"{pin} from {a[0] or '(open)'}{' inverted' if a[1] else ''}, "
                               f"the original's from {b[0] or '(open)'}{' inverted' if b[1] else ''}")
        if not mine.get("GCLK") or not theirs.get("GCLK"):
            reasons.append("GCLK open")
        if set(mine) != set(theirs):
            reasons.append("pins differ")
        if reasons:
            refused.append(f"{name}: " + "; ".join(reasons))
            continue
        merged.append(name)
        cut.append((m.start(), m.end()))
        assigns.append(f" assign {written(mine['GCLK'])} = {written(theirs['GCLK'])};\n")

    for line in refused:
        print(f"final_netlist: copy not mapped back: {line}", file=sys.stderr)
    if refused:
        print(f"final_netlist: {len(refused)} clock gate copies are no plain copies", file=sys.stderr)
        return 1

    pieces, last = [], 0
    for start, end in cut:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    end = text.rfind("endmodule")
    text = text[:end] + "".join(assigns) + text[end:]
    open(args.out, "w").write(text)
    print(f"final_netlist: {len(gates)} clock gates, {len(merged)} copies mapped back to their originals "
          f"(inputs traced through {steps_total} buffers and inverters)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
