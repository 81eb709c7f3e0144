#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : control outputs known after each reset, from all X
# ============================================================================
set -uo pipefail

break_copy=0
if [ "${1:-}" = "--break" ]; then
    break_copy=1
    shift
fi
if [ $# -lt 3 ]; then
    echo "usage: fourstate.sh [--break] NETLIST WORK MODEL..." >&2
    exit 2
fi
netlist=$1
work=$2
shift 2
bench=tb/lvp_fourstate_tb.sv
limit=${SIM_TIMEOUT:-600}

fail() {
    echo "FAIL  $*"
    exit 1
}

[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM is not set"
for file in "$netlist" "$bench" "$@"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# Broken copy
# The driver of irq is moved to a new net, so the port floats at Z.
if [ $break_copy -eq 1 ]; then
    sed -E -e 's/\.(X|Y|Q)\(irq\)/.\1(fourstate_cut)/' -e '/^ *assign irq = /d' "$netlist" > "$work/broken.v"
    cmp -s "$netlist" "$work/broken.v" && fail "no driver of irq found in $netlist"
    echo "broken copy: irq left undriven, in $work/broken.v"
    netlist=$work/broken.v
fi

# Simulation
printf '%s\n' "$(realpath "$@")" "$(realpath "$netlist")" "$(realpath "$bench")" > "$work/files.f"
command=${NETLIST_SIM//\{top\}/lvp_fourstate_tb}
command=${command//\{files\}/$work/files.f}
timeout "$limit" $command > "$work/sim.log" 2>&1
status=$?
grep -E '^cycle|checks' "$work/sim.log"
[ $status -eq 124 ] && fail "simulation still running after $limit s"
[ $status -eq 0 ] || fail "simulator exit status $status, see $work/sim.log"
grep -q '^FOURSTATE FAIL' "$work/sim.log" && fail "unknown control output after a reset, see $work/sim.log"
grep -q '^FOURSTATE PASS' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "PASS  control outputs known after each reset"
