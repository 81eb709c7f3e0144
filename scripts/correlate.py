#!/usr/bin/env python3
# ============================================================================
# correlate.py : the flow's timing of a layout against sign-off's, end by end
# ============================================================================
"""Compare two path reports of one corner (flow/correlate.tcl, one path per
end and path group) and split each end's gap into cell and wire delay of the
data path and of the clock paths.

    correlate.py --flow FLOW.rpt --signoff SIGNOFF.rpt --count 20 [--rst OUT]

The ends are the count worst of sign-off's reading, and each must be in both
reports. Every row of a path must parse: an unknown row, an end that one
report lacks or a report with no path fails, with exit status 1.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM", "GCLK"}
ROW = re.compile(r"^\s*(-?\d+\.\d+)(?:\s+(-?\d+\.\d+))?\s+(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
SKIP = re.compile(r"^\s*(-+|Delay\s+Time\s+Description|Corner:.*|Scene:.*|Path Type:.*|\(.*\)|No paths found\.)?\s*$")
CHECKS = re.compile(r"^(library (setup|hold|recovery|removal) time|data check (setup|hold) time|"
                    r"output external delay|max_delay|min_delay)$")
PARTS = ("launch_cell", "launch_wire", "data_cell", "data_wire", "capture_cell", "capture_wire",
         "launch_other", "capture_other", "check")


class ParseError(Exception):
    pass


def is_output(pin, cell):
    if cell in ("in", "out", "inout"):
        return cell == "in"
    name = pin.rsplit("/", 1)[-1]
    return name in OUTPUT_PINS or name.split("[", 1)[0].startswith("dout")


def parse(path):
    """Worst path by end: slack and delay sums by part."""
    paths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    current = None
    state = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ParseError(f"{where}: a path without a slack before it")
            current = {"start": line.split()[1], "end": None, "group": None, "parts": dict.fromkeys(PARTS, 0.0)}
            state = "header"
            continue
        if line.startswith("Endpoint:") and current is not None:
            current["end"] = line.split()[1]
            continue
        if line.startswith("Path Group:") and current is not None:
            current["group"] = line.split(":", 1)[1].strip()
            continue
        if SKIP.match(line):
            continue
        match = ROW.match(line)
        if current is None or not match:
            raise ParseError(f"{where}: row not understood: {line!r}")
        incr, _, _, text = match.groups()
        incr = float(incr)
        parts = current["parts"]
        pin = PIN.match(text)
        if text.startswith("clock ") and text.endswith(" edge)"):
            if state == "header":
                state = "launch"
            elif state == "arrived":
                state = "capture"
            else:
                raise ParseError(f"{where}: clock edge out of place")
        elif text in ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"):
            parts["launch_other" if state in ("header", "launch") else "capture_other"] += incr
        elif text == "input external delay":
            parts["launch_other"] += incr
            state = "data"
        elif text in ("clock reconvergence pessimism", "clock uncertainty"):
            parts["capture_other"] += incr
        elif CHECKS.match(text):
            parts["check"] += incr
        elif text == "data arrival time":
            if state in ("data", "launch"):
                current["arrival"] = incr
                state = "arrived"
        elif text == "data required time":
            if state in ("capture", "arrived"):
                current["required"] = incr
                state = "summary"
        elif text.startswith("slack ("):
            if current["end"] is None:
                raise ParseError(f"{where}: a path without an end")
            current["slack"] = incr
            key = current["end"]
            if key not in paths or incr < paths[key]["slack"]:
                paths[key] = current
            current = None
            state = None
        elif pin:
            name, cell = pin.groups()
            output = is_output(name, cell)
            if state in ("header", "launch"):
                state = "launch"
                if name.rsplit("/", 1)[0] == current["start"] and cell not in ("in", "out"):
                    parts["launch_wire"] += incr
                    state = "data"
                elif name == current["start"] and cell == "in" and not current["group"].startswith("clk") is False:
                    parts["launch_wire" if output else "launch_cell"] += incr
                else:
                    parts["launch_cell" if output else "launch_wire"] += incr
            elif state == "data":
                parts["data_cell" if output else "data_wire"] += incr
            elif state == "capture":
                parts["capture_cell" if output else "capture_wire"] += incr
            else:
                raise ParseError(f"{where}: pin row out of place: {line!r}")
        else:
            raise ParseError(f"{where}: row not understood: {line!r}")
    if current is not None:
        raise ParseError(f"{path}: the last path has no slack")
    if not paths:
        raise ParseError(f"{path}: no path")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--title", default="")
    parser.add_argument("--rst")
    args = parser.parse_args()
    try:
        flow = parse(args.flow)
        signoff = parse(args.signoff)
    except (OSError, ParseError) as error:
        print(f"FAIL  correlate: {error}")
        return 1
    ends = sorted(signoff, key=lambda end: signoff[end]["slack"])[:args.count]
    missing = [end for end in ends if end not in flow]
    if missing:
        print(f"FAIL  correlate: {len(missing)} of sign-off's worst ends not in the flow's report, "
              f"first {missing[0]} (give the flow's report more paths a group)")
        return 1
    rows = []
    for end in ends:
        a, b = flow[end]["parts"], signoff[end]["parts"]
        gap = signoff[end]["slack"] - flow[end]["slack"]
        cell = (b["data_cell"] - a["data_cell"]) - (b["capture_cell"] - a["capture_cell"]) \
            + (b["launch_cell"] - a["launch_cell"])
        wire = (b["data_wire"] - a["data_wire"]) - (b["capture_wire"] - a["capture_wire"]) \
            + (b["launch_wire"] - a["launch_wire"])
        rows.append((end, flow[end]["slack"], signoff[end]["slack"], gap,
                     b["data_cell"] - a["data_cell"], b["data_wire"] - a["data_wire"],
                     (b["launch_cell"] + b["launch_wire"] - b["capture_cell"] - b["capture_wire"])
                     - (a["launch_cell"] + a["launch_wire"] - a["capture_cell"] - a["capture_wire"]),
                     cell, wire))
    header = ("End", "Flow", "Sign-off", "Gap", "Data cells", "Data wires", "Clock skew", "All cells", "All wires")
    widths = [max(len(header[0]), max(len(r[0]) for r in rows))] + [10] * 8
    lines = []
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    lines.append(rule)
    for row in rows:
        lines.append("  ".join([row[0].ljust(widths[0])] + [f"{v:+.3f}".ljust(10) for v in row[1:]]))
    lines.append(rule)
    worst_gap = max(rows, key=lambda r: abs(r[3]))
    summary = (f"worst sign-off slack {rows[0][2]:+.3f} ns, flow {min(p['slack'] for p in flow.values()):+.3f} ns; "
               f"largest gap {worst_gap[3]:+.3f} ns at {worst_gap[0]}; mean gap "
               f"{sum(r[3] for r in rows) / len(rows):+.3f} ns over {len(rows)} ends")
    text = (args.title + "\n\n" if args.title else "") + "\n".join(lines) + "\n\n" + summary + "\n"
    print(text)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
