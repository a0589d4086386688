#!/usr/bin/env bash
# Every landing: the function checks, and the five levels each to their extracted, routed layout with
# the flow's own checks, early sign-off and the proof of their last netlist. The levels run side by side
# on cores of their own, each layout at the thread count of its release build.
set -euo pipefail
cd "$(dirname "$0")/.."

export SIGNOFF=${SIGNOFF:-signoff}
CONFIG=signoff/fdl.toml
PNR_DIR=build/pnr
ECO_DIR=build/eco
REV2_DIR=build/rev2/layout
LP_DIR=build/lp
G3_DIR=build/g3
LOGS=build/ci
started=$(date +%s)
steps=0
failed=()
listed=()

stamp() {
    echo "=== $1 ($(( $(date +%s) - started )) s)"
}

step() {
    steps=$((steps + 1))
    echo
    stamp "$1"
}

# Each lane runs in the background, logs to a file of its own, and counts its steps there.
lane() {
    local name=$1
    shift
    ( set -euo pipefail; "$@" ) > $LOGS/$name.log 2>&1 &
    eval "lane_$name=$!"
}

join_lane() {
    local name=$1 pid status=0
    eval "pid=\$lane_$name"
    wait "$pid" || status=$?
    step "lane $name: $(grep -c '^=== ' $LOGS/$name.log) steps, exit $status"
    tail -n 30 $LOGS/$name.log
    steps=$((steps + $(grep -c '^=== ' $LOGS/$name.log)))
    test $status -eq 0 || failed+=("$name")
}

# A proof that fails counts as a miss only where signoff/pending lists it.
proof() {
    local key=$1
    shift
    stamp "equivalence: $key"
    if ! make "$@"; then
        grep -q "^$key " signoff/pending 2> /dev/null || return 1
        echo "equivalence $key failed, a miss listed in signoff/pending"
        echo "$key" >> $LOGS/listed.txt
    fi
}

rm -rf $LOGS
mkdir -p $LOGS
touch $LOGS/listed.txt

# SOURCES, MODEL AND SYNTHESIS
step "reference model"
python3 -m unittest model/test_model.py

step "revision 2 and fdl_g3 sources"
make rev2-src g3-src

step "synthesis and floorplan of the base"
make synth floorplan PNR_DIR=$PNR_DIR

# FUNCTION
# The bench, coverage and mutants, the bench at the other group counts, revision 2's model and bench,
# and fdl_lp's gated synthesis and its proof. This lane is not pinned.
function_lane() {
    stamp "sign-off: lock, design, bench, coverage, mutants"
    $SIGNOFF run $CONFIG --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

    stamp "bench at GROUPS 1 and 3"
    make bench-groups

    stamp "revision 2: patched model self-checks"
    make rev2-model

    stamp "revision 2 sign-off: lock, design, bench (patched RTL and bench)"
    $SIGNOFF run signoff/fdl_rev2.toml --only lock,design,bench --out build/signoff/ci-rev2-bench

    stamp "fdl_lp: gated synthesis and its proof"
    make lp-synth
    make lp-equiv-synth -o $LP_DIR/synth/fdl.v
}
step "function checks and fdl_lp's synthesis, started in the background"
lane function function_lane

# BASE, ECO REVISION AND REVISION 2, on cores 0 to 5
base_lane() {
    stamp "placement"
    make place PNR_DIR=$PNR_DIR

    stamp "floorplan and scan check"
    make check-floorplan PNR_DIR=$PNR_DIR -o $PNR_DIR/3_place.odb

    stamp "clock tree, routing and the routed repair"
    make $PNR_DIR/final.odb PNR_DIR=$PNR_DIR

    stamp "flow check of the routed layout"
    make flow-check PNR_DIR=$PNR_DIR -o $PNR_DIR/final.odb

    stamp "ECO stage on the routed layout"
    make $ECO_DIR/final.odb PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR

    stamp "ECO layout reports and instance share"
    make eco-check-reports eco-changes PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR

    stamp "revision 2: ECO stage on the ECO layout"
    make $REV2_DIR/final.odb PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR

    stamp "revision 2: layout reports and instance share"
    make rev2-check-reports rev2-changes PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR
}
step "base, ECO revision and revision 2 layouts, started in the background"
lane base base_lane

# fdl_g3, on cores 6 to 13
# Its pins follow the base's floorplan, which is built above.
g3_lane() {
    stamp "fdl_g3 sign-off: lock, design, bench"
    $SIGNOFF run signoff/fdl_g3.toml --only lock,design,bench --out build/signoff/ci-g3-bench

    stamp "fdl_g3: gated synthesis and its proof"
    make g3-synth
    make g3-equiv-synth -o $G3_DIR/synth/fdl.v

    stamp "fdl_g3: placement, clock tree, routing and the routed repair"
    make g3-routed G3_PNR_CPUS=6-13 -o $PNR_DIR/1_floorplan.odb

    stamp "fdl_g3: floorplan and scan check, flow check"
    make g3-check-floorplan-placed g3-flow-check G3_PNR_CPUS=6-13 -o g3-routed -o g3-place

    stamp "fdl_g3: sign-off early, on the placed layout"
    $SIGNOFF run signoff/fdl_g3.toml --early $G3_DIR/pnr/3_place.def --out build/signoff/ci-g3-early

    proof equiv_g3 g3-equiv G3_PNR_CPUS=6-13 -o g3 -o g3-equiv-synth
}
step "fdl_g3 layout, started in the background"
lane g3 g3_lane

join_lane base

# fdl_lp, on cores 0 to 5
# Its pins come from revision 2's layout, and its synthesis from the function lane.
lp_lane() {
    while kill -0 $lane_function 2> /dev/null; do sleep 5; done
    grep -q '^=== fdl_lp: gated synthesis' $LOGS/function.log && test -s $LP_DIR/synth/fdl.v

    stamp "fdl_lp: placement, clock tree, routing and the routed repair"
    make lp-routed -o $LP_DIR/synth/fdl.v

    stamp "fdl_lp: floorplan and scan check, flow check"
    make lp-check-floorplan-placed lp-flow-check -o lp-routed -o lp-place

    stamp "fdl_lp: sign-off early, on the placed layout"
    $SIGNOFF run signoff/fdl_lp.toml --early $LP_DIR/pnr/3_place.def --out build/signoff/ci-lp-early

    proof equiv_lp lp-equiv -o lp -o lp-equiv-synth
}
step "fdl_lp layout, started in the background"
lane lp lp_lane

# EARLY SIGN-OFF AND PROOFS OF THE BASE, THE ECO REVISION AND REVISION 2
# Each runs on its own configuration and constraints, the ECO revision and revision 2 on the DEF of their ECO stage.
proof_lane() {
    stamp "sign-off: early, on the placed layout"
    $SIGNOFF run $CONFIG --early $PNR_DIR/3_place.def --out build/signoff/ci-early

    stamp "ECO revision: sign-off early, on the ECO stage's layout"
    $SIGNOFF run signoff/fdl_eco.toml --early $ECO_DIR/final.def --out build/signoff/ci-eco-early

    stamp "revision 2: sign-off early, on its ECO stage's layout"
    $SIGNOFF run signoff/fdl_rev2.toml --early $REV2_DIR/final.def --out build/signoff/ci-rev2-early

    proof equiv_synth equiv
    proof equiv_routed equiv EQUIV_NETLIST=$PNR_DIR/final.v EQUIV_DIR=build/synth/equiv_routed
    proof equiv_eco equiv EQUIV_NETLIST=$ECO_DIR/final.v EQUIV_DIR=build/synth/equiv_eco
    proof equiv_rev2 rev2-equiv PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR
}
step "early sign-off and the proofs of the base, the ECO revision and revision 2, started in the background"
lane proofs proof_lane

join_lane function
join_lane proofs
join_lane g3
join_lane lp

mapfile -t listed < $LOGS/listed.txt
echo
echo "ci: $(( $(date +%s) - started )) s"
echo "listed misses: ${#listed[@]} ${listed[*]}"
if [ ${#failed[@]} -gt 0 ]; then
    echo "failed lanes: ${failed[*]}"
    exit 1
fi
echo "$((steps - ${#listed[@]})) passed, 0 failed"
