#!/usr/bin/env bash
# Every landing: model self-checks, bench and mutants, the bench at the other group counts, the flow
# at full size to the routed layout, early sign-off on the placed layout, the floorplan check, the
# routed layout's own reports, the ECO stage on it with its reports, revision 2's model, bench and
# ECO stage on the ECO layout with its reports, and equivalence of the synthesized, the routed, the
# ECO and revision 2's netlist. The derivative fdl_g3 runs its bench, synthesis and proof, placement,
# floorplan check, placed proof and early sign-off beside them.
set -euo pipefail
cd "$(dirname "$0")/.."

SIGNOFF=${SIGNOFF:-signoff}
CONFIG=signoff/fdl.toml
PNR_DIR=build/pnr
started=$(date +%s)
steps=0
listed=()

step() {
    steps=$((steps + 1))
    echo
    echo "=== $1 ($(( $(date +%s) - started )) s)"
}

# MODEL
step "reference model"
python3 -m unittest model/test_model.py

# LOW-POWER STEPPING: SYNTHESIS AND PROOF
# These run beside the other levels, on cores of their own, and are waited for at the end.
LP_DIR=build/lp
mkdir -p $LP_DIR
step "low-power stepping: gated synthesis and its proof, started in the background"
( make rev2-src lp-synth && make lp-equiv-synth ) > $LP_DIR/ci_synth.log 2>&1 &
lp_synth_job=$!

# RTL AND BENCH
step "sign-off: lock, design, bench, coverage, mutants"
$SIGNOFF run $CONFIG --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

step "bench at GROUPS 1 and 3"
make bench-groups

# LAYOUT
step "synthesis and placement"
make synth place PNR_DIR=$PNR_DIR

step "floorplan and scan check"
make check-floorplan PNR_DIR=$PNR_DIR

# DERIVATIVE fdl_g3
# Its pins follow the base's floorplan, so it starts here, on cores of its own, and is waited for at the end.
G3_DIR=build/g3
mkdir -p $G3_DIR
step "derivative: bench, gated synthesis and its proof, placement, floorplan check, proof of the placed netlist and early sign-off, started in the background"
( make g3-src \
      && $SIGNOFF run signoff/fdl_g3.toml --only lock,design,bench --out build/signoff/ci-g3-bench \
      && make g3-synth \
      && make g3-equiv-synth -o $G3_DIR/synth/fdl.v \
      && make g3-place PNR_CPUS=12-14 NUM_CORES=3 -o $G3_DIR/synth/fdl.v -o $PNR_DIR/1_floorplan.odb \
      && make g3-check-floorplan-placed -o $G3_DIR/synth/fdl.v -o $PNR_DIR/1_floorplan.odb -o $G3_DIR/pnr/3_place.odb \
      && make g3-equiv-placed PNR_CPUS=12-14 NUM_CORES=3 -o $G3_DIR/pnr/3_place.odb -o $G3_DIR/synth/fdl.v \
      && $SIGNOFF run signoff/fdl_g3.toml --early $G3_DIR/pnr/3_place.def --out build/signoff/ci-g3-early ) \
    > $G3_DIR/ci.log 2>&1 &
g3_job=$!

step "sign-off: early, on the placed layout"
$SIGNOFF run $CONFIG --early $PNR_DIR/3_place.def --out build/signoff/ci-early

step "clock tree, routing and the routed repair"
make $PNR_DIR/final.odb PNR_DIR=$PNR_DIR

step "routed layout reports"
python3 scripts/check_flow.py $PNR_DIR signoff/pending

# ECO REVISION
ECO_DIR=build/eco
step "ECO stage on the routed layout"
make $ECO_DIR/final.odb PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR

step "ECO layout reports and instance share"
make eco-check-reports eco-changes PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR

# REVISION 2
REV2_DIR=build/rev2/layout
step "revision 2: patched model self-checks"
make rev2-model

step "revision 2 sign-off: lock, design, bench (patched RTL and bench)"
make rev2-src
$SIGNOFF run signoff/fdl_rev2.toml --only lock,design,bench --out build/signoff/ci-rev2-bench

step "revision 2: ECO stage on the ECO layout"
make $REV2_DIR/final.odb PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR

step "revision 2: layout reports and instance share"
make rev2-check-reports rev2-changes PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR

# LOW-POWER STEPPING: PLACEMENT AND EARLY SIGN-OFF
# Its pins come from revision 2's layout, so it starts here, beside the proofs below.
step "low-power stepping: placement, proof of the placed netlist and early sign-off, started in the background"
( wait_for_synth() { while kill -0 $lp_synth_job 2> /dev/null; do sleep 5; done; }
  wait_for_synth
  make lp-place PNR_CPUS=6-11 -o build/lp/synth/fdl.v \
      && make lp-check-floorplan-placed \
      && make lp-equiv-placed PNR_CPUS=6-11 -o $LP_DIR/pnr/3_place.odb -o build/lp/synth/fdl.v \
      && $SIGNOFF run signoff/fdl_lp.toml --early $LP_DIR/pnr/3_place.def --out build/signoff/ci-lp-early ) \
    > $LP_DIR/ci_place.log 2>&1 &
lp_place_job=$!

# EQUIVALENCE
step "equivalence of the synthesized netlist"
if ! make equiv; then
    grep -q '^equiv_synth ' signoff/pending || exit 1
    echo "equivalence of the synthesized netlist failed, a miss listed in signoff/pending"
    listed+=(equiv_synth)
fi

step "equivalence of the routed netlist"
if ! make equiv EQUIV_NETLIST=$PNR_DIR/final.v EQUIV_DIR=build/synth/equiv_routed; then
    grep -q '^equiv_routed ' signoff/pending || exit 1
    echo "equivalence of the routed netlist failed, a miss listed in signoff/pending"
    listed+=(equiv_routed)
fi

step "equivalence of the ECO netlist"
if ! make equiv EQUIV_NETLIST=$ECO_DIR/final.v EQUIV_DIR=build/synth/equiv_eco; then
    grep -q '^equiv_eco ' signoff/pending || exit 1
    echo "equivalence of the ECO netlist failed, a miss listed in signoff/pending"
    listed+=(equiv_eco)
fi

step "equivalence of revision 2's netlist with the patched RTL"
if ! make rev2-equiv PNR_DIR=$PNR_DIR ECO_DIR=$ECO_DIR; then
    grep -q '^equiv_rev2 ' signoff/pending || exit 1
    echo "equivalence of revision 2's netlist failed, a miss listed in signoff/pending"
    listed+=(equiv_rev2)
fi

step "low-power stepping: gated synthesis and its proof"
status=0
wait $lp_synth_job || status=$?
tail -n 25 $LP_DIR/ci_synth.log
test $status -eq 0 || { echo "low-power stepping: synthesis or its proof failed"; exit 1; }

step "low-power stepping: placement, floorplan check, proof of the placed netlist and early sign-off"
status=0
wait $lp_place_job || status=$?
tail -n 25 $LP_DIR/ci_place.log
test $status -eq 0 || { echo "low-power stepping: placement, its proof or early sign-off failed"; exit 1; }

step "derivative: bench, synthesis and its proof, placement, floorplan check, proof of the placed netlist and early sign-off"
status=0
wait $g3_job || status=$?
tail -n 25 $G3_DIR/ci.log
test $status -eq 0 || { echo "derivative: a step failed, see $G3_DIR/ci.log"; exit 1; }

echo
echo "ci: $(( $(date +%s) - started )) s"
echo "listed misses: ${#listed[@]} ${listed[*]}"
echo "$((steps - ${#listed[@]})) passed, 0 failed"
