#!/usr/bin/env bash
set -euo pipefail

netlist=$(realpath -m "${1:-build/pnr/final.v}")
work=${2:-build/dft/scan_shift}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
limit=${SCAN_SHIFT_SECONDS:-900}

test -s "$netlist" || { echo "scan shift: no netlist at $netlist" >&2; exit 1; }
mkdir -p "$work"

# CELL MODELS
# The kit's register and clock-gate models take their clock and data through
# the timing checks' delayed signals, which stay undriven without a timing
# simulation, so those cells come from tests/scan/scan_cells.v instead.
replaced=$(grep -o '^module [a-z0-9_]*' "$root/tests/scan/scan_cells.v" | cut -d' ' -f2 | paste -sd'|')
awk -v skip="^($replaced)\$" '/^module /{name=$2; sub(/\(.*/, "", name); drop = name ~ skip} !drop{print} /^endmodule/{drop=0}' \
    "$cells/sg13g2_stdcell.v" > "$work/stdcell_kept.v"

flops=$(grep -cE '^\s*sg13g2_s?dfr[a-z]*_[0-9]+\s' "$netlist" || true)
echo "scan shift: $netlist, $flops flops"

# BUILD
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$cells/sg13g2_udp.v" "$work/stdcell_kept.v" "$root/tests/scan/scan_cells.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$netlist" "$root/tests/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; echo "scan shift: build failed" >&2; exit 1; }
echo "scan shift: built in $(( $(date +%s) - start )) s"

# RUN
start=$(date +%s)
status=0
timeout "$limit" vvp -n "$work/scan_shift.vvp" +flops="$flops" > "$work/run.log" 2>&1 || status=$?
grep -E '^chain|SCAN SHIFT' "$work/run.log" || true
echo "scan shift: ran in $(( $(date +%s) - start )) s, log in $work/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/run.log"; then
    [ "$status" -eq 124 ] && echo "scan shift: timed out after $limit s" >&2
    tail -n 5 "$work/run.log" >&2
    echo "scan shift: FAIL" >&2
    exit 1
fi
