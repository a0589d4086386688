#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:?work folder}")
shift
test $# -gt 0 || { echo "bench-groups: no COUNT:STEP_CYCLES given" >&2; exit 1; }
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
limit=${BENCH_GROUPS_SECONDS:-900}
cd "$root"

command -v poppy > /dev/null || { echo "bench-groups: poppy not found" >&2; exit 1; }
mkdir -p "$work"

# SOURCES
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$work/slgcp.v"
test -s "$work/slgcp.v" || { echo "bench-groups: sg13g2_slgcp_1 not found in the kit" >&2; exit 1; }
{
    echo "-DFUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$work/slgcp.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$work/sources.f"
while read -r entry; do
    case $entry in -*) continue ;; esac
    test -s "$entry" || { echo "bench-groups: missing $entry" >&2; exit 1; }
done < "$work/sources.f"

# RUNS
# Each entry is COUNT:STEP_CYCLES. Bash keeps GROUPS for the user's group list, so the count is
# never held under that name.
failed=0
for pair in "$@"; do
    count=${pair%%:*}
    cycles=${pair#*:}
    [[ $count =~ ^[1-3]$ && $cycles =~ ^[0-9]+$ && $pair == *:* ]] \
        || { echo "bench-groups: bad entry $pair, expected COUNT:STEP_CYCLES" >&2; exit 1; }

    cases=$work/cases_g$count
    python3 scripts/group_cases.py "$count" "$cases" > "$work/cases_g$count.log"

    # The bench instantiates the unit with its default parameters, and sign-off refuses a bench that
    # overrides them, so the count is set from a second top module for these runs alone.
    printf 'module fdl_groups;\n  defparam fdl_tb.dut.GROUPS = %d;\nendmodule\n' "$count" > "$work/groups_g$count.v"

    for run in vectors workload; do
        log=$work/g${count}_$run.log
        plusargs=(+test=$run +period_ns=7.8125 +step_limit=$cycles +limit_ns=2e7)
        [ "$run" = vectors ] && plusargs+=(+cases=$cases +case_groups=$count)
        start=$(date +%s)
        status=0
        timeout "$limit" poppy sim -f "$work/sources.f" "$work/groups_g$count.v" --top fdl_tb --top fdl_groups \
            --timescale 1ns/1ps --seed 1 -nospecify --threads 1 "${plusargs[@]}" > "$log" 2>&1 || status=$?
        seconds=$(( $(date +%s) - start ))

        measured=$(sed -n 's/^FIGURE step_cycles \([0-9][0-9]*\)$/\1/p' "$log")
        design=$(sed -n 's/^INFO test .*, GROUPS \([0-9]*\), .*/\1/p' "$log" | head -n 1)
        verdict=pass
        if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
            verdict="fail (bench)"
        elif [ "$design" != "$count" ]; then
            verdict="fail (the design reports GROUPS ${design:-none})"
        elif ! [[ $measured =~ ^[0-9]+$ ]]; then
            verdict="fail (no step_cycles)"
        elif [ "$measured" -gt "$cycles" ]; then
            verdict="fail (over $cycles)"
        fi
        echo "bench-groups: GROUPS $count $run step_cycles ${measured:-none} against $cycles, $verdict, ${seconds} s"
        if [ "$verdict" != pass ]; then
            [ "$status" -eq 124 ] && echo "bench-groups: timed out after $limit s" >&2
            grep -m 3 -E 'ERROR|BENCH FAIL' "$log" >&2 || tail -n 5 "$log" >&2
            failed=1
        fi
    done
done

echo "bench-groups: logs in $work"
if [ "$failed" -ne 0 ]; then
    echo "bench-groups: FAIL" >&2
    exit 1
fi
echo "bench-groups: PASS"
