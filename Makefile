# Gavdos-FDL block build: synthesis, layout, hand-off views and sign-off.

.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include eco/eco.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/fdl.toml
ECO_CONFIG ?= signoff/fdl_eco.toml
SIGNOFF_FLAGS ?= --record

.PHONY: all bench early signoff ci model scan-shift xcheck

all: finish views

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

# The whole sign-off of both revisions, on a clean build of every stage, with the project's own checks
# and the equivalence proofs of both routed netlists. Both sign-off runs go ahead, and the target fails
# if either fails.
signoff: finish views picture check-floorplan check-clock-slew check-hold-buffers check-topmetal2 clock-report \
        scan-shift xcheck eco eco-check
	python3 scripts/check_flow.py $(PNR_DIR) signoff/pending
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/final.v EQUIV_DIR=build/synth/equiv_routed
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_DIR)/final.v EQUIV_DIR=build/synth/equiv_eco
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(PNR_DIR)/final $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -D layout=$(ECO_DIR)/final -D base=$(PNR_DIR)/final $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

ci:
	scripts/ci.sh
