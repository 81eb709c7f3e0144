#!/usr/bin/env python3
# ============================================================================
# hold_origin.py : where hold cells sit and what made them
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_excerpt import Failure, split_paths  # noqa: E402

SETUP_PATHS = 20
EARLY = 0.95
LATE = 1.05
SKEW_BINS = [0.0, 0.1, 0.2, 0.3, 0.4, 0.6, 0.8]
CLOCK = re.compile(r"clocked by (\S+?)\)")
LEVEL = re.compile(r"^clkbuf_(\d+)_")


# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

def read_cells(path):
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise Failure(f"{path}:{number}: expected four fields")
        name, master, loads, ends = fields
        cells[name] = {"master": master, "loads": loads.split(), "ends": ends.split()}
    if not cells:
        raise Failure(f"{path}: no hold cell")

    # A cell sits at an endpoint when it drives endpoint pins only, or only
    # the next cell of a chain that does.
    at_end = {name: bool(cell["loads"]) and set(cell["loads"]) <= set(cell["ends"]) for name, cell in cells.items()}
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if at_end[name] or len(cell["loads"]) != 1:
                continue
            following = cell["loads"][0].rsplit("/", 1)[0]
            if following in cells and at_end[following]:
                at_end[name] = changed = True
    for name, cell in cells.items():
        cell["at_end"] = at_end[name]
    return cells


# ----------------------------------------------------------------------------
# Hold paths
# ----------------------------------------------------------------------------

def clock_rows(rows, last):
    """Clock network rows up to the register's clock pin (or the port's reference)."""
    return [row for row in rows[:rows.index(last) + 1] if row.pin]


def origin(path):
    """Skew after reconvergence credit, split into nominal skew and derate.

    The clock paths carry the early and late derates throughout, so the
    latencies divided by them are the nominal ones."""
    values = {row.description: row.delay for row in path.capture_rows}
    credit = values.get("clock reconvergence pessimism", 0.0)
    hold_time = values.get("library hold time", values.get("library removal time", 0.0))
    uncertainty = values.get("clock uncertainty", 0.0)
    skew = path.capture_latency - path.launch_latency + credit
    nominal = path.capture_latency / LATE - path.launch_latency / EARLY

    launch = clock_rows(path.launch_rows, path.launch_pin)
    capture = clock_rows(path.capture_rows, path.capture_pin)
    common = 0
    while common < min(len(launch), len(capture)) and launch[common].pin == capture[common].pin:
        common += 1
    if common == len(launch) == len(capture):
        split = "same register"
    elif common and credit:
        instance = launch[common - 1].instance or launch[common - 1].pin
        level = LEVEL.match(instance)
        split = "level " + level.group(1) if level else "leaf" if "leaf" in instance else \
            "gate" if launch[common - 1].pin.endswith("/GCLK") else "root"
        split += f" ({instance})"
    else:
        split = "none"

    # Where the clock paths part, counted in clock cells from the capture
    # register up to the last common pin; the tree's first branch is the root.
    if split == "same register":
        parting = split
    elif split == "none":
        parting = "none"
    else:
        branch = next((index for index, row in enumerate(launch) if row.fanout and row.fanout > 1), None)
        below = len(capture) - common - 1
        parting = "root" if common - 1 == branch else "leaf" if below == 0 else str(below)
    clocks = CLOCK.findall(path.header["Startpoint"])[:1] + CLOCK.findall(path.header["Endpoint"])[:1]
    return {
        "path": path, "end": path.data[-1].pin, "slack": path.slack, "data": path.data_delay,
        "launch": path.launch_latency, "capture": path.capture_latency, "skew": skew, "nominal": nominal,
        "derate": skew - nominal, "hold_time": hold_time, "uncertainty": uncertainty,
        "need": skew + hold_time + uncertainty, "split": split, "parting": parting, "clocks": "/".join(clocks),
        "port": path.start_port,
    }


def read_holds(folder, file="hold.rpt", empty=False):
    name = os.path.join(folder, file)
    text = open(name).read()
    holds = {}
    if empty and "Startpoint:" not in text:
        return holds
    for path in split_paths(text, name):
        if path.kind != "hold" or path.launch_pin is None or path.capture_pin is None:
            continue
        record = origin(path)
        holds[record["end"]] = record
    if not holds and not empty:
        raise Failure(f"{name}: no hold path")
    return holds


def read_setups(folder):
    name = os.path.join(folder, "setup.rpt")
    paths = [path for path in split_paths(open(name).read(), name) if not path.bounded and not path.async_check]
    paths.sort(key=lambda path: (path.slack, path.first))
    return paths[:SETUP_PATHS]


def read_through(folder):
    """Worst hold path through each hold cell."""
    name = os.path.join(folder, "hold_cells.rpt")
    text = open(name).read()
    chunks = re.split(r"^Hold cell: (\S+)\n", text, flags=re.M)
    through = {}
    for cell, chunk in zip(chunks[1::2], chunks[2::2]):
        if "Startpoint:" not in chunk:
            continue
        paths = [path for path in split_paths(chunk, f"{name} ({cell})")
                 if path.kind == "hold" and path.launch_pin is not None and path.capture_pin is not None]
        if paths:
            through[cell] = origin(min(paths, key=lambda path: path.slack))
    if not through:
        raise Failure(f"{name}: no hold path through a hold cell")
    return through


def kind_of(record):
    launch, capture = (record["clocks"].split("/") + ["", ""])[:2]
    if record["port"]:
        return "from a port"
    if launch != capture:
        return "across clocks"
    if record["split"] == "same register":
        return "same register"
    return "one clock"


def without(record, cells):
    """Slack with the path's hold cells taken out, their loads aside."""
    return record["slack"] - sum(row.delay for row in record["path"].stages if row.instance in cells)


def need_kind(record):
    kind = kind_of(record)
    if kind == "one clock":
        return "within " + record["clocks"].split("/")[-1]
    return kind


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

VERILOG_CELL = re.compile(r"^\s*(sky130_\S+)\s+\\?(\S+)\s*\(")
DEF_CELL = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
DELAY_MASTER = re.compile(r"dly")


def read_stage(path):
    """Instance names and masters of a stage's Verilog netlist or DEF."""
    cells = {}
    if path.endswith(".def"):
        inside = False
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = DEF_CELL.match(line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    else:
        for line in open(path):
            match = VERILOG_CELL.match(line)
            if match:
                cells[match.group(2)] = match.group(1)
    if not cells:
        raise Failure(f"{path}: no cell")
    return cells


def origin_of(name):
    if name.startswith("hold_branch_"):
        return "branch repair"
    if name.startswith("hold_sized_"):
        return "sized repair"
    if re.match(r"^hold\d+$", name):
        return "hold repair"
    return "resized"


def stage_of(name, stages):
    """First stage whose netlist holds the cell, as a delay cell where it was a resized buffer."""
    for label, cells in stages:
        master = cells.get(name)
        if master and (origin_of(name) != "resized" or DELAY_MASTER.search(master)):
            return label
    raise Failure(f"hold cell {name} is in none of the stages ({', '.join(label for label, _ in stages)})")


def chains_of(cells):
    """Runs of hold cells, each driving the next as its only load."""
    following = {}
    for name, cell in cells.items():
        if len(cell["loads"]) == 1:
            instance = cell["loads"][0].rsplit("/", 1)[0]
            if instance in cells:
                following[name] = instance
    heads = set(cells) - set(following.values())
    chains = []
    for head in heads:
        chain = [head]
        while chain[-1] in following and len(chain) <= len(cells):
            chain.append(following[chain[-1]])
        chains.append(chain)
    return chains


def print_stages(cells, stages):
    labels = [label for label, _ in stages]
    first = {name: stage_of(name, stages) for name in cells}
    origins = ("branch repair", "sized repair", "hold repair", "resized")

    rows = []
    for label, netlist in stages:
        named = sum(origin_of(name) != "resized" for name in netlist if name.startswith("hold"))
        counts = collections.Counter(origin_of(name) for name in cells if first[name] == label)
        rows.append([label, named] + [counts[origin] for origin in origins] + [sum(counts.values())])
    rows.append(["layout", sum(origin_of(name) != "resized" for name in cells)] +
                [sum(origin_of(name) == origin for name in cells) for origin in origins] + [len(cells)])
    print("Hold cells of the layout by the first stage that holds them")
    print(table(["Stage", "Named hold in stage"] + [origin.capitalize() for origin in origins] + ["Cells"], rows))
    print()

    masters = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        masters[cell["master"].replace("sky130_fd_sc_hd__", "")][first[name]] += 1
    rows = [[master] + [masters[master][label] for label in labels] + [sum(masters[master].values())]
            for master in sorted(masters, key=lambda master: -sum(masters[master].values()))]
    print("Hold cells by master and stage")
    print(table(["Master"] + labels + ["Cells"], rows))
    print()

    chains = collections.defaultdict(list)
    for chain in chains_of(cells):
        chains[min(len(chain), 5)].append(chain)
    rows = [["5 and more" if length == 5 else length, len(chains[length]), sum(map(len, chains[length]))]
            for length in sorted(chains)]
    print("Chains of hold cells, each driving the next")
    print(table(["Length", "Chains", "Cells"], rows))
    print()

    served = collections.Counter(end for cell in cells.values() for end in set(cell["ends"]))
    per_end = collections.Counter(min(count, 6) for count in served.values())
    rows = [["6 and more" if count == 6 else count, per_end[count]] for count in sorted(per_end)]
    print(f"Endpoints served {len(served)}, hold cells {len(cells)}, "
          f"{sum(served.values()) / len(served):.2f} cells on the paths into an endpoint on average")
    print(table(["Cells before the end", "Endpoints"], rows))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def ns(value):
    return f"{value:+.3f}"


def bin_of(value):
    for low, high in zip([None] + SKEW_BINS, SKEW_BINS + [None]):
        if (low is None or value >= low) and (high is None or value < high):
            return (low, high)


def bin_name(bounds):
    low, high = bounds
    if low is None:
        return f"below {high:+.1f}"
    if high is None:
        return f"{low:+.1f} and over"
    return f"{low:+.1f} to {high:+.1f}"


def mean(values):
    return f"{sum(values) / len(values):+.3f}" if values else "-"


def register(name):
    return re.sub(r"\$_[A-Z0-9_]+", "", name)


def print_need(zeroed, margin):
    kinds = ["across clocks", "from a port", "within clk_core", "within clk_cfg", "same register"]
    rows = []
    for corner, records in zeroed.items():
        records = list(records.values())
        row = [corner, len(records), sum(record["slack"] < 0 for record in records),
               ns(min(record["slack"] for record in records)) if records else "-"]
        for kind in kinds:
            chosen = [record for record in records if need_kind(record) == kind]
            row.append(f"{len(chosen)} / {sum(record['slack'] < 0 for record in chosen)}")
        rows.append(row)
    print(f"Endpoints under the {margin:.2f} ns margin without hold cell delay, by their worst hold path "
          "(under margin / failing)")
    print(table(["Corner", "Under margin", "Failing", "Worst"] + [kind.capitalize() for kind in kinds], rows))
    print()

    # Scan data pins are timed in both modes, but only shift mode uses them.
    pin_kind = lambda record: "scan data" if record["end"].endswith("/SCD") else "D" if record["end"].endswith("/D") \
        else "SRAM" if "u_macro/" in record["end"] else "other"
    rows = []
    for corner, records in zeroed.items():
        for pin in ("D", "scan data", "SRAM", "other"):
            chosen = [record for record in records.values() if pin_kind(record) == pin]
            if not chosen:
                continue
            row = [corner, pin, f"{len(chosen)} / {sum(record['slack'] < 0 for record in chosen)}"]
            for kind in kinds:
                part = [record for record in chosen if need_kind(record) == kind]
                row.append(f"{len(part)} / {sum(record['slack'] < 0 for record in part)}")
            rows.append(row)
    print("The same endpoints by their pin (under margin / failing)")
    print(table(["Corner", "Pin", "Endpoints"] + [kind.capitalize() for kind in kinds], rows))
    print()

    order = lambda parting: (parting != "root", -int(parting) if parting.isdigit() else 0)
    partings = sorted({record["parting"] for records in zeroed.values() for record in records.values()
                       if need_kind(record).startswith("within")}, key=order)
    rows = []
    for corner, records in zeroed.items():
        for clock in ("clk_core", "clk_cfg"):
            chosen = [record for record in records.values() if need_kind(record) == "within " + clock]
            row = [corner, clock]
            for parting in partings:
                part = [record for record in chosen if record["parting"] == parting]
                row.append(f"{len(part)} / {sum(record['slack'] < 0 for record in part)}")
            rows.append(row)
    print("Within one clock, by the clock cells between the capture register and the last common pin "
          "(under margin / failing)")
    print(table(["Corner", "Clock"] + partings, rows))
    union = {}
    for records in zeroed.values():
        for end, record in records.items():
            union.setdefault(end, record)
    ports = collections.Counter(re.sub(r"\[\d+\]$", "[*]", record["path"].start)
                                for record in union.values() if record["port"])
    print(f"Endpoints at either corner {len(union)}")
    if ports:
        print("Of them from ports: " + ", ".join(f"{port} {count}" for port, count in ports.most_common()))


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a routed layout and the hold paths behind them.")
    parser.add_argument("--slow", required=True, help="session folder at ss_100C_1v60")
    parser.add_argument("--fast", required=True, help="session folder at ff_n40C_1v95")
    parser.add_argument("--margin", type=float, default=0.10, help="hold margin of the repair (ns)")
    parser.add_argument("--need", action="store_true",
                        help="only the endpoints under the margin without hold cell delay, by kind of path")
    parser.add_argument("--stages", nargs="+", metavar="LABEL=NETLIST",
                        help="only the hold cells by the first stage netlist (Verilog or DEF) that holds them")
    args = parser.parse_args()

    corners = {"ff": args.fast, "ss": args.slow}
    if args.need or args.stages:
        try:
            if args.need:
                zeroed = {corner: read_holds(folder, "hold_zeroed.rpt", True) for corner, folder in corners.items()}
                print_need(zeroed, args.margin)
            if args.stages:
                if any("=" not in entry for entry in args.stages):
                    raise Failure("a stage is given as LABEL=NETLIST")
                stages = [(entry.split("=", 1)[0], read_stage(entry.split("=", 1)[1])) for entry in args.stages]
                print_stages(read_cells(os.path.join(args.slow, "hold_cells.tsv")), stages)
        except (Failure, OSError) as failure:
            print(f"FAIL  {failure}")
            return 1
        return 0

    try:
        cells = read_cells(os.path.join(args.slow, "hold_cells.tsv"))
        setups = read_setups(args.slow)
        holds = {corner: read_holds(folder) for corner, folder in corners.items()}
        through = {corner: read_through(folder) for corner, folder in corners.items()}
        zeroed = {corner: read_holds(folder, "hold_zeroed.rpt", True) for corner, folder in corners.items()}
        missing = [name for name in cells if any(name not in through[corner] for corner in corners)]
        if missing:
            raise Failure(f"no hold path through {len(missing)} hold cells, {missing[0]} first")
    except (Failure, OSError) as failure:
        print(f"FAIL  {failure}")
        return 1

    # Worst setup paths at ss and their hold cells
    rows = []
    ends = []
    for number, path in enumerate(setups, 1):
        names = [row.instance for row in path.stages if row.instance in cells]
        places = {"D pin" if cells[name]["at_end"] else "branch" for name in names}
        rows.append([number, register(path.start), register(path.end), ns(path.slack), len(names),
                     f"{sum(row.delay for row in path.stages if row.instance in cells):.2f}",
                     " and ".join(sorted(places)) or "-"])
        if names:
            ends.append((number, path.data[-1].pin, [name for name in names if not cells[name]["at_end"]]))
    print(f"Worst setup paths at ss, {len(ends)} of {len(setups)} with hold cells")
    print(table(["#", "Startpoint", "Endpoint", "Slack", "Cells", "Delay", "At"], rows))
    print()

    # Worst hold path into each of those endpoints
    rows = []
    branches = []
    notes = []
    for number, end, branch in ends:
        fast, slow = holds["ff"].get(end), holds["ss"].get(end)
        if fast is None or slow is None:
            rows.append([number, "no hold path"] + [""] * 11)
            continue
        rows.append([number, register(fast["path"].start), f"{fast['data']:.3f}", f"{fast['launch']:.3f}",
                     f"{fast['capture']:.3f}", ns(fast["skew"]), ns(fast["nominal"]), ns(fast["derate"]),
                     ns(fast["slack"]), ns(without(fast, cells)), ns(slow["skew"]), ns(slow["derate"]),
                     ns(slow["slack"])])
        if slow["path"].start != fast["path"].start:
            notes.append(f"{number}: at ss from {register(slow['path'].start)}")
        for name in branch:
            record = through["ff"][name]
            branches.append([number, name, register(record["path"].start), record["clocks"], ns(record["skew"]),
                             ns(record["derate"]), ns(record["slack"]), ns(without(record, cells))])
    print("Worst hold path into those endpoints at ff, with skew and slack at ss")
    print(table(["#", "Startpoint", "Data", "Launch", "Capture", "Skew", "Nominal", "Derate", "Slack", "Without",
                 "Skew ss", "Derate ss", "Slack ss"], rows))
    print("\n".join(notes + [""]))
    if branches:
        print("Worst hold path through their cells on a branch, at ff")
        print(table(["#", "Cell", "Startpoint", "Clocks", "Skew", "Derate", "Slack", "Without"], branches))
        print()

    # All hold cells, by the worst hold path through each
    at_end = sum(cell["at_end"] for cell in cells.values())
    named = sum(name.startswith("hold") for name in cells)
    masters = collections.Counter(cell["master"].replace("sky130_fd_sc_hd__", "") for cell in cells.values())
    print(f"Hold cells {len(cells)} ({named} named hold, {len(cells) - named} resized): at an endpoint pin {at_end}, "
          f"elsewhere {len(cells) - at_end}")
    print("Masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    print()

    groups = collections.defaultdict(list)
    for name in cells:
        groups[kind_of(through["ff"][name])].append(name)
    rows = []
    for kind in ("across clocks", "from a port", "one clock", "same register"):
        names = groups[kind]
        fast = [through["ff"][name] for name in names]
        slow = [through["ss"][name] for name in names]
        placed = sum(cells[name]["at_end"] for name in names)
        rows.append([kind, len(names), placed, len(names) - placed, mean([r["nominal"] for r in fast]),
                     mean([r["derate"] for r in fast]), mean([r["nominal"] for r in slow]),
                     mean([r["derate"] for r in slow]), sum(f["slack"] <= s["slack"] for f, s in zip(fast, slow))])
    print("Hold cells by the worst hold path through them (means in ns)")
    print(table(["Path", "Cells", "At D pin", "Elsewhere", "Nominal ff", "Derate ff", "Nominal ss", "Derate ss",
                 "ff tighter"], rows))
    levels = collections.Counter(through["ff"][name]["split"].split(" (")[0] for name in groups["one clock"])
    print("Split of one-clock paths at ff: " + ", ".join(f"{level} {count}" for level, count in
                                                      sorted(levels.items())))
    print()

    histogram = {corner: collections.Counter() for corner in corners}
    for corner in corners:
        for name, cell in cells.items():
            bounds = bin_of(through[corner][name]["skew"])
            histogram[corner][(bounds, cell["at_end"])] += 1
    rows = []
    for bounds in zip([None] + SKEW_BINS, SKEW_BINS + [None]):
        counts = [(histogram[corner][(bounds, True)], histogram[corner][(bounds, False)]) for corner in corners]
        if any(sum(pair) for pair in counts):
            rows.append([bin_name(bounds)] + [f"{placed} / {other}" for placed, other in counts])
    print("Hold cells by the skew of the worst hold path through them (at D pin / elsewhere)")
    print(table(["Skew (ns)"] + list(corners), rows))
    print()

    # Endpoints within the margin once the hold cells have no delay
    rows = []
    for corner in corners:
        records = list(zeroed[corner].values())
        kinds = collections.Counter(kind_of(record) for record in records)
        rows.append([corner, len(records), sum(record["slack"] < 0 for record in records),
                     ns(min(record["slack"] for record in records)) if records else "-",
                     kinds["across clocks"], kinds["from a port"], kinds["one clock"], kinds["same register"]])
    union = set(zeroed["ff"]) | set(zeroed["ss"])
    print(f"Endpoints under the {args.margin:.2f} ns margin without hold cell delay, {len(union)} at either corner")
    print(table(["Corner", "Under margin", "Failing", "Worst", "Across clocks", "From a port", "One clock",
                 "Same register"], rows))
    ports = collections.Counter(re.sub(r"\[\d+\]$", "[*]", record["path"].start)
                                for record in zeroed["ff"].values() if record["port"])
    print("From ports at ff: " + ", ".join(f"{port} {count}" for port, count in ports.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
