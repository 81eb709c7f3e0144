#!/usr/bin/env python3
# ============================================================================
# change_gate.py : copy of a routed netlist with one gate changed
# ============================================================================
#
# The copy turns one nand2 into a nor2 (the same pins A, B and Y), so the
# equivalence check of the final netlist must fail on it. Without --instance
# the gate is the first, by name, of the nand2 cells outside the spares whose
# output drives the D pin of a flip-flop that drives an output port through
# buffers and inverters alone, so that the change shows at a port one clock
# later; where no such gate is, any nand2 that drives a flip-flop's D pin.
# The repair drives many port registers through inverter pairs, so inverters
# are followed as well as buffers. Ports that the proof leaves out (--drop-port,
# scan_out there) do not count: run 119's base took a gate before a FIFO
# entry on a scan chain's last register, and the proof ended undecided.
#
# usage: change_gate.py NETLIST OUT [--instance NAME] [--drop-port NAME ...]

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
FROM, TO = "sky130_fd_sc_hd__nand2_1", "sky130_fd_sc_hd__nor2_1"
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df\w+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|bufbuf|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", help="name of the nand2 to change")
    parser.add_argument("--drop-port", action="append", default=[], help="output port that the proof leaves out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    start = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S).end()
    instances = [(m, m.group(1), m.group(2).strip(), {p: (n or "").strip() for p, n in PIN.findall(m.group(3))})
                 for m in INSTANCE.finditer(text, start)]
    ports = set()
    for high, low, port in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if port in args.drop_port:
            continue
        ports |= {f"{port}[{i}]" for i in range(int(low), int(high) + 1)} if high else {port}
    buffered = {}
    for m, cell, name, pins in instances:
        output = pins.get("X") if BUFFER.match(cell) else pins.get("Y") if INVERTER.match(cell) else None
        if output and pins.get("A"):
            buffered.setdefault(pins["A"], []).append(output)

    def port_of(net, depth=0):
        if net in ports:
            return net
        for out in buffered.get(net, []) if depth < 32 else []:
            found = port_of(out, depth + 1)
            if found:
                return found
        return None

    data_loads = {}
    for m, cell, name, pins in instances:
        if FLOP.match(cell) and pins.get("D") and not name.lstrip("\\").startswith("spare_"):
            port = port_of(pins.get("Q", ""))
            if pins["D"] not in data_loads or (port and not data_loads[pins["D"]][1]):
                data_loads[pins["D"]] = (name, port)
    chosen = None
    gates = sorted((item for item in instances if item[1] == FROM and not item[2].lstrip("\\").startswith("spare_")),
                   key=lambda item: (not (data_loads.get(item[3].get("Y"), (None, None))[1]), item[2]))
    for m, cell, name, pins in gates:
        if args.instance and name != args.instance:
            continue
        if args.instance or pins.get("Y") in data_loads:
            chosen = (m, name, pins)
            break
    if not chosen:
        print(f"change_gate: no {FROM} to change in {args.netlist}", file=sys.stderr)
        return 1
    m, name, pins = chosen
    cell_start = m.start(1)
    text = text[:cell_start] + TO + text[cell_start + len(FROM):]
    open(args.out, "w").write(text)
    flop, port = data_loads.get(pins.get("Y"), ("no flip-flop directly", None))
    print(f"changed {name} from {FROM} to {TO}; its output {pins.get('Y')} feeds {flop}"
          + (f", which drives the port {port}" if port else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
