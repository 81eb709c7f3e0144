#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock insertion and skew at every corner
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLOCKS = ["clk_core", "clk_cfg"]
PERIOD = 11.764

# Both trees are built to one insertion delay. Port registers follow the
# clocks rule of sign-off for a block with macros.
BALANCE_NS = 0.25
PORT_SHARE = 0.03
PORT_FLOOR_NS = 0.5

CLOCK_LINE = re.compile(r"^clock (\S+) sinks (\d+) insertion_min ([-\d.]+) insertion_mean ([-\d.]+) "
                        r"insertion_max ([-\d.]+) skew ([-\d.]+)$", re.M)
MACRO_LINE = re.compile(r"^macros (\S+) pins (\d+) arrival_min ([-\d.]+) arrival_max ([-\d.]+) offset ([-\d.]+)$", re.M)
PORT_LINE = re.compile(r"^ports (\S+) registers (\d+) deviation ([-\d.]+)$", re.M)


def run_corner(timer, script, database, corner, folder, timeout):
    report = os.path.join(folder, f"clock_{corner}.rpt")
    log = os.path.join(folder, f"clock_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_REPORT=report, CLOCK_ODB=database)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(timer) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"timed out after {timeout} s (see {log})"
    if status != 0:
        return None, f"timer exited with {status} (see {log})"
    if not os.path.exists(report):
        return None, f"no report {report}"
    return open(report).read(), ""


def main():
    parser = argparse.ArgumentParser(description="Measures clock insertion and skew, one timer session a corner.")
    parser.add_argument("--timer", required=True, help="command line that runs a Tcl script in the timer")
    parser.add_argument("--script", default="flow/clock_report.tcl")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.odb):
        print(f"FAIL  database {args.odb} is missing")
        return 1

    failures = 0
    rows = []
    for corner in CORNERS:
        text, error = run_corner(args.timer, args.script, args.odb, corner, args.out, args.timeout)
        if text is None:
            print(f"FAIL  {corner:<14} {error}")
            failures += 1
            continue
        clocks = {match.group(1): match.groups()[1:] for match in CLOCK_LINE.finditer(text)}
        macros = {match.group(1): match.groups()[1:] for match in MACRO_LINE.finditer(text)}
        ports = {match.group(1): match.groups()[1:] for match in PORT_LINE.finditer(text)}
        missing = [clock for clock in CLOCKS if clock not in clocks or clock not in ports]
        if missing:
            print(f"FAIL  {corner:<14} report lacks {', '.join(missing)}")
            failures += 1
            continue

        means = {}
        for clock in CLOCKS:
            sinks, least, mean, most, skew = clocks[clock]
            registers, deviation = ports[clock]
            means[clock] = float(mean)
            limit = max(PORT_SHARE * PERIOD, PORT_FLOOR_NS)
            ok = int(sinks) > 0 and float(deviation) <= limit
            macro = macros.get(clock)
            macro_text = f", SRAM clock pins {float(macro[3]):+.3f} from mean" if macro else ""
            print(f"{'PASS' if ok else 'FAIL'}  {corner:<14} {clock:<9} {int(sinks):>6} sinks, insertion "
                  f"{float(least):.3f} to {float(most):.3f} (mean {float(mean):.3f}), skew {float(skew):.3f} ns, "
                  f"port registers within {float(deviation):.3f} of mean (limit {limit:.3f}){macro_text}")
            failures += 0 if ok else 1
            rows.append((corner, clock, sinks, least, mean, most, skew, deviation))

        difference = abs(means["clk_core"] - means["clk_cfg"])
        ok = difference <= BALANCE_NS
        print(f"{'PASS' if ok else 'FAIL'}  {corner:<14} insertion of clk_core and clk_cfg differs by "
              f"{difference:.3f} ns (limit {BALANCE_NS:.3f})")
        failures += 0 if ok else 1

    with open(os.path.join(args.out, "clock_summary.txt"), "w") as handle:
        handle.write("corner clock sinks insertion_min insertion_mean insertion_max skew port_deviation\n")
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")

    print(f"{'FAIL' if failures else 'PASS'}: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
