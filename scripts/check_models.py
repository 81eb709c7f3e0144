#!/usr/bin/env python3
# ============================================================================
# check_models.py : model port slack against the block's own
# ============================================================================

import argparse
import os
import re
import sys

import check_handoff as handoff

LIMIT_NS = 0.020

# The reference registers of the two sessions must stand at one time, or the
# slacks count from different edges. The wrapper's stand-in takes one delay
# for the block's early and late arrivals, whose derates differ by up to
# 1.6 ps from its own (release 1.1), well under the slack limit.
REFERENCE_LIMIT_NS = 0.005

GROUPS = {
    "func": ["west_inputs", "north_inputs", "beam_detect", "resets",
             "west_output", "east_outputs", "north_outputs", "irq"],
    "shift": ["scan_inputs", "scan_outputs"],
}
CHECKS = ["setup", "hold"]
CLOCKS = ["clk_core", "clk_cfg"]

HEAD = re.compile(r"^corner (\S+) mode (\S+) side (\S+)$")
REFERENCE = re.compile(r"^reference (\S+) (\S+) early (-?[\d.]+) late (-?[\d.]+) port (-?[\d.]+) (-?[\d.]+)$")
SLACK = re.compile(r"^slack (\S+) (setup|hold) (-?[\d.]+) crpr (-?[\d.]+) (\S+) (\S+)$")
NO_PATH = re.compile(r"^slack (\S+) (setup|hold) none$")


class CannotRun(Exception):
    pass


def read_report(path):
    """References and worst slacks of one session."""
    if not os.path.isfile(path):
        raise CannotRun(f"missing report {path}")
    references = {}
    slacks = {}
    lines = open(path).read().splitlines()
    if not lines or not HEAD.match(lines[0]):
        raise CannotRun(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        if match := REFERENCE.match(line):
            clock, pin, early, late = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            references[clock] = (pin, early, late)
        elif match := SLACK.match(line):
            group, check, slack, crpr = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            slacks[(group, check)] = (slack, crpr, match.group(5), match.group(6))
        elif match := NO_PATH.match(line):
            slacks[(match.group(1), match.group(2))] = None
        else:
            raise CannotRun(f"{path} line {number}: cannot read '{line}'")
    return references, slacks


def compare(folder, revision, corner, mode, listed, seen):
    """One line per group and check; the count of differences over the limit."""
    block_references, block = read_report(os.path.join(folder, f"block_{corner}_{mode}.rpt"))
    model_references, model = read_report(os.path.join(folder, f"model_{corner}_{mode}.rpt"))

    for clock in CLOCKS:
        if clock not in block_references or clock not in model_references:
            raise CannotRun(f"{corner} {mode}: no reference register for {clock}")
        _, block_early, block_late = block_references[clock]
        pin, model_early, model_late = model_references[clock]
        offset = max(abs(model_early - block_early), abs(model_late - block_late))
        if offset > REFERENCE_LIMIT_NS:
            raise CannotRun(f"{corner} {mode}: the wrapper's {clock} reference {pin} stands {offset:.4f} ns "
                            f"from the block's")

    failures = 0
    label = f"{revision} {corner} {mode}"
    for group in GROUPS[mode]:
        for check in CHECKS:
            key = (group, check)
            if key not in block or key not in model:
                raise CannotRun(f"{label}: no {check} slack of {group} in both reports")
            ours, theirs = block[key], model[key]
            if ours is None and theirs is None:
                print(f"PASS  {label} {group:<14} {check:<5}  no check in either")
                continue
            if ours is None or theirs is None:
                where = "block" if theirs is None else "model"
                print(f"FAIL  {label} {group:<14} {check:<5}  checked in the {where} only")
                failures += 1
                continue
            difference = theirs[0] - ours[0]
            over = abs(difference) > LIMIT_NS
            verdict = "PASS"
            if over:
                verdict = "MISS" if group in listed else "FAIL"
                seen.add(group)
            text = (f"{verdict}  {label} {group:<14} {check:<5}  block {ours[0]:+8.3f}  "
                    f"model {theirs[0]:+8.3f}  difference {difference:+.3f} ns")
            if over and ours[1] > 0:
                text += f", reconvergence credit in the block {ours[1]:.3f} ns"
            if verdict == "MISS":
                text += f" (listed: {listed[group]})"
            print(text)
            failures += verdict == "FAIL"
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compares each port group's worst slack of the timing model "
                                                 "with the block's own, by corner and mode.")
    parser.add_argument("--folder", required=True, help="folder of the block and model reports")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="short corner names, as ss")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=sorted(GROUPS))
    parser.add_argument("--listed", action="append", default=[], metavar="GROUP=CAUSE",
                        help="a group whose known difference and cause are written down")
    parser.add_argument("--models", help="hand-off folder of the models, for --registered")
    parser.add_argument("--registered", nargs="+", default=[], help="outputs whose arcs must all start at a clock")
    args = parser.parse_args()
    if args.registered and not args.models:
        print("ERROR --registered needs --models")
        return 2

    listed = {}
    for entry in args.listed:
        group, _, cause = entry.partition("=")
        if group not in sum(GROUPS.values(), []) or not cause.strip():
            print(f"ERROR --listed {entry!r} needs a known GROUP=CAUSE")
            return 2
        listed[group] = cause.strip()

    failures = 0
    seen = set()
    try:
        for corner in args.corners:
            for mode in args.modes:
                failures += compare(args.folder, args.revision, corner, mode, listed, seen)
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2

    # A listed group that never differs has lost its cause.
    checked = {group for mode in args.modes for group in GROUPS[mode]}
    for group in sorted(set(listed) & checked - seen):
        print(f"FAIL  {group} is listed as differing, but is within {LIMIT_NS * 1000:.0f} ps everywhere")
        failures += 1

    # Outputs from registers: no arc from an input in any model
    registered_failures = 0
    for corner in args.corners:
        if not args.registered:
            break
        path = os.path.join(args.models, f"solano_lvp_{corner}.lib")
        try:
            summary = handoff.check_registered(path, "solano_lvp", args.registered)
            print(f"PASS  {corner} model: {summary}")
        except (handoff.Failure, OSError) as error:
            print(f"FAIL  {corner} model: {error}")
            registered_failures += 1

    print(f"models: {failures} group checks differ by more than {LIMIT_NS * 1000:.0f} ps"
          + (f", {registered_failures} models with arcs into the registered outputs" if args.registered else ""))
    return 1 if failures or registered_failures else 0


if __name__ == "__main__":
    sys.exit(main())
