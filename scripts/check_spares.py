#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare-cell clusters of a layout against the plan
# ============================================================================

import argparse
import collections
import re
import sys

import check_floorplan as floorplan
import spare_plan

NAME = re.compile(r"^spare_(\d\d)_([a-z0-9]+)_(\d+)$")
TIE = "sky130_fd_sc_hd__conb_1"


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against the plan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--revision", choices=sorted(spare_plan.CLUSTERS), required=True)
    parser.add_argument("--used", action="store_true",
                        help="a late change may take spares: list those in use and hold the rest")
    args = parser.parse_args()

    report = floorplan.Report([])
    try:
        cells = floorplan.read_lef(args.lef)
        design = floorplan.read_def(args.def_path)
        plan = spare_plan.windows(design, cells[floorplan.SRAM]["size"], args.revision)
        check(report, design, cells, plan, args.revision, args.used)
    except (floorplan.CantRun, KeyError) as error:
        print(f"FAIL  spare check cannot run: {error}")
        return 1
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} checks failed")
    return 1 if report.failures else 0


def check(report, design, cells, plan, revision, allow_use=False):
    components = design["components"]
    spares = collections.defaultdict(list)
    stray = []
    for name, component in components.items():
        if not name.startswith(spare_plan.PREFIX):
            continue
        match = NAME.match(name)
        if not match:
            stray.append(name)
            continue
        spares[int(match.group(1))].append((name, match.group(2), component))
    report.result(not stray, "spare names", f"not of the form spare_NN_KIND_K: {stray[:3]}" if stray
                  else f"{sum(len(v) for v in spares.values())} spare cells")

    # Clusters and their mix
    mix = {kind: (master, count) for kind, master, count in spare_plan.MIX}
    planned = {entry["cluster"]: entry for entry in plan}
    extra = sorted(set(spares) - set(planned))
    lost = sorted(set(planned) - set(spares))
    report.result(not extra and not lost, "spare clusters",
                  f"{len(spares)} of {len(planned)} planned" + (f", unplanned {extra}" if extra else "")
                  + (f", missing {lost}" if lost else ""))

    wrong_mix = []
    for cluster, members in sorted(spares.items()):
        found = collections.Counter()
        for name, kind, component in members:
            if kind not in mix or component["master"] != mix[kind][0]:
                wrong_mix.append(f"{name} is {component['master']}")
                continue
            found[kind] += 1
        for kind, (master, count) in mix.items():
            if found[kind] != count:
                wrong_mix.append(f"cluster {cluster:02d} has {found[kind]} {kind}, plan {count}")
    report.result(not wrong_mix, "spare mix", "; ".join(wrong_mix[:4]) if wrong_mix else
                  ", ".join(f"{count} {kind}" for kind, (master, count) in mix.items()) + " in each cluster")

    # Regions and windows
    by_region = collections.Counter()
    outside = []
    for cluster, members in sorted(spares.items()):
        entry = planned.get(cluster)
        if entry is None:
            continue
        wx0, wy0, wx1, wy1 = entry["window"]
        inside = True
        for name, kind, component in members:
            if component.get("status") not in ("PLACED", "FIXED", "FIRM"):
                outside.append(f"{name} not placed")
                inside = False
                continue
            x0, y0, x1, y1 = floorplan.placed_box(component, cells[component["master"]]["size"])
            if x0 < wx0 - 0.001 or y0 < wy0 - 0.001 or x1 > wx1 + 0.001 or y1 > wy1 + 0.001:
                outside.append(f"{name} at ({x0:.2f}, {y0:.2f}) outside cluster {cluster:02d}'s window")
                inside = False
        if inside:
            by_region[entry["region"]] += 1
    report.result(not outside, "spare windows", "; ".join(outside[:3]) if outside else
                  f"every cluster within its {spare_plan.WINDOW[0]:.2f} x {spare_plan.WINDOW[1]:.2f} um window")
    for region in spare_plan.REGIONS:
        want = spare_plan.CLUSTERS[revision][region]
        report.result(by_region[region] == want, f"spares {region}", f"{by_region[region]} clusters (plan {want})")

    # Ties and open outputs
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    untied, driven = collections.defaultdict(list), collections.defaultdict(list)
    used_ties = set()
    for cluster, members in sorted(spares.items()):
        ties = {name for name, kind, component in members if component["master"] == TIE}
        for name, kind, component in members:
            pins = cells[component["master"]]["pins"]
            for pin, info in pins.items():
                if pin in ("VPWR", "VGND", "VPB", "VNB"):
                    continue
                net = pin_net.get((name, pin))
                others = [(i, p) for i, p in design["nets"].get(net, []) if (i, p) != (name, pin)]
                if info["direction"] == "INPUT":
                    source = [i for i, p in others if i in ties and p in ("LO", "HI")]
                    if not source:
                        untied[name].append(f"{name}/{pin}")
                elif component["master"] != TIE:
                    if others:
                        driven[name].append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
                elif any(not i.startswith(f"spare_{cluster:02d}_") for i, p in others):
                    driven[name].append(f"{name}/{pin} ties cells outside its cluster")
                    used_ties.add(name)

    # A spare in use drives logic from at least one input off its tie
    in_use = sorted((set(untied) | set(driven)) - used_ties) if allow_use else []
    if allow_use:
        half = [name for name in in_use if not driven.get(name) or not untied.get(name)]
        report.result(not half, "spares in use", f"{len(half)} with inputs or output left on the tie: {half[:3]}"
                      if half else f"{len(in_use)} in use, each driving logic from its own inputs")
        kinds = collections.Counter(NAME.match(name).group(2) for name in in_use)
        left = collections.Counter(kind for members in spares.values() for name, kind, component in members
                                   if name not in in_use and kind != "tie")
        print("spares used: " + (", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"))
        print("spares used by name: " + " ".join(in_use))
        print("spares left: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left.items())))
    unused_untied = [pin for name, pins in untied.items() if name not in in_use for pin in pins]
    unused_driven = [text for name, texts in driven.items() if name not in in_use for text in texts]
    report.result(not unused_untied, "spare inputs",
                  f"{len(unused_untied)} inputs not on their cluster's tie cell: {unused_untied[:3]}"
                  if unused_untied else "every input of a free spare on its cluster's own tie cell")
    report.result(not unused_driven, "spare outputs", "; ".join(unused_driven[:3]) if unused_driven
                  else "every output of a free spare open")


if __name__ == "__main__":
    sys.exit(main())
