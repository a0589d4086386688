# SETTINGS
ifeq ($(filter flow/backend.mk,$(MAKEFILE_LIST)),)
include flow/backend.mk
endif

ECO_DIR ?= build/eco
export ECO_SDC ?= constraints/fdl_eco.sdc

# repair
# ECO_HOLD_UNCERTAINTY must equal the hold uncertainty of ECO_SDC. The slew margin is a percentage of the limit.
ECO_HOLD_UNCERTAINTY ?= 0.06
export ECO_SLEW_MARGIN ?= 15
export ECO_HOLD_CELL ?= sg13g2_dlygate4sd3_1
# Endpoints that hold repair leaves get a delay cell each, up to this many. More point at a fault elsewhere.
export ECO_HOLD_MEND_LIMIT ?= 200
# The base's parasitics, from the flow's extraction of its final layout
ECO_BASE_SLOW_SPEF ?= $(PNR_DIR)/final_slow.spef
ECO_BASE_FAST_SPEF ?= $(PNR_DIR)/final_fast.spef

# checks
# Share of the base's instances, fill aside, that the ECO may add, resize, move or remove, in percent
ECO_SHARE_LIMIT ?= 3.0
ECO_ENV = ECO_DIR=$(ECO_DIR) HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY)
ECO_SCRIPTS = eco/eco_scenes.tcl flow/scenes.tcl flow/via_resistance.tcl $(FLOW_SETTINGS) $(ECO_SDC) $(FUNC_SDC) $(SHIFT_SDC)
ECO_EXTRACT = $(PIN_CPUS) $(PNR_CPUS) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/extract.tcl

# STAGES
.PHONY: eco eco-changes eco-check eco-check-clock-slew eco-check-hold-buffers eco-check-reports eco-scan-shift \
    eco-xcheck eco-check-floorplan eco-check-topmetal2

eco: $(ECO_DIR)/final.gds

# Three rounds of repair and routing, each from the extraction of the one before, so that a round mends
# what the last one's estimates missed on the nets that the router moved. On run28 the second round's
# routing left one SRAM read path 0.08 ns short and three pins at 1.05 ns. The base's lists of hold cells come along, so
# that the hold-cell share counts them too.
$(ECO_DIR)/1_repair.odb: eco/eco.tcl $(ECO_SCRIPTS) $(PNR_DIR)/final.odb
	mkdir -p $(ECO_DIR)
	for list in $(PNR_DIR)/*_hold_buffers.txt; do cp $$list $(ECO_DIR)/base_$$(basename $$list) || exit 1; done
	$(ECO_ENV) ECO_START=$(PNR_DIR)/final.odb ECO_STAGE=1_repair ECO_SLOW_SPEF=$(ECO_BASE_SLOW_SPEF) \
	    ECO_FAST_SPEF=$(ECO_BASE_FAST_SPEF) $(BACKEND_RUN) -log $(ECO_DIR)/1_repair.log eco/eco.tcl
	$(ROUTE_OVERFLOW_CHECK) $(ECO_DIR)/1_repair.log || { rm -f $@; exit 1; }

$(ECO_DIR)/2_route.odb: eco/eco_route.tcl flow/extract.tcl $(ECO_SCRIPTS) $(ECO_DIR)/1_repair.odb
	$(ECO_ENV) ECO_FROM=1_repair ECO_STAGE=2_route $(BACKEND_RUN) -log $(ECO_DIR)/2_route.log eco/eco_route.tcl
	EXTRACT_DEF=$(ECO_DIR)/2_route.def $(ECO_EXTRACT) > $(ECO_DIR)/2_extract.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/2_extract.log; rm -f $@; exit 1; }

$(ECO_DIR)/3_repair.odb: eco/eco.tcl $(ECO_SCRIPTS) $(ECO_DIR)/2_route.odb
	$(ECO_ENV) ECO_START=$(ECO_DIR)/2_route.odb ECO_STAGE=3_repair ECO_SLOW_SPEF=$(ECO_DIR)/2_route_slow.spef \
	    ECO_FAST_SPEF=$(ECO_DIR)/2_route_fast.spef $(BACKEND_RUN) -log $(ECO_DIR)/3_repair.log eco/eco.tcl
	$(ROUTE_OVERFLOW_CHECK) $(ECO_DIR)/3_repair.log || { rm -f $@; exit 1; }

$(ECO_DIR)/4_route.odb: eco/eco_route.tcl flow/extract.tcl $(ECO_SCRIPTS) $(ECO_DIR)/3_repair.odb
	$(ECO_ENV) ECO_FROM=3_repair ECO_STAGE=4_route $(BACKEND_RUN) -log $(ECO_DIR)/4_route.log eco/eco_route.tcl
	EXTRACT_DEF=$(ECO_DIR)/4_route.def $(ECO_EXTRACT) > $(ECO_DIR)/4_extract.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/4_extract.log; rm -f $@; exit 1; }

$(ECO_DIR)/5_repair.odb: eco/eco.tcl $(ECO_SCRIPTS) $(ECO_DIR)/4_route.odb
	$(ECO_ENV) ECO_START=$(ECO_DIR)/4_route.odb ECO_STAGE=5_repair ECO_SLOW_SPEF=$(ECO_DIR)/4_route_slow.spef \
	    ECO_FAST_SPEF=$(ECO_DIR)/4_route_fast.spef $(BACKEND_RUN) -log $(ECO_DIR)/5_repair.log eco/eco.tcl
	$(ROUTE_OVERFLOW_CHECK) $(ECO_DIR)/5_repair.log || { rm -f $@; exit 1; }

$(ECO_DIR)/6_route.odb: eco/eco_route.tcl $(ECO_SCRIPTS) $(ECO_DIR)/5_repair.odb
	$(ECO_ENV) ECO_FROM=5_repair ECO_STAGE=6_route $(BACKEND_RUN) -log $(ECO_DIR)/6_route.log eco/eco_route.tcl

# Final parasitics as sign-off extracts them, and the slack of each corner and mode in a session of its own
$(ECO_DIR)/final.odb: eco/eco_finish.tcl flow/extract.tcl flow/final_report.tcl $(ECO_SCRIPTS) $(ECO_DIR)/6_route.odb
	$(ECO_ENV) ECO_FROM=6_route $(BACKEND_RUN) -log $(ECO_DIR)/7_finish.log eco/eco_finish.tcl
	EXTRACT_DEF=$(ECO_DIR)/final.def $(ECO_EXTRACT) > $(ECO_DIR)/7_extract.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/7_extract.log; rm -f $@; exit 1; }
	for corner in slow fast; do for mode in func shift; do \
	    REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_EXTRA_SDC=$(ECO_SDC) RESULTS_DIR=$(ECO_DIR) $(BACKEND_RUN) \
	        -log $(ECO_DIR)/7_report_$${mode}_$$corner.log flow/final_report.tcl || { rm -f $@; exit 1; }; \
	done; done
	{ echo "scene        setup_wns  setup_tns   hold_wns   hold_tns   (extracted, one corner and mode a session)"; \
	  cat $(foreach scene,func_slow func_fast shift_slow shift_fast,$(ECO_DIR)/final_$(scene).rpt) \
	      $(ECO_DIR)/final_*_checks.rpt $(ECO_DIR)/final_unrouted.rpt; } > $(ECO_DIR)/final.rpt

$(ECO_DIR)/final.gds: flow/merge_gds.py $(ECO_DIR)/final.odb
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_DIR)/final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --gds $(GDS_FILES) --map $(GDS_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

# VIEWS
# Written as the base's are, from its constraints without driving cells, one corner a session.
views: $(ECO_DIR)/final.gds $(ECO_DIR)/final_slow.lib $(ECO_DIR)/final_fast.lib

$(ECO_DIR)/final_views.sdc: $(PNR_DIR)/final.odb $(ECO_DIR)/final.odb
	cp $(PNR_DIR)/final_views.sdc $@

$(ECO_DIR)/final_%.lib: flow/views.tcl $(ECO_DIR)/final.odb $(ECO_DIR)/final_views.sdc
	VIEW_CORNER=$* RESULTS_DIR=$(ECO_DIR) $(BACKEND_RUN) -log $(ECO_DIR)/6_views_$*.log flow/views.tcl

# CHECKS
# Instances added, resized, moved or removed, against the base's instances less fill.
eco-changes: $(ECO_DIR)/final.odb
	python3 scripts/eco_changes.py --base $(PNR_DIR)/final.def --eco $(ECO_DIR)/final.def \
	    --fill $(FILL_CELLS) --limit $(ECO_SHARE_LIMIT) --out $(ECO_DIR)/eco_changes.rpt

# Router, antennas, unrouted nets, slack and transitions of the ECO's own reports.
eco-check-reports: $(ECO_DIR)/final.odb
	python3 eco/check_eco.py $(ECO_DIR) signoff/pending

# The flow's own checks, run on the ECO folder. The clock-path limits are the base constraints' own.
eco-check-clock-slew: $(ECO_DIR)/final.odb
	@status=0; for corner in slow fast; do for mode in func shift; do \
	    RESULTS_DIR=$(ECO_DIR) CHECK_CORNER=$$corner CHECK_MODE=$$mode CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    $(OPENROAD) -no_init -exit scripts/check_clock_slew.tcl > $(ECO_DIR)/6_clock_slew_$${corner}_$$mode.log 2>&1; \
	    result=$$?; grep '^check_clock_slew' $(ECO_DIR)/6_clock_slew_$${corner}_$$mode.log \
	        || echo "check_clock_slew $$corner $$mode: no result, see $(ECO_DIR)/6_clock_slew_$${corner}_$$mode.log"; \
	    test $$result -eq 0 || status=1; \
	done; done; exit $$status

eco-check-hold-buffers: $(ECO_DIR)/final.odb
	@RESULTS_DIR=$(ECO_DIR) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(OPENROAD) -no_init -exit scripts/check_hold_buffers.tcl \
	    > $(ECO_DIR)/6_hold_buffers.log 2>&1; result=$$?; grep '^check_hold_buffers' $(ECO_DIR)/6_hold_buffers.log \
	    || echo "check_hold_buffers: no result, see $(ECO_DIR)/6_hold_buffers.log"; exit $$result

# Every chain still shifts through the ECO's netlist.
eco-scan-shift: $(ECO_DIR)/final.odb
	tools/scan_shift.sh $(ECO_DIR)/final.v $(ECO_DIR)/scan_shift

# No control output is unknown after reset in the ECO's netlist.
eco-xcheck: $(ECO_DIR)/final.odb
	XCHECK_NETLIST=$(ECO_DIR)/final.v tools/xcheck.sh . $(ECO_DIR)/xcheck

# Outline, macros, pins, layers and scan chains, on the ECO's routed DEF.
eco-check-floorplan: $(ECO_DIR)/final.odb
	FLOORPLAN_DEF=$(ECO_DIR)/final.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

eco-check-topmetal2: $(ECO_DIR)/final.gds
	@$(PYTHON_EXE) scripts/check_topmetal2.py --map $(GDS_MAP) $(ECO_DIR)/final.gds

eco-check: eco-check-reports eco-check-clock-slew eco-check-hold-buffers eco-changes eco-scan-shift eco-xcheck \
    eco-check-floorplan eco-check-topmetal2
