#!/usr/bin/env bash
set -euo pipefail

netlist=$(realpath -m "${1:-build/pnr/final.v}")
work=${2:-build/dft/scan_shift}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
limit=${SCAN_SHIFT_SECONDS:-900}

command -v poppy > /dev/null || { echo "scan shift: poppy not found" >&2; exit 1; }
test -s "$netlist" || { echo "scan shift: no netlist at $netlist" >&2; exit 1; }
mkdir -p "$work"
rm -f "$work/run.log"

# SOURCES
cat > "$work/sources.f" <<EOF
-DFUNCTIONAL
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$netlist
$root/tests/scan/scan_shift_tb.sv
EOF
while read -r entry; do
    case $entry in -*) continue ;; esac
    test -s "$entry" || { echo "scan shift: missing $entry" >&2; exit 1; }
done < "$work/sources.f"

flops=$(grep -cE '^\s*sg13g2_s?dfr[a-z]*_[0-9]+\s' "$netlist" || true)
echo "scan shift: $netlist, $flops flops"

# SIMULATION
# Paths and timing checks are off (-nospecify) since the netlist carries no
# delays. The kit's registers and clock gates still shift correctly in that
# mode, because Poppy lets their delayed input copies follow the pins.
start=$(date +%s)
status=0
timeout "$limit" poppy sim -f "$work/sources.f" --top scan_shift_tb --seed 1 -nospecify \
    --threads 1 --build-threads 2 +flops="$flops" > "$work/run.log" 2>&1 || status=$?
grep -E '^chain|SCAN SHIFT' "$work/run.log" || true
echo "scan shift: ran in $(( $(date +%s) - start )) s, log in $work/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/run.log"; then
    [ "$status" -eq 124 ] && echo "scan shift: timed out after $limit s" >&2
    tail -n 10 "$work/run.log" >&2
    echo "scan shift: FAIL" >&2
    exit 1
fi
