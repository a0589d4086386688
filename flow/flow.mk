# SETTINGS
include tools/pnr.mk

PNR_DIR ?= build/pnr
OPENROAD ?= openroad
NUM_CORES ?= 6
SG13G2 = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

export DESIGN_NAME = fdl
export SYNTH_NETLIST_FILES ?= build/synth/fdl.v
export SDC_FILE ?= constraints/fdl_func.sdc
export WIRE_RC_TCL ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export RESULTS_DIR = $(PNR_DIR)
export REPORTS_DIR = $(PNR_DIR)/reports
# Sign-off reads the layout with the flow platform's technology LEF, whose via rules are named apart
# from the kit's own (viagen56 for viaTop1Array), so the layout is built on that one.
export TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export SC_LEF = $(SG13G2)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(SG13G2)/sg13g2_sram/lef/$(SRAM).lef
# Layout is timed with the cell views that sign-off reads, the flow platform's. The kit's own cell
# Liberty is a later revision whose delays differ, and read 0.2 ns less setup slack than sign-off on
# the same layout. The SRAM's views are the kit's, whose output load limit the platform's copy gives
# in the wrong unit.
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SG13G2)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SG13G2)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

PNR_RUN = $(PNR) -no_init -exit -threads $(NUM_CORES)
FLOW_SETTINGS = flow/settings.tcl flow/libraries.tcl $(FLOW_LEVEL_SETTINGS)

# STAGES
.PHONY: floorplan scan pdn place place-picture check-floorplan report-lanes

floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_1_scan.odb
pdn: $(PNR_DIR)/2_2_pdn.odb
place: $(PNR_DIR)/3_place.odb
place-picture: $(PNR_DIR)/placed.png

# With FLOORPLAN_PINS_DEF, the pins are then drawn as in that DEF (a level that replaces another).
FLOORPLAN_PINS_DEF ?=
$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(if $(FLOW_LEVEL_SETTINGS),$(wildcard flow/spares.tcl)) $(FLOW_SETTINGS) $(SYNTH_NETLIST_FILES) $(SDC_FILE) \
        $(if $(FLOORPLAN_PINS_DEF),lp/pins.tcl $(FLOORPLAN_PINS_DEF))
	mkdir -p $(REPORTS_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl
	$(if $(FLOORPLAN_PINS_DEF),PINS_DEF=$(FLOORPLAN_PINS_DEF) $(PNR_RUN) -log $(PNR_DIR)/1_pins.log lp/pins.tcl \
	    || { rm -f $@; exit 1; })

$(PNR_DIR)/2_1_scan.odb: flow/scan_swap.tcl $(FLOW_SETTINGS) $(PNR_DIR)/1_floorplan.odb
	$(PNR_RUN) -log $(PNR_DIR)/2_1_scan.log flow/scan_swap.tcl

$(PNR_DIR)/2_2_pdn.odb: flow/pdn.tcl $(FLOW_SETTINGS) $(PNR_DIR)/2_1_scan.odb
	$(PNR_RUN) -log $(PNR_DIR)/2_2_pdn.log flow/pdn.tcl

$(PNR_DIR)/3_place.odb: flow/place.tcl flow/scan_stitch.tcl flow/bands.tcl $(FLOW_SETTINGS) $(PNR_DIR)/2_2_pdn.odb $(SDC_FILE)
	$(PNR_RUN) -log $(PNR_DIR)/3_place.log flow/place.tcl

# The picture is drawn by OpenROAD from the DEF, since the placer's database is not readable there.
$(PNR_DIR)/placed.png: flow/place_picture.tcl $(PNR_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/place_picture.tcl

# CHECKS
check-floorplan: $(PNR_DIR)/3_place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Where each band's lane columns were placed, against their taps' DOUT bits.
report-lanes: $(PNR_DIR)/3_place.odb
	$(OPENROAD) -no_init -exit scripts/report_lanes.tcl > $(REPORTS_DIR)/3_place_lanes.log 2>&1 \
	    || { tail -n 5 $(REPORTS_DIR)/3_place_lanes.log; exit 1; }
	sed -n '/^band /,$$p' $(REPORTS_DIR)/3_place_lanes.log | tee $(REPORTS_DIR)/3_place_lanes.rpt
