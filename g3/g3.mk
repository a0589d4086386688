# Derivative fdl_g3: revision 2's function and registers at GROUPS = 3, three MAC groups and twelve
# SRAMs, for a 4 us step of 512 cycles. The patches in g3/ are applied on top of revision 2's patched
# copy, in a copy of its own under $(G3_SRC), and every product of the derivative is built from that copy.
ifeq ($(filter eco/rev2/rev2.mk,$(MAKEFILE_LIST)),)
include eco/rev2/rev2.mk
endif

G3_DIR ?= build/g3
G3_SRC = $(G3_DIR)/src
G3_PATCHES = $(sort $(wildcard g3/*.patch))
G3_RTL_FILES := $(addprefix $(G3_SRC)/,$(RTL_FILES))
G3_CONFIG ?= signoff/fdl_g3.toml

.PHONY: g3-src g3-model g3-bench

g3-src: $(G3_SRC)/applied

# SOURCES
# The copy is redone when the checksum of revision 2's copy, of the cases or of a patch changes.
# Revision 2's copy is listed by the shell, since make may have read its folders before they were
# written again in the same run.
$(G3_SRC)/inputs.sha256: $(REV2_SRC)/applied FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(addprefix $(REV2_SRC)/,rtl/* tb/* model/*.py model/README.rst) && \
	   find tests/cases -type f | LC_ALL=C sort | xargs sha256sum && sha256sum $(G3_PATCHES); } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(G3_SRC)/applied: $(G3_SRC)/inputs.sha256
	rm -rf $(G3_SRC)/rtl $(G3_SRC)/tb $(G3_SRC)/model $(G3_SRC)/tests
	mkdir -p $(G3_SRC)/model $(G3_SRC)/tests
	cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tb $(G3_SRC)/
	cp -r tests/cases $(G3_SRC)/tests/
	cp $(REV2_SRC)/model/*.py $(REV2_SRC)/model/README.rst $(G3_SRC)/model/
	for patch in $(G3_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(G3_SRC) < $$patch || exit 1; done
	touch $@

# SIMULATION
# The reference model's self-checks on the derivative's model, against the cases at GROUPS = 3.
g3-model: $(G3_SRC)/applied
	cd $(G3_SRC) && python3 -m unittest model/test_model.py

# The derivative's bench on its RTL.
g3-bench: $(G3_SRC)/applied
	$(SIGNOFF) run $(G3_CONFIG) --only lock,design,bench --out build/signoff/g3-bench

# SYNTHESIS AND LAYOUT
G3_SYNTH_DIR = $(G3_DIR)/synth
G3_PNR_DIR = $(G3_DIR)/pnr
G3_GROUPS = 3

# Clock gating as fdl_lp's: banks of 2 to 5 bits on one load enable, on sg13g2_slgcp_1.
G3_GATE_BITS ?= 2:5
G3_GATE_CELL ?= sg13g2_slgcp_1

# The flow's settings for this level: its own floorplan (g3/settings.tcl), the base's pins in their order
# along the new die's edges, fdl_lp's constraints and the hold uncertainty that they give, gates of one
# enable joined over 16 flops, tree branches along the spine, the SRAM gates split by their column of
# macros (six on each root, under the fanout limit of 8), and two rounds of routed repair.
G3_PINS_DEF = $(PNR_DIR)/1_floorplan.def
# The layout repeats exactly only at a fixed thread count: run g3-1, the closed layout, was made with 8.
# G3_PNR_CPUS names the cores that the backend is pinned to, and changes no result.
G3_NUM_CORES = 8
G3_PNR_CPUS ?= 0-7
G3_FLOW_VARS = NUM_CORES=$(G3_NUM_CORES) PNR_CPUS=$(G3_PNR_CPUS) PNR_DIR=$(G3_PNR_DIR) PLACE_DB=$(G3_PNR_DIR)/3_place.odb SYNTH_NETLIST_FILES=$(G3_SYNTH_DIR)/fdl.v \
    FLOW_LEVEL_SETTINGS=g3/settings.tcl FLOORPLAN_PINS_DEF=$(G3_PINS_DEF) PINS_SCALE=1 \
    FUNC_SDC=constraints/fdl_lp_func.sdc SHIFT_SDC=constraints/fdl_lp_shift.sdc SDC_FILE=constraints/fdl_lp_func.sdc \
    VIEWS_SDC=constraints/fdl_func.sdc HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) \
    CTS_MERGE_GATES=16 CTS_SPINE_BRANCHES=1 SRAM_CLOCK_SIDES=column FINAL_FROM=5_repair2 $(G3_FLOW_EXTRA)
G3_FLOW_EXTRA ?=
G3_MAKE = $(MAKE) --no-print-directory $(G3_FLOW_VARS)

.PHONY: g3 g3-synth g3-floorplan g3-lanes g3-place g3-cts g3-global-route g3-routed g3-views g3-picture g3-place-picture

g3-synth: $(G3_SYNTH_DIR)/fdl.v

ifneq ($(SYNTH_DIR),$(G3_SYNTH_DIR))
$(G3_SYNTH_DIR)/fdl.v: $(G3_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(G3_SYNTH_DIR) RTL_FILES="$(G3_RTL_FILES)" GROUPS=$(G3_GROUPS) \
	    SYNTH_GATE_BITS=$(G3_GATE_BITS) SYNTH_GATE_CELL=$(G3_GATE_CELL)
endif

# STAGES
# Each stage is the released flow's, in a make of its own on this level's folders and settings.
g3-floorplan: $(G3_SYNTH_DIR)/fdl.v $(PNR_DIR)/1_floorplan.odb
	$(G3_MAKE) pdn
g3-place: $(G3_SYNTH_DIR)/fdl.v $(PNR_DIR)/1_floorplan.odb
	$(G3_MAKE) place
g3-lanes: g3-place
	$(G3_MAKE) -o $(G3_PNR_DIR)/3_place.odb report-lanes
g3-place-picture: g3-place
	$(G3_MAKE) place-picture
g3-cts: g3-place
	$(G3_MAKE) cts
g3-global-route: g3-cts
	$(G3_MAKE) global_route
g3: g3-synth $(PNR_DIR)/1_floorplan.odb
	$(G3_MAKE) finish
# To the extracted layout and its reports, without the GDS, for CI.
g3-routed: g3-synth $(PNR_DIR)/1_floorplan.odb
	$(G3_MAKE) $(G3_PNR_DIR)/final.odb
g3-views: g3
	$(G3_MAKE) $(G3_PNR_DIR)/final.gds $(G3_PNR_DIR)/final_slow.lib $(G3_PNR_DIR)/final_fast.lib
g3-picture: g3
	$(G3_MAKE) $(G3_PNR_DIR)/final.png

# CHECKS
# The project's checks of the released flow, run on this level's layout in a make of their own, and the
# count of the spare cells.
G3_CHECKS = check-floorplan check-clock-slew check-hold-buffers check-topmetal2 check-spares
.PHONY: g3-check g3-flow-check g3-xcheck g3-scan-shift g3-clock-report g3-clock-distance g3-check-floorplan-placed g3-lanes-placed \
    $(addprefix g3-,$(G3_CHECKS))

$(addprefix g3-,$(G3_CHECKS)): g3-%: g3
	$(G3_MAKE) -o $(G3_PNR_DIR)/final.odb -o $(G3_PNR_DIR)/final.gds -o $(G3_PNR_DIR)/3_place.odb $*

g3-xcheck: g3
	XCHECK_NETLIST=$(G3_PNR_DIR)/final.v tools/xcheck.sh . $(G3_PNR_DIR)/xcheck

g3-scan-shift: g3
	tools/scan_shift.sh $(G3_PNR_DIR)/final.v $(G3_PNR_DIR)/scan_shift

g3-clock-report: g3
	$(G3_MAKE) -o $(G3_PNR_DIR)/final.odb clock-report

g3-clock-distance: g3-routed
	$(G3_MAKE) -o $(G3_PNR_DIR)/final.odb clock-distance

g3-flow-check: g3-routed
	$(G3_MAKE) -o $(G3_PNR_DIR)/final.odb flow-check

g3-check: $(addprefix g3-,$(G3_CHECKS)) g3-flow-check g3-xcheck g3-scan-shift

# The floorplan and scan check of the placement alone, for CI.
g3-check-floorplan-placed: g3-place
	$(G3_MAKE) -o $(G3_PNR_DIR)/3_place.odb check-floorplan

# FEED POINTS
# Where the chip's TopMetal2 straps, at its 200 um pitch, cross this level's TopMetal1 straps. The grid
# is laid at the floorplan, so the points are written from its DEF and committed.
g3-feeds: g3-floorplan
	python3 scripts/feed_points.py $(G3_PNR_DIR)/2_2_pdn.def --pitch 200 --out signoff/fdl_g3.feeds.toml

# EQUIVALENCE
# As fdl_lp's: the synthesized netlist against the derivative's RTL with the synthesis's hints, and the
# placed or routed netlist against the synthesized one. The spare flops have no partner there, so the
# second proof takes registers free, as a proof against the RTL does. A direct proof of the routed
# netlist against the RTL reached no verdict in 20 minutes.
.PHONY: g3-equiv g3-equiv-synth g3-equiv-placed
g3-equiv-synth: g3-synth $(G3_SRC)/applied
	$(MAKE) --no-print-directory -o $(G3_SYNTH_DIR)/fdl.v equiv RTL_FILES="$(G3_RTL_FILES)" GROUPS=$(G3_GROUPS) \
	    EQUIV_NETLIST=$(G3_SYNTH_DIR)/fdl.v EQUIV_STAGES=$(G3_SYNTH_DIR)/hints EQUIV_DIR=$(G3_DIR)/equiv_synth

g3-equiv: g3 g3-equiv-synth $(G3_SRC)/applied
	$(MAKE) --no-print-directory -o $(G3_SYNTH_DIR)/fdl.v equiv RTL_FILES="$(G3_RTL_FILES)" GROUPS=$(G3_GROUPS) \
	    EQUIV_NETLIST=$(G3_PNR_DIR)/final.v EQUIV_REFERENCE=$(G3_SYNTH_DIR)/fdl.v EQUIV_REFERENCE_MODE=replace \
	    EQUIV_STAGES=$(G3_SYNTH_DIR)/hints EQUIV_DIR=$(G3_DIR)/equiv

$(G3_PNR_DIR)/3_place.v: flow/write_netlist.tcl $(G3_PNR_DIR)/3_place.odb
	NETLIST_DB=$(G3_PNR_DIR)/3_place.odb NETLIST_OUT=$@ $(BACKEND_RUN) -log $(G3_PNR_DIR)/3_place_netlist.log \
	    flow/write_netlist.tcl

g3-equiv-placed: $(G3_PNR_DIR)/3_place.v $(G3_SRC)/applied
	$(MAKE) --no-print-directory -o $(G3_SYNTH_DIR)/fdl.v equiv RTL_FILES="$(G3_RTL_FILES)" GROUPS=$(G3_GROUPS) \
	    EQUIV_NETLIST=$(G3_PNR_DIR)/3_place.v EQUIV_REFERENCE=$(G3_SYNTH_DIR)/fdl.v EQUIV_REFERENCE_MODE=replace \
	    EQUIV_STAGES=$(G3_SYNTH_DIR)/hints EQUIV_DIR=$(G3_DIR)/equiv_placed

# HAND-OFF
# The abstract and the timing views against fdl_lp's, whose ports, sides, layers and pin order the
# derivative keeps on its own die. The views are written in mode func, where the scan outputs are
# constant and carry no arc. The pin table in doc/ is generated from the routed DEF.
G3_DIE = 2707.20 2169.72
.PHONY: g3-views-check g3-pins
g3-views-check: g3-views lp-views
	python3 scripts/check_views.py --lef $(G3_PNR_DIR)/final.lef --slow $(G3_PNR_DIR)/final_slow.lib \
	    --fast $(G3_PNR_DIR)/final_fast.lib --die $(G3_DIE) --reference $(LP_PNR_DIR)/final.lef \
	    --reference-slow $(LP_PNR_DIR)/final_slow.lib --reference-fast $(LP_PNR_DIR)/final_fast.lib \
	    --held-outputs scan_out --out $(G3_PNR_DIR)/views_check.rpt

g3-pins: g3
	python3 scripts/pin_table.py $(G3_PNR_DIR)/final.def --out doc/pins_g3.csv --compare $(G3_PNR_DIR)/final.lef

# SIGN-OFF
.PHONY: g3-early g3-signoff
g3-early: g3-place
	$(SIGNOFF) run $(G3_CONFIG) --early $(G3_PNR_DIR)/3_place.def --out build/signoff/g3-early

g3-signoff: g3-views g3-picture g3-check g3-views-check g3-equiv
	mkdir -p build/signoff
	$(SIGNOFF) run $(G3_CONFIG) -D layout=$(G3_PNR_DIR)/final --out build/signoff/fdl_g3 > build/signoff/fdl_g3.log 2>&1; \
	    status=$$?; tail -n 1 build/signoff/fdl_g3.log; exit $$status
