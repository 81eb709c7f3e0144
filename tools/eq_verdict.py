#!/usr/bin/env python3
# ============================================================================
# eq_verdict.py : verdict of an equivalence run, from its exit status and report
# ============================================================================
#
# Passes only where the checker exited 0 and its report says EQUIVALENT with
# the run ended as a pass. Anything else fails with its cause: a difference
# (exit 1) with the points that differ, an undecided proof (exit 2) with the
# checker's diagnosis, a refused input (3, 4), a tool that could not run (5),
# or a run that the outer timeout ended (124). The run's time and memory are
# printed in either case.
#
# usage: eq_verdict.py --status N --report report.json --log eqcheck.log
#                      [--name TEXT] [--timeout S]

import argparse
import json
import os
import re
import sys

EXITS = {
    0: "equivalent",
    1: "not equivalent",
    2: "undecided (no answer)",
    3: "the candidate is refused",
    4: "the job, a library or the golden is refused",
    5: "the tool could not run",
    124: "timed out",
    137: "killed",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", default="final equivalence")
    parser.add_argument("--timeout", default="")
    args = parser.parse_args()

    report = {}
    if os.path.exists(args.report):
        try:
            report = json.load(open(args.report))
        except (OSError, ValueError) as error:
            print(f"note  report {args.report} unreadable: {error}")
    log = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""

    verdict = report.get("verdict", "none")
    resources = report.get("resources") or {}
    figures = (f"{resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb', 0)} MB peak, "
               f"{report.get('counted', {}).get('stores', ['?', '?'])} registers golden/candidate")
    passed = (args.status == 0 and verdict == "EQUIVALENT" and report.get("exit_code") == 0
              and report.get("end") == "pass")
    if passed:
        print(f"PASS  {args.name}: EQUIVALENT ({figures})")
        print(f"      {report.get('claim', '')}")
        return 0

    cause = EXITS.get(args.status, f"exit {args.status}")
    if args.status == 124:
        cause = f"timed out after {args.timeout or '?'} s, no verdict"
    elif args.status == 0:
        cause = f"exit 0 but the report says {verdict}, end {report.get('end')}"
    print(f"FAIL  {args.name}: {verdict} (exit {args.status}, {cause}; {figures})")
    why = report.get("why")
    if why:
        print(f"      why: {why}")
    for reason in report.get("reasons") or []:
        print(f"      reason {reason.get('code')}: {reason.get('detail', '')[:400]}")
    for line in log.splitlines():
        if re.search(r"\] (diagnosis|Verdict|Found difference|error)|error:|ERROR", line):
            print("      " + re.sub(r"^\[[^\]]*\] \[\w+\] \[eqcheck\] ", "", line)[:600])
    differences = (report.get("comparison") or {}).get("differences") or []
    for difference in differences[:8]:
        print(f"      difference: {json.dumps(difference)[:400]}")
    if not report and not log:
        print("      no report and no log: the checker did not start")
    return 1


if __name__ == "__main__":
    sys.exit(main())
