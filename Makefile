# Gavdos-FDL block build: synthesis, layout, hand-off views and sign-off.

.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/fdl.toml

.PHONY: all bench early signoff ci model

all: finish views

# SIMULATION AND SIGN-OFF
model:
	python3 -m unittest model/test_model.py

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out build/signoff/early

signoff: finish views check-clock-slew check-hold-buffers
	$(SIGNOFF) run $(SIGNOFF_CONFIG)

ci:
	scripts/ci.sh
