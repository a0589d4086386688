#!/usr/bin/env bash
set -euo pipefail

: "${GATESYN:?}" "${EQCHECK:?}" "${KIT:?}" "${DESIGN_GROUPS:?}" "${RTL_FILES:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}"
: "${EQUIV_DIR:?}" "${EQUIV_WALL_S:?}"
RTL_INCLUDES=${RTL_INCLUDES:-}
# With EQUIV_REFERENCE set to a netlist, the netlist is proved against it register by register (mode
# strict) in place of the RTL; a layout that joins or moves clock gates is proved so against its own
# synthesized netlist, which a proof of its own ties to the RTL.
EQUIV_REFERENCE=${EQUIV_REFERENCE:-}
# EQUIV_REFERENCE_MODE=replace proves it against the reference with registers free, as against the RTL,
# for a layout that adds registers of its own, such as spare flops, which strict mode cannot pair.
EQUIV_REFERENCE_MODE=${EQUIV_REFERENCE_MODE:-strict}
case $EQUIV_REFERENCE_MODE in
    strict|replace) ;;
    *) echo "equiv: EQUIV_REFERENCE_MODE must be strict or replace, not $EQUIV_REFERENCE_MODE" >&2; exit 1 ;;
esac

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with every input copied one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
stdcell_lib=$(realpath "$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
sram_lib=$(realpath "$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")
test -s "$EQUIV_NETLIST" || { echo "equiv: no netlist $EQUIV_NETLIST" >&2; exit 1; }
test -d "$EQUIV_STAGES" || { echo "equiv: no synthesis stages in $EQUIV_STAGES" >&2; exit 1; }

# scan
# Once the chains are stitched, the netlist holds scan flops. The check then holds scan_en low and
# compares without scan_out, which the RTL ties low.
scan=0
if grep -q 'sg13g2_sdf' "$EQUIV_NETLIST"; then
    scan=1
fi

# reference
if [ -n "$EQUIV_REFERENCE" ]; then
    test -s "$EQUIV_REFERENCE" || { echo "equiv: no reference netlist $EQUIV_REFERENCE" >&2; exit 1; }
fi
includes=()
for folder in $RTL_INCLUDES; do
    includes+=(-I "$folder")
done
remove=()
if [ $scan = 1 ]; then
    remove=(--remove-port scan_out)
fi
"$GATESYN" ref --top fdl --lib "$stdcell_lib" --lib "$sram_lib" -G "GROUPS=$DESIGN_GROUPS" "${includes[@]}" "${remove[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES 2> "$work/ref.log" \
    || { cat "$work/ref.log" >&2; exit 1; }

# An x in the RTL lets the netlist take either value there. A proof against a netlist has no x to read.
golden_x=free
if [ -z "$EQUIV_REFERENCE" ] && grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open, see $work/in/ref.findings; golden_x is dont_care"
fi

# netlist
cp "$EQUIV_NETLIST" "$work/in/net.v"
drop=()
if [ $scan = 1 ]; then
    drop=("$work/in/net.v")
fi
if [ -n "$EQUIV_REFERENCE" ]; then
    cp "$EQUIV_REFERENCE" "$work/in/gold.v"
    if [ $scan = 1 ]; then
        drop+=("$work/in/gold.v")
    fi
fi
for path in "${drop[@]}"; do
    python3 - "$path" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
head = re.search(r'\bmodule\s+fdl\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in head.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('equiv: scan_out is not in the port list of fdl')
ports.remove('scan_out')
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text, count = re.subn(r'\boutput\s+\[15:0\]\s+scan_out\s*;', 'wire [15:0] scan_out;', text)
if count != 1:
    sys.exit('equiv: no single declaration of the output scan_out')
open(path, 'w').write(text)
EOF
done
cp -r "$EQUIV_STAGES" "$work/in/stages"

# job
{
    echo "input_paths:"
    if [ -n "$EQUIV_REFERENCE" ]; then
        echo "  - ['in/gold.v', 'in/ref.v.boxes']"
    else
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    fi
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'fdl'"
    echo "verilog_design2_top: 'fdl'"
    echo "liberty_files: ['$stdcell_lib', '$sram_lib']"
    if [ -n "$EQUIV_REFERENCE" ]; then
        echo "mode: $EQUIV_REFERENCE_MODE"
    else
        echo "mode: replace"
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
        echo "hints: ['in/stages']"
    fi
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    # Hints of clock gating or other moves name the keys that the job needs in their first lines.
    if [ -f "$work/in/stages/hints.lec" ]; then
        sed -n 's/^# the job needs \([a-z_]*: [a-z_]*\)$/\1/p' "$work/in/stages/hints.lec"
    fi
    if [ $scan = 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "threads: 4"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Exit 0 alone is a proof: 1 is a difference and 2 no answer.
cd "$work"
status=0
"$EQCHECK" --config job.yaml > run.log 2>&1 || status=$?
tail -n 20 run.log
echo "equiv: eqcheck exit $status on $EQUIV_NETLIST against ${EQUIV_REFERENCE:-the RTL} (log in $work)"
exit $status
