# Revision 2 (fdl_rev2): the dropped-step count, as a functional ECO on the ECO revision's routed database.
# The released sources stay as they are. The patches in eco/rev2 are applied to a copy of rtl/, tb/,
# model/ and the model's cases under $(REV2_SRC), and every product of revision 2 is built from that copy.
ifeq ($(filter eco/eco.mk,$(MAKEFILE_LIST)),)
include eco/eco.mk
endif

REV2_DIR ?= build/rev2
REV2_SRC = $(REV2_DIR)/src
REV2_PATCHES = $(sort $(wildcard eco/rev2/*.patch))
REV2_RTL_FILES := $(addprefix $(REV2_SRC)/,$(RTL_FILES))
REV2_SYNTH_DIR = $(REV2_DIR)/synth
REV2_CONFIG ?= signoff/fdl_rev2.toml

.PHONY: rev2-src rev2-synth rev2-bench rev2-model

rev2-src: $(REV2_SRC)/applied
rev2-synth: $(REV2_SYNTH_DIR)/fdl.v

# The copy is redone when the checksum of the released sources or of a patch changes. The case
# folders hold folders of their own (tests/cases/g3), so their files are listed by find.
$(REV2_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/* tb/* model/*.py model/README.rst) $(shell find tests/cases -type f)) \
	    $(REV2_PATCHES) > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(REV2_SRC)/applied: $(REV2_SRC)/inputs.sha256
	rm -rf $(REV2_SRC)/rtl $(REV2_SRC)/tb $(REV2_SRC)/model $(REV2_SRC)/tests
	mkdir -p $(REV2_SRC)/model $(REV2_SRC)/tests
	cp -r rtl tb $(REV2_SRC)/
	cp -r tests/cases $(REV2_SRC)/tests/
	cp model/*.py model/README.rst $(REV2_SRC)/model/
	for patch in $(REV2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(REV2_SRC) < $$patch || exit 1; done
	touch $@

# A fresh synthesis of the patched RTL: the revision's synthesized netlist, and the source of its new logic.
# The synthesis rule itself is the released one's, run in a make of its own on the patched files.
ifneq ($(SYNTH_DIR),$(REV2_SYNTH_DIR))
$(REV2_SYNTH_DIR)/fdl.v: $(REV2_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REV2_SYNTH_DIR) RTL_FILES="$(REV2_RTL_FILES)"
endif

# The reference model's self-checks on the patched model.
rev2-model: $(REV2_SRC)/applied
	cd $(REV2_SRC) && python3 -m unittest model/test_model.py

# The patched bench on the patched RTL.
rev2-bench: $(REV2_SRC)/applied
	$(SIGNOFF) run $(REV2_CONFIG) --only lock,design,bench --out build/signoff/rev2-bench

# ECO STAGES
# The start is the ECO revision's routed database, and its constraints stay.
REV2_START ?= $(ECO_DIR)/final
REV2_LAYOUT_DIR = $(REV2_DIR)/layout
# The setup margin lies under the ECO revision's worst slack (0.111 ns), so that only new paths are repaired.
REV2_SETUP_MARGIN ?= 0.1
REV2_ENV = ECO_DIR=$(REV2_LAYOUT_DIR) HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) REV2_CLOCK=clk REV2_LEAF_SINKS=8 \
    REV2_SETUP_MARGIN=$(REV2_SETUP_MARGIN)
REV2_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: rev2

rev2: $(REV2_LAYOUT_DIR)/final.gds

# The new logic: the next-state cones of the changed and new registers in the fresh synthesis.
$(REV2_LAYOUT_DIR)/new_logic.tcl: eco/rev2/patch_cones.py eco/rev2/registers.txt $(REV2_SYNTH_DIR)/fdl.v
	mkdir -p $(@D)
	python3 eco/rev2/patch_cones.py --netlist $(REV2_SYNTH_DIR)/fdl.v --lef $(REV2_LEFS) \
	    --registers eco/rev2/registers.txt --out $@

$(REV2_LAYOUT_DIR)/1_patch.odb: eco/rev2/patch.tcl $(ECO_SCRIPTS) $(REV2_LAYOUT_DIR)/new_logic.tcl $(REV2_START).odb
	$(REV2_ENV) REV2_START=$(REV2_START).odb REV2_PATCH=$(REV2_LAYOUT_DIR)/new_logic.tcl $(BACKEND_RUN) \
	    -log $(REV2_LAYOUT_DIR)/1_patch.log eco/rev2/patch.tcl

# Routing of the patch, then two rounds of repair, each from the extraction of the routing before it, so
# that the repair judges the new nets by their real wires. In run rev2-b a single round left the count's
# carry chain at -0.007 ns after routing, where the repair had estimated +0.106 ns.
REV2_EXTRACT = $(PIN_CPUS) $(PNR_CPUS) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/extract.tcl

$(REV2_LAYOUT_DIR)/2_route.odb: eco/eco_route.tcl flow/extract.tcl $(ECO_SCRIPTS) $(REV2_LAYOUT_DIR)/1_patch.odb
	$(REV2_ENV) ECO_FROM=1_patch ECO_STAGE=2_route $(BACKEND_RUN) -log $(REV2_LAYOUT_DIR)/2_route.log eco/eco_route.tcl
	EXTRACT_DEF=$(REV2_LAYOUT_DIR)/2_route.def $(REV2_EXTRACT) > $(REV2_LAYOUT_DIR)/2_extract.log 2>&1 \
	    || { tail -n 20 $(REV2_LAYOUT_DIR)/2_extract.log; rm -f $@; exit 1; }

$(REV2_LAYOUT_DIR)/3_repair.odb: eco/rev2/repair.tcl $(ECO_SCRIPTS) $(REV2_LAYOUT_DIR)/2_route.odb
	$(REV2_ENV) ECO_START=$(REV2_LAYOUT_DIR)/2_route.odb ECO_STAGE=3_repair \
	    ECO_SLOW_SPEF=$(REV2_LAYOUT_DIR)/2_route_slow.spef ECO_FAST_SPEF=$(REV2_LAYOUT_DIR)/2_route_fast.spef \
	    $(BACKEND_RUN) -log $(REV2_LAYOUT_DIR)/3_repair.log eco/rev2/repair.tcl
	$(ROUTE_OVERFLOW_CHECK) $(REV2_LAYOUT_DIR)/3_repair.log || { rm -f $@; exit 1; }

$(REV2_LAYOUT_DIR)/4_route.odb: eco/eco_route.tcl flow/extract.tcl $(ECO_SCRIPTS) $(REV2_LAYOUT_DIR)/3_repair.odb
	$(REV2_ENV) ECO_FROM=3_repair ECO_STAGE=4_route $(BACKEND_RUN) -log $(REV2_LAYOUT_DIR)/4_route.log eco/eco_route.tcl
	EXTRACT_DEF=$(REV2_LAYOUT_DIR)/4_route.def $(REV2_EXTRACT) > $(REV2_LAYOUT_DIR)/4_extract.log 2>&1 \
	    || { tail -n 20 $(REV2_LAYOUT_DIR)/4_extract.log; rm -f $@; exit 1; }

$(REV2_LAYOUT_DIR)/5_repair.odb: eco/rev2/repair.tcl $(ECO_SCRIPTS) $(REV2_LAYOUT_DIR)/4_route.odb
	$(REV2_ENV) ECO_START=$(REV2_LAYOUT_DIR)/4_route.odb ECO_STAGE=5_repair \
	    ECO_SLOW_SPEF=$(REV2_LAYOUT_DIR)/4_route_slow.spef ECO_FAST_SPEF=$(REV2_LAYOUT_DIR)/4_route_fast.spef \
	    $(BACKEND_RUN) -log $(REV2_LAYOUT_DIR)/5_repair.log eco/rev2/repair.tcl
	$(ROUTE_OVERFLOW_CHECK) $(REV2_LAYOUT_DIR)/5_repair.log || { rm -f $@; exit 1; }

$(REV2_LAYOUT_DIR)/6_route.odb: eco/eco_route.tcl $(ECO_SCRIPTS) $(REV2_LAYOUT_DIR)/5_repair.odb
	$(REV2_ENV) ECO_FROM=5_repair ECO_STAGE=6_route $(BACKEND_RUN) -log $(REV2_LAYOUT_DIR)/6_route.log eco/eco_route.tcl

# Final parasitics as sign-off extracts them, and the slack of each corner and mode in a session of its own
$(REV2_LAYOUT_DIR)/final.odb: eco/eco_finish.tcl flow/extract.tcl flow/final_report.tcl $(ECO_SCRIPTS) \
        $(REV2_LAYOUT_DIR)/6_route.odb
	$(REV2_ENV) ECO_FROM=6_route $(BACKEND_RUN) -log $(REV2_LAYOUT_DIR)/7_finish.log eco/eco_finish.tcl
	EXTRACT_DEF=$(REV2_LAYOUT_DIR)/final.def $(REV2_EXTRACT) > $(REV2_LAYOUT_DIR)/7_extract.log 2>&1 \
	    || { tail -n 20 $(REV2_LAYOUT_DIR)/7_extract.log; rm -f $@; exit 1; }
	for corner in slow fast; do for mode in func shift; do \
	    REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_EXTRA_SDC=$(ECO_SDC) RESULTS_DIR=$(REV2_LAYOUT_DIR) \
	        $(BACKEND_RUN) -log $(REV2_LAYOUT_DIR)/7_report_$${mode}_$$corner.log flow/final_report.tcl \
	        || { rm -f $@; exit 1; }; \
	done; done
	{ echo "scene        setup_wns  setup_tns   hold_wns   hold_tns   (extracted, one corner and mode a session)"; \
	  cat $(foreach scene,func_slow func_fast shift_slow shift_fast,$(REV2_LAYOUT_DIR)/final_$(scene).rpt) \
	      $(REV2_LAYOUT_DIR)/final_*_checks.rpt $(REV2_LAYOUT_DIR)/final_unrouted.rpt; } > $(REV2_LAYOUT_DIR)/final.rpt

$(REV2_LAYOUT_DIR)/final.gds: flow/merge_gds.py $(REV2_LAYOUT_DIR)/final.odb
	$(PYTHON_EXE) flow/merge_gds.py --def $(REV2_LAYOUT_DIR)/final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --gds $(GDS_FILES) --map $(GDS_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

# VIEWS
# Written as the other levels' are, from the base constraints without driving cells, one corner a session.
.PHONY: rev2-views rev2-picture

views: rev2-views
rev2-views: $(REV2_LAYOUT_DIR)/final.gds $(REV2_LAYOUT_DIR)/final_slow.lib $(REV2_LAYOUT_DIR)/final_fast.lib
rev2-picture: $(REV2_LAYOUT_DIR)/final.png

$(REV2_LAYOUT_DIR)/final_views.sdc: $(PNR_DIR)/final.odb $(REV2_LAYOUT_DIR)/final.odb
	cp $(PNR_DIR)/final_views.sdc $@

$(REV2_LAYOUT_DIR)/final_%.lib: flow/views.tcl $(REV2_LAYOUT_DIR)/final.odb $(REV2_LAYOUT_DIR)/final_views.sdc
	VIEW_CORNER=$* RESULTS_DIR=$(REV2_LAYOUT_DIR) $(BACKEND_RUN) -log $(REV2_LAYOUT_DIR)/6_views_$*.log flow/views.tcl

$(REV2_LAYOUT_DIR)/final.png: flow/final_picture.tcl $(REV2_LAYOUT_DIR)/final.odb
	RESULTS_DIR=$(REV2_LAYOUT_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/final_picture.tcl

# CHECKS
.PHONY: rev2-check rev2-changes rev2-check-reports rev2-check-clock-slew rev2-check-hold-buffers rev2-scan-shift \
    rev2-xcheck rev2-check-floorplan rev2-check-topmetal2 rev2-equiv

# Instances added, resized, moved or removed, against the start's instances less fill.
REV2_SHARE_LIMIT ?= 0.5
rev2-changes: $(REV2_LAYOUT_DIR)/final.odb
	python3 scripts/eco_changes.py --base $(REV2_START).def --eco $(REV2_LAYOUT_DIR)/final.def \
	    --fill $(FILL_CELLS) --limit $(REV2_SHARE_LIMIT) --out $(REV2_LAYOUT_DIR)/changes.rpt

rev2-check-reports: $(REV2_LAYOUT_DIR)/final.odb
	python3 eco/check_eco.py $(REV2_LAYOUT_DIR) signoff/pending

rev2-check-clock-slew: $(REV2_LAYOUT_DIR)/final.odb
	@status=0; for corner in slow fast; do for mode in func shift; do \
	    RESULTS_DIR=$(REV2_LAYOUT_DIR) CHECK_CORNER=$$corner CHECK_MODE=$$mode CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    $(OPENROAD) -no_init -exit scripts/check_clock_slew.tcl > $(REV2_LAYOUT_DIR)/6_clock_slew_$${corner}_$$mode.log 2>&1; \
	    result=$$?; grep '^check_clock_slew' $(REV2_LAYOUT_DIR)/6_clock_slew_$${corner}_$$mode.log \
	        || echo "check_clock_slew $$corner $$mode: no result, see $(REV2_LAYOUT_DIR)/6_clock_slew_$${corner}_$$mode.log"; \
	    test $$result -eq 0 || status=1; \
	done; done; exit $$status

# The hold cells of the base and the ECO revision count too, from their lists.
rev2-check-hold-buffers: $(REV2_LAYOUT_DIR)/final.odb
	@for list in $(ECO_DIR)/*_hold_buffers.txt; do cp $$list $(REV2_LAYOUT_DIR)/eco_$$(basename $$list) || exit 1; done
	@RESULTS_DIR=$(REV2_LAYOUT_DIR) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(OPENROAD) -no_init -exit \
	    scripts/check_hold_buffers.tcl > $(REV2_LAYOUT_DIR)/6_hold_buffers.log 2>&1; result=$$?; \
	    grep '^check_hold_buffers' $(REV2_LAYOUT_DIR)/6_hold_buffers.log \
	    || echo "check_hold_buffers: no result, see $(REV2_LAYOUT_DIR)/6_hold_buffers.log"; exit $$result

rev2-scan-shift: $(REV2_LAYOUT_DIR)/final.odb
	tools/scan_shift.sh $(REV2_LAYOUT_DIR)/final.v $(REV2_LAYOUT_DIR)/scan_shift

rev2-xcheck: $(REV2_LAYOUT_DIR)/final.odb
	XCHECK_NETLIST=$(REV2_LAYOUT_DIR)/final.v tools/xcheck.sh . $(REV2_LAYOUT_DIR)/xcheck

rev2-check-floorplan: $(REV2_LAYOUT_DIR)/final.odb
	FLOORPLAN_DEF=$(REV2_LAYOUT_DIR)/final.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

rev2-check-topmetal2: $(REV2_LAYOUT_DIR)/final.gds
	@$(PYTHON_EXE) scripts/check_topmetal2.py --map $(GDS_MAP) $(REV2_LAYOUT_DIR)/final.gds

# The routed netlist against the patched RTL.
rev2-equiv: $(REV2_LAYOUT_DIR)/final.odb $(REV2_SRC)/applied
	$(MAKE) --no-print-directory equiv RTL_FILES="$(REV2_RTL_FILES)" EQUIV_NETLIST=$(REV2_LAYOUT_DIR)/final.v \
	    EQUIV_STAGES=$(REV2_SYNTH_DIR)/stages EQUIV_DIR=$(REV2_DIR)/equiv

rev2-check: rev2-check-reports rev2-check-clock-slew rev2-check-hold-buffers rev2-changes rev2-scan-shift rev2-xcheck \
    rev2-check-floorplan rev2-check-topmetal2
