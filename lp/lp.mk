# Low-power stepping (fdl_lp): revision 2's function implemented again for power, on fdl_rev2's
# footprint. The sources are revision 2's patched copy (make rev2-src). Synthesis infers clock gates on
# banks that share a load enable; the released flow then lays the netlist out again on the released
# floorplan scripts, with fdl_rev2's pins, under the ECO revision's constraints.
ifeq ($(filter eco/rev2/rev2.mk,$(MAKEFILE_LIST)),)
include eco/rev2/rev2.mk
endif

LP_DIR ?= build/lp
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_PNR_DIR = $(LP_DIR)/pnr
LP_CONFIG ?= signoff/fdl_lp.toml

# clock gating
# A gate takes banks of LP_GATE_BITS (least:most) register bits on one load enable. The least is the
# width at which a gate pays for itself (Specification, section Low-power stepping fdl_lp); the most
# keeps the gate within its clock-pin slew at the typical corner, since no tree is built behind so few
# flops.
LP_GATE_BITS ?= 2:5
LP_GATE_CELL ?= sg13g2_slgcp_1

# The flow's settings for this level: the ECO revision's constraints, gathered for the flow, and the
# hold uncertainty that they give; fdl_rev2's pins; gates of one enable joined over 16 flops, tree
# branches along the spine, and the port registers held to fdl_rev2's arrival (runs/lp.rst, lp-7);
# and two rounds of routed repair.
LP_FLOW_VARS = PNR_DIR=$(LP_PNR_DIR) PLACE_DB=$(LP_PNR_DIR)/3_place.odb SYNTH_NETLIST_FILES=$(LP_SYNTH_DIR)/fdl.v \
    FUNC_SDC=constraints/fdl_lp_func.sdc SHIFT_SDC=constraints/fdl_lp_shift.sdc SDC_FILE=constraints/fdl_lp_func.sdc \
    VIEWS_SDC=constraints/fdl_func.sdc HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) \
    FLOORPLAN_PINS_DEF=$(REV2_LAYOUT_DIR)/final.def \
    CTS_MERGE_GATES=16 CTS_SPINE_BRANCHES=1 PORT_ARRIVAL_REFERENCE=$(REV2_LAYOUT_DIR) \
    FINAL_FROM=5_repair2 $(LP_FLOW_EXTRA)
LP_FLOW_EXTRA ?=

# fdl_rev2's clock reports in mode func, which the routed repair and the arrival check read. The report
# script reads one constraint file, so the base is read; the ECO revision's file changes only the hold
# uncertainty and the data transition limit, which move no arrival. They are named before the rules
# that need them, since make reads a rule's prerequisites where it stands.
REV2_CLOCK_REPORTS = $(foreach corner,slow fast,$(REV2_LAYOUT_DIR)/6_clock_tree_$(corner)_func.rpt)
LP_PORT_ARRIVAL_LIMIT ?= 0.050
LP_MAKE = $(MAKE) --no-print-directory $(LP_FLOW_VARS)

.PHONY: lp lp-synth lp-place lp-cts lp-global-route lp-routed lp-views lp-picture

lp-synth: $(LP_SYNTH_DIR)/fdl.v

ifneq ($(SYNTH_DIR),$(LP_SYNTH_DIR))
$(LP_SYNTH_DIR)/fdl.v: $(REV2_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(REV2_RTL_FILES)" \
	    SYNTH_GATE_BITS=$(LP_GATE_BITS) SYNTH_GATE_CELL=$(LP_GATE_CELL)
endif

# STAGES
# Each stage is the released flow's, in a make of its own on this level's folders.
lp-place: $(LP_SYNTH_DIR)/fdl.v $(REV2_LAYOUT_DIR)/final.def
	$(LP_MAKE) place
lp-cts: lp-place
	$(LP_MAKE) cts
lp-global-route: lp-cts
	$(LP_MAKE) global_route
lp: lp-synth $(REV2_LAYOUT_DIR)/final.def $(REV2_CLOCK_REPORTS)
	$(LP_MAKE) finish
# The views and the picture are named file by file: in the level's own make, the targets views and
# picture also carry the other levels' views, which would be rebuilt on this level's layout.
# To the extracted layout and its reports, without the GDS, for CI.
lp-routed: lp-synth $(REV2_LAYOUT_DIR)/final.def $(REV2_CLOCK_REPORTS)
	$(LP_MAKE) $(LP_PNR_DIR)/final.odb
lp-views: lp
	$(LP_MAKE) $(LP_PNR_DIR)/final.gds $(LP_PNR_DIR)/final_slow.lib $(LP_PNR_DIR)/final_fast.lib
lp-picture: lp
	$(LP_MAKE) $(LP_PNR_DIR)/final.png

# CHECKS
# The project's checks of the released flow, run on this level's layout in a make of their own.
LP_CHECKS = check-floorplan check-clock-slew check-hold-buffers check-topmetal2
.PHONY: lp-check lp-flow-check lp-xcheck lp-scan-shift lp-clock-report lp-port-arrival rev2-clock-report $(addprefix lp-,$(LP_CHECKS))

$(addprefix lp-,$(LP_CHECKS)): lp-%: lp
	$(LP_MAKE) -o $(LP_PNR_DIR)/final.odb -o $(LP_PNR_DIR)/3_place.odb $*

lp-xcheck: lp
	XCHECK_NETLIST=$(LP_PNR_DIR)/final.v tools/xcheck.sh . $(LP_PNR_DIR)/xcheck

lp-scan-shift: lp
	tools/scan_shift.sh $(LP_PNR_DIR)/final.v $(LP_PNR_DIR)/scan_shift


lp-clock-report: lp
	$(LP_MAKE) -o $(LP_PNR_DIR)/final.odb clock-report

# fdl_rev2's clock tree in mode func is the reference for fdl_lp's port registers (rule below).

rev2-clock-report: $(REV2_CLOCK_REPORTS)

$(REV2_LAYOUT_DIR)/6_clock_tree_%_func.rpt: scripts/report_clock_tree.tcl constraints/fdl_func.sdc $(REV2_LAYOUT_DIR)/final.odb
	@RESULTS_DIR=$(REV2_LAYOUT_DIR) FUNC_SDC=constraints/fdl_func.sdc REPORT_CORNER=$* REPORT_MODE=func \
	    REPORT_CLOCKS="$(CLOCK_REPORT_CLOCKS)" $(PIN_CPUS) $(PNR_CPUS) $(OPENROAD) -no_init -exit \
	    scripts/report_clock_tree.tcl > $(REV2_LAYOUT_DIR)/6_clock_tree_$*_func.log 2>&1; \
	    result=$$?; grep '^report_clock_tree' $(REV2_LAYOUT_DIR)/6_clock_tree_$*_func.log \
	        || echo "report_clock_tree $* func: no result, see $(REV2_LAYOUT_DIR)/6_clock_tree_$*_func.log"; \
	    test $$result -eq 0 || rm -f $@; exit $$result

# The port registers' mean arrival at the slow and the fast corner, against fdl_rev2's.
lp-port-arrival: $(REV2_CLOCK_REPORTS) lp-clock-report
	python3 scripts/compare_port_arrival.py --reference $(REV2_LAYOUT_DIR) --new $(LP_PNR_DIR) \
	    --clocks "$(CLOCK_REPORT_CLOCKS)" --limit $(LP_PORT_ARRIVAL_LIMIT) --out $(LP_PNR_DIR)/port_arrival.rpt

lp-flow-check: lp-routed
	$(LP_MAKE) -o $(LP_PNR_DIR)/final.odb flow-check

lp-check: $(addprefix lp-,$(LP_CHECKS)) lp-flow-check lp-xcheck lp-scan-shift lp-port-arrival

# EQUIVALENCE
# The routed netlist is proved against revision 2's patched RTL in two proofs: the synthesized netlist
# against the RTL, with the synthesis's hints for the inferred gates (lp-equiv-synth), and the routed
# netlist against the synthesized one, register by register. The layout joins inferred gates of one
# enable, so the routed gates no longer match the hints one for one, and a direct proof of the routed
# netlist against the RTL reached no verdict.
.PHONY: lp-equiv
lp-equiv: lp lp-equiv-synth $(REV2_SRC)/applied
	$(MAKE) --no-print-directory -o $(LP_SYNTH_DIR)/fdl.v equiv RTL_FILES="$(REV2_RTL_FILES)" \
	    EQUIV_NETLIST=$(LP_PNR_DIR)/final.v EQUIV_REFERENCE=$(LP_SYNTH_DIR)/fdl.v \
	    EQUIV_STAGES=$(LP_SYNTH_DIR)/hints EQUIV_DIR=$(LP_DIR)/equiv

# HAND-OFF
# The abstract must equal fdl_rev2's in size, pins, shapes and obstructions; the pins' antenna figures,
# which follow the wires inside, are listed.
.PHONY: lp-lef
lp-lef: lp
	python3 scripts/compare_lef.py --reference $(REV2_LAYOUT_DIR)/final.lef --new $(LP_PNR_DIR)/final.lef \
	    --out $(LP_PNR_DIR)/lef_compare.rpt

# The synthesized netlist against the patched RTL, and the floorplan and scan check of the placement
# alone, for CI.
# CI builds no routed netlist of this level, so it proves the placed netlist against the synthesized
# one, the routed netlist's second step on the stage that CI reaches.
$(LP_PNR_DIR)/3_place.v: flow/write_netlist.tcl $(LP_PNR_DIR)/3_place.odb
	NETLIST_DB=$(LP_PNR_DIR)/3_place.odb NETLIST_OUT=$@ $(BACKEND_RUN) -log $(LP_PNR_DIR)/3_place_netlist.log \
	    flow/write_netlist.tcl
lp-equiv-placed: $(LP_PNR_DIR)/3_place.v $(REV2_SRC)/applied
	$(MAKE) --no-print-directory -o $(LP_SYNTH_DIR)/fdl.v equiv RTL_FILES="$(REV2_RTL_FILES)" \
	    EQUIV_NETLIST=$(LP_PNR_DIR)/3_place.v EQUIV_REFERENCE=$(LP_SYNTH_DIR)/fdl.v \
	    EQUIV_STAGES=$(LP_SYNTH_DIR)/hints EQUIV_DIR=$(LP_DIR)/equiv_placed

.PHONY: lp-equiv-synth lp-equiv-placed lp-check-floorplan-placed
# The make below sees the patched files as its RTL, so it must not remake the netlist from them.
lp-equiv-synth: lp-synth $(REV2_SRC)/applied
	$(MAKE) --no-print-directory -o $(LP_SYNTH_DIR)/fdl.v equiv RTL_FILES="$(REV2_RTL_FILES)" \
	    EQUIV_NETLIST=$(LP_SYNTH_DIR)/fdl.v EQUIV_STAGES=$(LP_SYNTH_DIR)/hints EQUIV_DIR=$(LP_DIR)/equiv_synth
lp-check-floorplan-placed: lp-place
	$(LP_MAKE) -o $(LP_PNR_DIR)/3_place.odb check-floorplan
