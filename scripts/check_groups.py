#!/usr/bin/env python3
# ============================================================================
# check_groups.py : synchroniser pairs and revision ties of a layout
# ============================================================================

import argparse
import re
import sys

import check_floorplan as floorplan

TIE = "sky130_fd_sc_hd__conb_1"
TIE_NAME = re.compile(r"^u_regs\.u_revision\.g_bit\[(\d)\]\.u_tie$")


def plain(name):
    return name.replace("\\", "")


def centre(design, cells, name):
    component = design["components"][name]
    if component["status"] == "UNPLACED":
        raise floorplan.CantRun(f"{plain(name)} is not placed")
    box = floorplan.placed_box(component, cells[component["master"]]["size"])
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def pin_nets(design):
    nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            nets[(inst, pin)] = net
    return nets


def read_groups(path):
    text = open(path).read()
    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for item in (section.group(1).split(";") if section else []):
        words = item.split()
        if len(words) >= 2 and words[0] == "-":
            groups[words[1]] = [word for word in words[2:] if not word.startswith("+")]
    return groups


def check_sync_pairs(report, design, cells, limit):
    nets = pin_nets(design)
    firsts = [name for name in design["components"] if re.search(r"_sync\.first_q", plain(name))]
    if not firsts:
        raise floorplan.CantRun("no synchroniser first stage (*_sync.first_q*) in the layout")
    worst = 0.0
    for first in sorted(firsts):
        label = plain(first).split(".first_q")[0]
        link = nets.get((first, "Q"))
        loads = [(inst, pin) for inst, pin in design["nets"].get(link, []) if inst != first]
        seconds = sorted({inst for inst, pin in loads if pin == "D"})
        if len(seconds) != 1 or any(inst != seconds[0] for inst, _ in loads):
            report.result(False, "sync link", f"{label}: first stage drives {sorted(set(loads))[:3]}, not one second stage")
            continue
        second = seconds[0]
        (x0, y0), (x1, y1) = centre(design, cells, first), centre(design, cells, second)
        distance = abs(x1 - x0) + abs(y1 - y0)
        worst = max(worst, distance)
        clocks = nets.get((first, "CLK")), nets.get((second, "CLK"))
        report.result(distance <= limit, "sync distance", f"{label}: stages {distance:.1f} um apart, limit {limit:.1f}")
        report.result(clocks[0] is not None and clocks[0] == clocks[1], "sync leaf",
                      f"{label}: clock nets {plain(str(clocks[0]))} and {plain(str(clocks[1]))}")
    print(f"sync pairs: {len(firsts)}, worst stage distance {worst:.1f} um")


def check_revision_ties(report, design, cells, groups, span_limit, distance_limit):
    ties = {plain(name): name for name in design["components"] if TIE_NAME.match(plain(name))}
    report.result(len(ties) == 4, "revision cells", f"{len(ties)} cells named u_regs.u_revision.g_bit[b].u_tie")
    members = {plain(name) for name in groups.get("revision_ties", [])}
    report.result(members == set(ties) and len(members) == 4, "revision group",
                  f"group revision_ties holds {sorted(members) if members else 'nothing'}")
    if not ties:
        return
    masters = {design["components"][name]["master"] for name in ties.values()}
    status = {design["components"][name]["status"] for name in ties.values()}
    report.result(masters == {TIE}, "revision masters", f"{sorted(masters)}")
    report.result(status == {"FIXED"}, "revision fixed", f"placement {sorted(status)}")

    points = [centre(design, cells, name) for name in ties.values()]
    rows = {round(y, 2) for _, y in points}
    xs = [x for x, _ in points]
    report.result(len(rows) == 1 and max(xs) - min(xs) <= span_limit, "revision row",
                  f"{len(rows)} rows, {max(xs) - min(xs):.2f} um across, limit {span_limit:.1f}")

    nets = pin_nets(design)
    loads = []
    for name in ties.values():
        for pin in ("HI", "LO"):
            net = nets.get((name, pin))
            loads += [centre(design, cells, inst) for inst, load_pin in design["nets"].get(net, [])
                      if inst not in ties.values() and inst != "PIN"]
    if len(loads) < 4:
        report.result(False, "revision loads", f"{len(loads)} loads on the tie outputs, 4 expected")
        return
    group_x, group_y = sum(xs) / 4, sum(y for _, y in points) / 4
    load_x, load_y = sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads)
    distance = abs(group_x - load_x) + abs(group_y - load_y)
    report.result(distance <= distance_limit, "revision place",
                  f"group at ({group_x:.1f}, {group_y:.1f}), {distance:.1f} um from its {len(loads)} loads' centre "
                  f"({load_x:.1f}, {load_y:.1f}), limit {distance_limit:.1f}")


def main():
    parser = argparse.ArgumentParser(description="synchroniser pairs and revision ties of a layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sync-limit", type=float, default=30.0, help="stage centre distance, um")
    parser.add_argument("--ties-span", type=float, default=20.0, help="width of the tie row, um")
    parser.add_argument("--ties-distance", type=float, default=50.0, help="group to loads, um")
    args = parser.parse_args()

    report = floorplan.Report([])
    try:
        cells = floorplan.read_lef(args.lef)
        design = floorplan.read_def(args.def_path)
        check_sync_pairs(report, design, cells, args.sync_limit)
        check_revision_ties(report, design, cells, read_groups(args.def_path), args.ties_span, args.ties_distance)
    except (floorplan.CantRun, KeyError, OSError) as error:
        print(f"FAIL  group check cannot run: {error}")
        return 1
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
