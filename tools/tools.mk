# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# DESIGN
GROUPS ?= 2
FDL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES ?= $(if $(wildcard rtl/*.sv),rtl/fdl_pkg.sv $(filter-out rtl/fdl_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RTL_INCLUDES ?=
endif

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/fdl_func.sdc
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl /opt/signoff/sdc.tcl
# Clock gating is off unless SYNTH_GATE_BITS gives least:most bits a gate.
SYNTH_GATE_BITS ?=
SYNTH_GATE_CELL ?= sg13g2_slgcp_1

.PHONY: synth equiv FORCE

synth: $(SYNTH_DIR)/fdl.v

# The netlist is redone when the checksum of its inputs changes, whatever their dates.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files (design.json or rtl/*.sv)" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ echo "GROUPS=$(GROUPS) RTL_INCLUDES=$(RTL_INCLUDES)$(if $(SYNTH_GATE_BITS), SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SYNTH_GATE_CELL=$(SYNTH_GATE_CELL))" && $(GATESYN) --version && sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/fdl.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of fdl, GROUPS=$(GROUPS), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_GROUPS=$(GROUPS) \
	    SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SYNTH_GATE_CELL=$(SYNTH_GATE_CELL) SYNTH_FILES="$(RTL_FILES)" \
	    SYNTH_INCLUDES="$(RTL_INCLUDES)" $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep 'SDC-002' $(SYNTH_DIR)/synth.log || { rm -f $@; echo "a constraint failed in synthesis" >&2; exit 1; }
	@cat $(SYNTH_DIR)/report.txt

# EQUIVALENCE
EQUIV_NETLIST ?= $(SYNTH_DIR)/fdl.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_WALL_S ?= 3600
# A netlist to prove EQUIV_NETLIST against in place of the RTL; empty for the RTL.
EQUIV_REFERENCE ?=
# strict (register by register) or replace (registers free), against EQUIV_REFERENCE.
EQUIV_REFERENCE_MODE ?= strict

equiv: $(EQUIV_NETLIST)
	@GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" KIT="$(FDL_KIT)" DESIGN_GROUPS=$(GROUPS) RTL_FILES="$(RTL_FILES)" \
	    RTL_INCLUDES="$(RTL_INCLUDES)" EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_STAGES=$(EQUIV_STAGES) \
	    EQUIV_DIR=$(EQUIV_DIR) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_REFERENCE=$(EQUIV_REFERENCE) \
	    EQUIV_REFERENCE_MODE=$(EQUIV_REFERENCE_MODE) tools/equiv.sh

# BENCH AT OTHER GROUPS
# Each entry is GROUPS:STEP_CYCLES, with the specification's step time at that count as the bench's limit.
BENCH_GROUPS ?= 1:1024 3:352
BENCH_GROUPS_DIR ?= build/groups/bench

.PHONY: bench-groups

bench-groups:
	tools/bench_groups.sh $(BENCH_GROUPS_DIR) $(BENCH_GROUPS)
