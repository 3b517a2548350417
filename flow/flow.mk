# ------------------------------------------------------------------------------
# flow.mk
# Stages of the layout flow, each from the last checkpoint
# ------------------------------------------------------------------------------

FLOW_DIR      ?= build/flow
DESIGN_TOP     = gmp_port
FUNC_SDC       = constraints/gmp_port_func.sdc
SHIFT_SDC      = constraints/gmp_port_shift.sdc

RTL_PACKAGES   = rtl/gmp_pkg.sv $(wildcard rtl/*_pkg.sv)
RTL_FILES      = $(sort $(RTL_PACKAGES)) $(wildcard rtl/lib/*.sv) \
                 $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))

FLOW_COMMON    = flow/libraries.tcl flow/settings.tcl

export FLOW_DIR

.PHONY: flow-synth flow-floorplan flow-power-grid flow-scan flow-place flow-check flow-early flow-clean

flow-synth:      $(FLOW_DIR)/synth.v
flow-floorplan:  $(FLOW_DIR)/1_floorplan.odb
flow-power-grid: $(FLOW_DIR)/2_power_grid.odb
flow-scan:       $(FLOW_DIR)/3_scan.odb
flow-place:      $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/placed.png

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(FLOW_DIR)/synth.v: $(RTL_FILES) $(FUNC_SDC) tools/synthesis.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(SYNTHESIZE) > $(FLOW_DIR)/logs/synthesis.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/synthesis.log; exit 1)
	@cat $(FLOW_DIR)/synth_units.rpt

$(FLOW_DIR)/synth.v: SYNTH_TOP = $(DESIGN_TOP)
$(FLOW_DIR)/synth.v: SYNTH_DIR = $(FLOW_DIR)
$(FLOW_DIR)/synth.v: SYNTH_SDC = $(FUNC_SDC)
$(FLOW_DIR)/synth.v: SYNTH_RTL = $(RTL_FILES)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/logs/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/floorplan.log; exit 1)

$(FLOW_DIR)/2_power_grid.odb: $(FLOW_DIR)/1_floorplan.odb flow/power_grid.tcl $(FLOW_COMMON)
	$(LAYOUT) flow/power_grid.tcl > $(FLOW_DIR)/logs/power_grid.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/power_grid.log; exit 1)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_power_grid.odb flow/scan_insert.tcl $(FLOW_COMMON)
	$(LAYOUT) flow/scan_insert.tcl > $(FLOW_DIR)/logs/scan_insert.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/scan_insert.log; exit 1)

$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/placed.def &: $(FLOW_DIR)/3_scan.odb flow/place.tcl flow/scan_chains.tcl \
                                                flow/channels.tcl $(FUNC_SDC) $(FLOW_COMMON)
	$(LAYOUT) flow/place.tcl > $(FLOW_DIR)/logs/place.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/place.log; exit 1)

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(READ_LAYOUT) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

flow-check: $(FLOW_DIR)/placed.def
	CHECK_DEF=$< $(READ_LAYOUT) scripts/check_floorplan.tcl

flow-early: $(FLOW_DIR)/placed.def
	signoff run signoff/$(DESIGN_TOP).toml --early $<

flow-clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.png $(FLOW_DIR)/*.rpt $(FLOW_DIR)/logs
