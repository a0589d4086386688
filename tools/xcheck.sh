#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(realpath "${1:-$root}")
work=${2:-$root/build/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
limit=${XCHECK_SECONDS:-600}
mkdir -p "$work"

# SOURCES
# The RTL list comes from design.json, the clock-gate cell and the SRAM from the kit. With
# XCHECK_NETLIST set, a gate netlist takes the RTL's place, on the kit's cell models.
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
{
    echo "-DFUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
} > "$work/sources.f"
if [ -n "${XCHECK_NETLIST:-}" ]; then
    echo "$cells/sg13g2_stdcell.v" >> "$work/sources.f"
    realpath -m "$XCHECK_NETLIST" >> "$work/sources.f"
else
    awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$work/slgcp.v"
    test -s "$work/slgcp.v" || { echo "xcheck: sg13g2_slgcp_1 not found in the kit" >&2; exit 1; }
    echo "$work/slgcp.v" >> "$work/sources.f"
    python3 - "$root/design.json" "$source_root" >> "$work/sources.f" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print(f"-I {sys.argv[2]}/{folder}")
for name in design["files"]:
    print(f"{sys.argv[2]}/{name}")
PYTHON
fi
echo "$root/tests/xcheck/xcheck_tb.sv" >> "$work/sources.f"
while read -r entry; do
    case $entry in -*) continue ;; esac
    test -s "$entry" || { echo "xcheck: missing $entry" >&2; exit 1; }
done < "$work/sources.f"

# SIMULATION
# Poppy runs in four states with every register starting from X. The kit's
# clock gate is used with its timing checks off (-nospecify), because its
# latch reads delayed copies of its inputs that only the checks drive.
start=$(date +%s)
status=0
timeout "$limit" poppy sim -f "$work/sources.f" --top xcheck_tb --seed 1 -nospecify --threads 1 \
    > "$work/xcheck.log" 2>&1 || status=$?
grep -E 'X CHECK|step out' "$work/xcheck.log" || true
echo "xcheck: ran in $(( $(date +%s) - start )) s, log in $work/xcheck.log"
if [ "$status" -ne 0 ] || ! grep -q '^X CHECK PASS' "$work/xcheck.log"; then
    [ "$status" -eq 124 ] && echo "xcheck: timed out after $limit s" >&2
    tail -n 10 "$work/xcheck.log" >&2
    echo "xcheck: FAIL" >&2
    exit 1
fi
