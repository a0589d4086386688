# Gavdos-FDL block build: synthesis, layout, hand-off views and sign-off.

.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/fdl.toml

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

# The whole sign-off, on a clean build of every stage, and the project's own checks.
signoff: finish views picture check-floorplan check-clock-slew check-hold-buffers check-topmetal2 scan-shift xcheck
	python3 scripts/check_flow.py $(PNR_DIR) signoff/pending
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(PNR_DIR)/final --record

ci:
	scripts/ci.sh
