#!/usr/bin/env bash
# ============================================================================
# check_segments.sh : workload throughput at other profile segment counts
# ============================================================================
#
# Usage: scripts/check_segments.sh [COUNT ...]     (default: 16 48)
#
# The bench keeps the design's parameters, and Verilator's -G reaches only the
# top module, so each build uses a copy of the bench whose top takes SEGMENTS
# and hands it to dut. Fails unless every count passes with the same figure.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${SEGMENTS_OUT:-build/tb/segments}
counts=${*:-16 48}
kit=$PDK_ROOT/sky130A/libs.ref

read -r -a rtl < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Bench copy with SEGMENTS on its top
# ----------------------------------------------------------------------------

sed -e 's/^module solano_lvp_tb;/module solano_lvp_tb #(parameter int SEGMENTS = 32);/' \
    -e 's/^  solano_lvp dut (/  solano_lvp #(.SEGMENTS(SEGMENTS)) dut (/' \
    tb/solano_lvp_tb.sv > "$out/solano_lvp_tb.sv"
if [ "$(grep -c 'parameter int SEGMENTS\|#(.SEGMENTS(SEGMENTS))' "$out/solano_lvp_tb.sv")" != 2 ]; then
    echo "check_segments: the bench's module line or dut instance has changed form" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Build and run the workload at each count
# ----------------------------------------------------------------------------

declare -A figure
status=0
for n in $counts; do
    dir=$out/seg$n
    rm -rf "$dir"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL -DUNIT_DELAY= -GSEGMENTS="$n" --top-module solano_lvp_tb \
            --Mdir "$dir" -o sim \
            "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
            "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
            "${rtl[@]}" tb/lvp_tb_pkg.sv "$out/solano_lvp_tb.sv" > "$out/build_seg$n.log" 2>&1; then
        echo "SEGMENTS=$n: build failed, see $out/build_seg$n.log"
        status=1
        continue
    fi

    log=$out/workload_seg$n.log
    timeout 300 "$dir/sim" +test=workload +period_ns=11.764 > "$log" 2>&1 || true
    entries=$(sed -n 's/^profile entries: //p' "$log")
    figure[$n]=$(sed -n 's/^FIGURE beam_pixels_per_cycle //p' "$log")
    underruns=$(sed -n 's/^FIGURE underrun_pixels //p' "$log")
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    printf 'SEGMENTS=%-3s profile entries %-3s beam_pixels_per_cycle %-7s underrun_pixels %-5s %s\n' \
        "$n" "${entries:-?}" "${figure[$n]:-?}" "${underruns:-?}" "${verdict:-no verdict}"

    if [ "$verdict" != "BENCH PASS" ] || [ "${entries:-}" != "$n" ] || [ -z "${figure[$n]}" ]; then
        status=1
    fi
done

# ----------------------------------------------------------------------------
# Same figure everywhere
# ----------------------------------------------------------------------------

first=""
for n in $counts; do
    value=${figure[$n]:-}
    if [ -z "$first" ]; then
        first=$value
    elif [ "$value" != "$first" ]; then
        echo "beam_pixels_per_cycle differs between segment counts"
        status=1
    fi
done

if [ "$status" = 0 ]; then
    echo "check_segments: PASS, beam_pixels_per_cycle $first at SEGMENTS $counts"
else
    echo "check_segments: FAIL"
fi
exit "$status"
