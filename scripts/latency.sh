#!/usr/bin/env bash
# ============================================================================
# latency.sh : workload run on a netlist with its latency check
# ============================================================================
set -uo pipefail

break_copy=0
if [ "${1:-}" = "--break" ]; then
    break_copy=1
    shift
fi
if [ $# -lt 3 ]; then
    echo "usage: latency.sh [--break] NETLIST WORK MODEL..." >&2
    exit 2
fi
netlist=$1
work=$2
shift 2
limit=${SIM_TIMEOUT:-600}
lines=16

fail() {
    echo "FAIL  $*"
    exit 1
}

[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM is not set"
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') \
    || fail "no bench in design.json"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || fail "no bench in design.json"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "no clock in design.json"
for file in "$netlist" $bench_files "$@"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# Broken copy
# Beam 0's last strobe stage takes the second stage's output, so its strobes
# reach the pin one cycle early.
if [ $break_copy -eq 1 ]; then
    perl -0pe 's/(\\g_beam\[0\]\.u_beam\.u_pipe\.strobe_4_q\S*\s*\([^;]*?\.D\()[^()]*\)/$1\\g_beam[0].u_beam.u_pipe.strobe_2_q )/' \
        "$netlist" > "$work/broken.v"
    cmp -s "$netlist" "$work/broken.v" && fail "no strobe_4_q register of beam 0 in $netlist"
    echo "broken copy: beam 0 strobe one stage short, in $work/broken.v"
    netlist=$work/broken.v
fi

# Simulation
printf '%s\n' "$(realpath "$@")" "$(realpath "$netlist")" $(realpath $bench_files) > "$work/files.f"
command=${NETLIST_SIM//\{top\}/$bench_top}
command=${command//\{files\}/$work/files.f}
timeout "$limit" $command +test=workload +period_ns="$period" > "$work/sim.log" 2>&1
status=$?
grep -E 'MISMATCH' "$work/sim.log" | head -5
grep -E '^(first strobe|lines printed|BENCH)' "$work/sim.log"
[ $status -eq 124 ] && fail "simulation still running after $limit s"
[ $status -eq 0 ] || fail "simulator exit status $status, see $work/sim.log"
grep -q "^first strobe seen at E(8 + D) on $lines lines" "$work/sim.log" \
    || fail "first strobe not at E(8 + D) on all $lines lines, see $work/sim.log"
grep -q 'strobe' <(grep MISMATCH "$work/sim.log") && fail "strobes off their cycle, see $work/sim.log"
[ "$(grep -E '^BENCH (PASS|FAIL)' "$work/sim.log" | tail -1)" = "BENCH PASS" ] \
    || fail "workload run failed, see $work/sim.log"
echo "PASS  first strobe at E(8 + D) and 5 cycles from decision to pin on $lines lines"
