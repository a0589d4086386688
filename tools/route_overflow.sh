#!/usr/bin/env bash
# Passes when laypnr's last global-route verdict in the given log leaves no gcell edge short of tracks.
# laypnr reports edges over the adjusted capacity apart from edges short of real tracks; only the
# second kind stops detailed routing.
set -euo pipefail
log=${1:?usage: route_overflow.sh GLOBAL_ROUTE_LOG}
test -s "$log" || { echo "route_overflow: no log $log" >&2; exit 2; }

verdict=$(grep -E 'GRT-9038\] Overflow|GRT-9010\]' "$log" | tail -n 1 || true)
if [ -z "$verdict" ]; then
    if grep -q 'GRT-' "$log"; then
        echo "route_overflow: the global route left no overflow"
        exit 0
    fi
    echo "route_overflow: no global-route result in $log" >&2
    exit 2
fi

if [[ $verdict == *"all have free tracks"* ]]; then
    echo "route_overflow: ${verdict#*] }"
    exit 0
fi
short=$(sed -nE 's/.*, ([0-9]+) edges short of tracks.*/\1/p' <<< "$verdict")
if [ -z "$short" ]; then
    echo "route_overflow: unread verdict: $verdict" >&2
    exit 2
fi
echo "route_overflow: ${verdict#*] }"
test "$short" -eq 0
