# SETTINGS
ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

KIT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech
PNR_CPUS ?= 0-5
BACKEND_RUN = $(PIN_CPUS) $(PNR_CPUS) $(PNR_RUN)

export PLACE_DB ?= $(PNR_DIR)/3_place.odb
export FUNC_SDC ?= constraints/fdl_func.sdc
export SHIFT_SDC ?= constraints/fdl_shift.sdc
export RCX_RULES ?= $(KIT_TECH)/librelane/openrcx/IHP_rcx_patterns.rules
GDS_MAP ?= $(KIT_TECH)/klayout/tech/sg13g2.map
GDS_FILES ?= $(SG13G2)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SG13G2)/sg13g2_sram/gds/$(SRAM).gds
GDS_ALLOW_EMPTY ?= RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# clock tree
# A slew of 0.2 ns at the slow corner keeps clock pins under 150 ps at the typical one. The tree is
# built of the two strongest buffers alone, so no weak cell sits in the trunk, and the builder places
# its repeaters by the wire's own delay (no fixed distance).
export CTS_MAX_SLEW ?= 0.2
export CTS_MAX_SKEW ?= 0.15
export CTS_ROOT_BUFFER ?= sg13g2_buf_16
export CTS_BUFFERS ?= sg13g2_buf_8 sg13g2_buf_16
export CTS_BUF_DISTANCE ?= 0
# With CTS_SPINE_BRANCHES = 1, tree loads beyond a macro row from their driver are fed along the spine,
# where the way round is longer than the reach: the least for a gate, more for a net that feeds leaves
# alone, and most above, where a branch delays many registers.
export CTS_SPINE_BRANCHES ?= 0
export CTS_SPINE_CELL ?= sg13g2_buf_16
export CTS_SPINE_PIECE ?= 800
export CTS_SPINE_REACH ?= 1200
export CTS_SPINE_LEAF_REACH ?= 500
export CTS_SPINE_GATE_REACH ?= 200
# With CTS_MERGE_GATES above 0, inferred gates on one enable that clock more flops than it are joined.
export CTS_MERGE_GATES ?= 0
export SRAM_CLOCK_LEAD ?= 0.45
export SRAM_CLOCK_SIDES ?= core
export SRAM_CLOCK_ROOT_CELL ?= sg13g2_buf_16
export SRAM_CLOCK_TAP_CELL ?= sg13g2_buf_16
export SRAM_CLOCK_PIECE ?= 800
export SRAM_CLOCK_DELAY_CELLS ?= sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1
export SRAM_CLOCK_DELAY_LIMIT ?= 12
export SRAM_CLOCK_TRIM_LIMIT ?= 4
export SCAN_ENABLE_DELAY_CELL ?= sg13g2_dlygate4sd3_1

# timing repair
# HOLD_UNCERTAINTY must equal the SDC's hold uncertainty, which the SRAM margin replaces at their pins.
# The routed repair leaves 0.1 ns of setup and 10% of the transition limit on the paths it mends, for
# the nets that a later ECO reroutes.
export SETUP_SLACK_MARGIN ?= 0.0
export ROUTED_SETUP_MARGIN ?= 0.1
export ROUTED_SLEW_MARGIN ?= 10
export HOLD_SLACK_MARGIN ?= 0.03
export SRAM_HOLD_MARGIN ?= 0.1
export HOLD_UNCERTAINTY ?= 0.04

# port registers
# With PORT_ARRIVAL_REFERENCE, a folder with another level's clock reports, the routed repair holds the
# mean clock arrival of the registers on PORT_ARRIVAL_PORTS to that level's.
export PORT_ARRIVAL_REFERENCE ?=
export PORT_ARRIVAL_CLOCK ?= clk
export PORT_ARRIVAL_PORTS ?= sol_*
export PORT_ARRIVAL_LIMIT ?= 0.05
export PORT_ARRIVAL_REACH ?= 150
export PORT_ARRIVAL_STEP ?= 0.25

# routing
# Global routing leaves these shares of each layer to the detailed router, most on the low layers that the cells' pins crowd.
export ROUTE_LAYER_ADJUSTMENTS ?= Metal2 0.55 Metal3 0.4 Metal4 0.15 Metal5 0.15
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5
export ANTENNA_CELL ?= sg13g2_antennanp
export ANTENNA_MARGIN ?= 10
export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# checks
CLOCK_SLEW_LIMIT ?= 0.5
HOLD_BUFFER_LIMIT ?= 2.0

# STAGES
.PHONY: cts global_route route repair_routed finish views picture unconstrained-report flow-check clock-distance check-clock-slew check-hold-buffers check-topmetal2 clock-report \
    check-spares

cts: $(PNR_DIR)/4_cts.odb
global_route: $(PNR_DIR)/5_global_route.odb
route: $(PNR_DIR)/5_route.odb
repair_routed: $(PNR_DIR)/5_repair.odb
finish: $(PNR_DIR)/final.gds
views: $(PNR_DIR)/final.gds $(PNR_DIR)/final_slow.lib $(PNR_DIR)/final_fast.lib
picture: $(PNR_DIR)/final.png

$(PNR_DIR)/4_cts.odb: flow/cts.tcl flow/sram_clock.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC)
	$(BACKEND_RUN) -log $(PNR_DIR)/4_cts.log flow/cts.tcl

# Detailed routing starts only when no gcell edge of the global route is short of tracks.
$(PNR_DIR)/5_global_route.odb: flow/route.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(PNR_DIR)/4_cts.odb
	$(BACKEND_RUN) -log $(PNR_DIR)/5_global_route.log flow/route.tcl
	$(ROUTE_OVERFLOW_CHECK) $(PNR_DIR)/5_global_route.log || { rm -f $@; exit 1; }

$(PNR_DIR)/5_route.odb: flow/detail_route.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(PNR_DIR)/5_global_route.odb
	$(BACKEND_RUN) -log $(PNR_DIR)/5_route.log flow/detail_route.tcl

# The last violations after extraction are repaired on the routed database. With FINAL_FROM =
# 5_repair2, a second round repairs what the first round's routing left, on its own extraction.
export FINAL_FROM ?= 5_repair
$(PNR_DIR)/5_repair.odb: flow/repair_routed.tcl flow/port_arrival.tcl flow/sram_clock.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(PNR_DIR)/5_route.odb
	REPAIR_FROM=5_route REPAIR_STAGE=5_repair $(BACKEND_RUN) -log $(PNR_DIR)/5_repair.log flow/repair_routed.tcl

$(PNR_DIR)/5_repair2.odb: flow/repair_routed.tcl flow/sram_clock.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(PNR_DIR)/5_repair.odb
	REPAIR_FROM=5_repair REPAIR_STAGE=5_repair2 $(BACKEND_RUN) -log $(PNR_DIR)/5_repair2.log flow/repair_routed.tcl

# Parasitics come from the open tools' extraction, which sign-off runs too, and the slack of each
# corner and mode is reported in a session of its own.
$(PNR_DIR)/final.odb: flow/finish.tcl flow/extract.tcl flow/final_report.tcl flow/via_resistance.tcl flow/scenes.tcl \
        $(FLOW_SETTINGS) $(PNR_DIR)/$(FINAL_FROM).odb
	$(BACKEND_RUN) -log $(PNR_DIR)/6_finish.log flow/finish.tcl
	EXTRACT_DEF=$(PNR_DIR)/final.def $(PIN_CPUS) $(PNR_CPUS) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/extract.tcl \
	    > $(PNR_DIR)/6_extract.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/6_extract.log; rm -f $@; exit 1; }
	for corner in slow fast; do for mode in func shift; do \
	    REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_EXTRA_SDC= $(BACKEND_RUN) -log $(PNR_DIR)/6_report_$${mode}_$$corner.log \
	        flow/final_report.tcl || { rm -f $@; exit 1; }; \
	done; done
	{ echo "scene        setup_wns  setup_tns   hold_wns   hold_tns   (extracted, one corner and mode a session)"; \
	  cat $(foreach scene,func_slow func_fast shift_slow shift_fast,$(PNR_DIR)/final_$(scene).rpt) \
	      $(PNR_DIR)/final_*_checks.rpt $(PNR_DIR)/final_unrouted.rpt; } > $(PNR_DIR)/final.rpt

$(PNR_DIR)/final.gds: flow/merge_gds.py $(PNR_DIR)/final.odb
	$(PYTHON_EXE) flow/merge_gds.py --def $(PNR_DIR)/final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --gds $(GDS_FILES) --map $(GDS_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

# Each corner's view is written in a session of its own.
$(PNR_DIR)/final_%.lib: flow/views.tcl $(PNR_DIR)/final.odb
	VIEW_CORNER=$* $(BACKEND_RUN) -log $(PNR_DIR)/6_views_$*.log flow/views.tcl

# The flow's own check of the routed layout: router violations, antennas, unrouted nets, unconstrained
# endpoints and slack, each held at zero unless signoff/pending lists the miss.
flow-check: $(PNR_DIR)/final.odb $(PNR_DIR)/final_func_unconstrained.rpt $(PNR_DIR)/final_shift_unconstrained.rpt
	python3 scripts/check_flow.py $(PNR_DIR) signoff/pending $(FINAL_FROM)

# Each clock's sinks, gates and Manhattan distances from its pin, for the clock floor.
clock-distance: $(PNR_DIR)/final.odb
	$(OPENROAD) -no_init -exit -threads 1 scripts/clock_distance.tcl > $(PNR_DIR)/6_clock_distance.log 2>&1 \
	    || { tail -n 5 $(PNR_DIR)/6_clock_distance.log; exit 1; }
	grep -v '^\[INFO' $(PNR_DIR)/6_clock_distance.log | tail -n 40

# Endpoints that no constraint reaches, a mode a session, for the flow's own check.
unconstrained-report: $(PNR_DIR)/final_func_unconstrained.rpt $(PNR_DIR)/final_shift_unconstrained.rpt

$(PNR_DIR)/final_%_unconstrained.rpt: scripts/report_unconstrained.tcl $(PNR_DIR)/final.odb
	REPORT_MODE=$* $(PIN_CPUS) $(PNR_CPUS) $(OPENROAD) -no_init -exit scripts/report_unconstrained.tcl \
	    > $(PNR_DIR)/6_unconstrained_$*.log 2>&1 || { tail -n 5 $(PNR_DIR)/6_unconstrained_$*.log; exit 1; }

# The picture is drawn by OpenROAD from the DEF.
$(PNR_DIR)/final.png: flow/final_picture.tcl $(PNR_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/final_picture.tcl

# CHECKS
# One session a corner and mode, as at sign-off; every one runs, and the target fails if any fails.
check-clock-slew: $(PNR_DIR)/final.odb
	@status=0; for corner in slow fast; do for mode in func shift; do \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    $(OPENROAD) -no_init -exit scripts/check_clock_slew.tcl > $(PNR_DIR)/6_clock_slew_$${corner}_$$mode.log 2>&1; \
	    result=$$?; grep '^check_clock_slew' $(PNR_DIR)/6_clock_slew_$${corner}_$$mode.log \
	        || echo "check_clock_slew $$corner $$mode: no result, see $(PNR_DIR)/6_clock_slew_$${corner}_$$mode.log"; \
	    test $$result -eq 0 || status=1; \
	done; done; exit $$status

check-hold-buffers: $(PNR_DIR)/final.odb
	@HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(OPENROAD) -no_init -exit scripts/check_hold_buffers.tcl \
	    > $(PNR_DIR)/6_hold_buffers.log 2>&1; result=$$?; grep '^check_hold_buffers' $(PNR_DIR)/6_hold_buffers.log \
	    || echo "check_hold_buffers: no result, see $(PNR_DIR)/6_hold_buffers.log"; exit $$result

# The spare-cell islands of a level that has them, counted on the routed layout.
check-spares: $(PNR_DIR)/final.odb
	@$(OPENROAD) -no_init -exit scripts/check_spares.tcl > $(PNR_DIR)/6_spares.log 2>&1; result=$$?; \
	    grep '^check_spares' $(PNR_DIR)/6_spares.log || echo "check_spares: no result, see $(PNR_DIR)/6_spares.log"; \
	    exit $$result

# The chip owns TopMetal2, so the block's GDS must hold no shape on it.
check-topmetal2: $(PNR_DIR)/final.gds
	@$(PYTHON_EXE) scripts/check_topmetal2.py --map $(GDS_MAP) $(PNR_DIR)/final.gds

# Insertion delay and port-register skew for the chip's clock owner, one session a corner and mode.
CLOCK_REPORT_CLOCKS ?= clk hclk
clock-report: $(PNR_DIR)/final.odb
	@status=0; for corner in slow fast; do for mode in func shift; do \
	    REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_CLOCKS="$(CLOCK_REPORT_CLOCKS)" \
	    $(OPENROAD) -no_init -exit scripts/report_clock_tree.tcl > $(PNR_DIR)/6_clock_tree_$${corner}_$$mode.log 2>&1; \
	    result=$$?; grep '^report_clock_tree' $(PNR_DIR)/6_clock_tree_$${corner}_$$mode.log \
	        || echo "report_clock_tree $$corner $$mode: no result, see $(PNR_DIR)/6_clock_tree_$${corner}_$$mode.log"; \
	    test $$result -eq 0 || status=1; \
	done; done; exit $$status
