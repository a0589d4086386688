# Gavdos-FDL block build: synthesis, layout, hand-off views and sign-off.

.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include eco/eco.mk
include eco/rev2/rev2.mk
include lp/lp.mk
include g3/g3.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/fdl.toml
ECO_CONFIG ?= signoff/fdl_eco.toml
REV2_CONFIG ?= signoff/fdl_rev2.toml
LP_CONFIG ?= signoff/fdl_lp.toml
SIGNOFF_FLAGS ?= --record

.PHONY: all bench early signoff release-check ci model scan-shift xcheck

all: finish views

# The hand-off views of every level. The targets views of the base, the ECO revision and revision 2 are
# in their own makes.
views: lp-views g3-views

# SIMULATION AND SIGN-OFF
model:
	python3 -m unittest model/test_model.py

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out build/signoff/early

# Project checks: shift through every chain of the routed netlist, no unknown control output after reset.
scan-shift: $(PNR_DIR)/final.odb
	tools/scan_shift.sh $(PNR_DIR)/final.v build/dft/scan_shift

xcheck:
	tools/xcheck.sh . build/xcheck

# The whole sign-off of the five levels, on a clean build of every stage, with the project's own checks
# and the equivalence proofs of the five routed netlists. SIGNOFF_JOBS runs go side by side; the build
# machine's notes ask for one whole sign-off run at a time. Every run goes ahead, and the target fails
# if any fails. With SIGNOFF_FLAGS=--release the runs compare with the record in place of writing it.
SIGNOFF_JOBS ?= 1
SIGNOFF_LEVELS = fdl fdl_eco fdl_rev2 fdl_lp fdl_g3
SIGNOFF_ARGS_fdl = $(SIGNOFF_CONFIG) -D layout=$(PNR_DIR)/final
SIGNOFF_ARGS_fdl_eco = $(ECO_CONFIG) -D layout=$(ECO_DIR)/final -D base=$(PNR_DIR)/final
SIGNOFF_ARGS_fdl_rev2 = $(REV2_CONFIG) -D layout=$(REV2_LAYOUT_DIR)/final -D start=$(ECO_DIR)/final
SIGNOFF_ARGS_fdl_lp = $(LP_CONFIG) -D layout=$(LP_PNR_DIR)/final -D start=$(REV2_LAYOUT_DIR)/final
SIGNOFF_ARGS_fdl_g3 = $(G3_CONFIG) -D layout=$(G3_PNR_DIR)/final

.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix release-,$(SIGNOFF_LEVELS))

signoff: finish views picture check-floorplan check-clock-slew check-hold-buffers check-topmetal2 clock-report \
        flow-check scan-shift xcheck eco eco-check rev2-views rev2-picture rev2-check lp-views lp-picture lp-lef \
        lp-check g3-views g3-picture g3-check g3-views-check
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/final.v EQUIV_DIR=build/synth/equiv_routed
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_DIR)/final.v EQUIV_DIR=build/synth/equiv_eco
	$(MAKE) rev2-equiv
	$(MAKE) lp-equiv
	$(MAKE) g3-equiv
	mkdir -p build/signoff
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_LEVELS))

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	$(SIGNOFF) run $(SIGNOFF_ARGS_$*) $(SIGNOFF_FLAGS) > build/signoff/$*.log 2>&1; \
	    status=$$?; tail -n 1 build/signoff/$*.log; exit $$status

# The release bars on what the last sign-off built. A release run records nothing.
release-check:
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(addprefix release-,$(SIGNOFF_LEVELS))

$(addprefix release-,$(SIGNOFF_LEVELS)): release-%:
	mkdir -p build/signoff
	$(SIGNOFF) run $(SIGNOFF_ARGS_$*) --release --out build/signoff/release_$* > build/signoff/release_$*.log 2>&1; \
	    status=$$?; tail -n 1 build/signoff/release_$*.log; exit $$status

ci:
	scripts/ci.sh
