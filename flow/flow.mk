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

# Every release keeps the signal and supply pins of release 1.0, copied from
# the committed extract of its DEF.
RELEASE_PINS   = flow/release_1_0_pins.def
FLOW_PIN_DEF  ?= $(RELEASE_PINS)
export FLOW_PIN_DEF

# Routed design.
FINAL_FILES    = $(addprefix $(FLOW_DIR)/,final.odb final.def final.v final.spef final_func.sdc final_shift.sdc)

export FLOW_DIR

.PHONY: flow-synth flow-floorplan flow-power-grid flow-scan flow-place flow-check flow-early flow-clean \
        flow-cts flow-global-route flow-route flow-finish flow-views views

flow-synth:      $(FLOW_DIR)/synth.v
flow-floorplan:  $(FLOW_DIR)/1_floorplan.odb
flow-power-grid: $(FLOW_DIR)/2_power_grid.odb
flow-scan:       $(FLOW_DIR)/3_scan.odb
flow-place:      $(FLOW_DIR)/4_spares.odb $(FLOW_DIR)/placed.png $(FLOW_DIR)/spares.png
flow-cts:        $(FLOW_DIR)/5_cts.odb
flow-global-route: $(FLOW_DIR)/6_global_route.odb
flow-route:      $(FLOW_DIR)/8_eco_route.odb
flow-finish:     $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png
flow-views:      views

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

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl flow/pin_copy.tcl $(FLOW_PIN_DEF) $(FLOW_COMMON)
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

# Spare groups join the placed design before the clock tree, so that the tree
# builder takes the spare flops as sinks.
$(FLOW_DIR)/4_spares.odb $(FLOW_DIR)/spares.def &: $(FLOW_DIR)/4_place.odb flow/spares.tcl $(FLOW_COMMON)
	$(LAYOUT) flow/spares.tcl > $(FLOW_DIR)/logs/spares.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/spares.log; exit 1)

# Spare groups in the highlight colour, which needs the viewer.
$(FLOW_DIR)/spares.png: $(FLOW_DIR)/spares.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPEN_TOOL) -gui flow/picture.tcl > $(FLOW_DIR)/logs/spares_picture.log 2>&1
	@test -s $@ || { echo "FAIL  no picture $@"; exit 1; }

# Clock tree, routing and finish run on more threads than the early stages.
ROUTE_THREADS ?= 8
CLOCK_SCRIPTS  = flow/clock_tree.tcl flow/reports.tcl flow/report_clocks.tcl

# Clock latency and skew of a stage in both modes: stage, parasitics.
define report_clocks
	for mode in func shift; do \
	    REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_PARASITICS=$(2) $(LAYOUT) flow/report_clocks.tcl \
	        > $(FLOW_DIR)/logs/report_clocks_$(1)_$$mode.log 2>&1 || exit 1; \
	done
endef

$(FLOW_DIR)/5_cts.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_spares.odb flow/cts.tcl $(CLOCK_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON)
	$(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/logs/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/cts.log; exit 1)
	$(call report_clocks,5_cts,placement)

$(FLOW_DIR)/6_global_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/6_global_route.odb: $(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(CLOCK_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON)
	$(LAYOUT) flow/global_route.tcl > $(FLOW_DIR)/logs/global_route.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/global_route.log; exit 1)
	$(call report_clocks,6_global_route,global_routing)

$(FLOW_DIR)/7_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_global_route.odb flow/detailed_route.tcl $(FLOW_COMMON)
	$(LAYOUT) flow/detailed_route.tcl > $(FLOW_DIR)/logs/detailed_route.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/detailed_route.log; exit 1)

# The router's last markers get room on the routed design and are routed
# again. A clean route passes unchanged.
$(FLOW_DIR)/8_eco_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/8_eco_route.odb: $(FLOW_DIR)/7_route.odb flow/eco_route.tcl $(FLOW_COMMON)
	$(LAYOUT) flow/eco_route.tcl > $(FLOW_DIR)/logs/eco_route.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/eco_route.log; exit 1)

# ------------------------------------------------------------------------------
# Finish and hand-off views
# ------------------------------------------------------------------------------

# The GDS merge reads the DEF with the kit's LEFs and replaces each cell with
# its layout; the macros keep their abstracts, since the kit has no layout.
STREAM_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
STREAM_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_FILES) &: private FLOW_THREADS = $(ROUTE_THREADS)
$(FINAL_FILES) &: $(FLOW_DIR)/8_eco_route.odb flow/finish.tcl $(CLOCK_SCRIPTS) flow/typical_corner.tcl flow/report_timing.tcl \
                  $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON)
	$(LAYOUT) flow/finish.tcl > $(FLOW_DIR)/logs/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/finish.log; exit 1)
	for corner in slow typical fast; do \
	    REPORT_STAGE=final REPORT_CORNER=$$corner REPORT_PARASITICS=extracted $(LAYOUT) flow/report_timing.tcl \
	        > $(FLOW_DIR)/logs/report_timing_final_$$corner.log 2>&1 || exit 1; \
	done
	$(call report_clocks,final,extracted)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) STREAM_DEF=$< STREAM_GDS=$@ STREAM_LEFS="$(STREAM_LEFS)" \
	    STREAM_CELL_GDS="$(STREAM_CELLS)" klayout -b -r flow/stream_gds.py > $(FLOW_DIR)/logs/stream_gds.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/stream_gds.log; exit 1)

# The spare groups stand out in the routed picture too.
$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPEN_TOOL) -gui flow/routed_picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1
	@test -s $@ || { echo "FAIL  no picture $@"; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Everything that chip integration takes, in one folder. The netlist is the
# one that the equivalence check proves equal to the RTL.
HANDOFF_DIR     ?= build/handoff
VIEW_CORNERS     = slow typical fast
HANDOFF_COPIES   = $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.odb .def .gds .v .spef)
HANDOFF_SDC      = $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
HANDOFF_LIBERTY  = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib) \
                   $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_shift_$(corner).lib)
HANDOFF_VIEWS    = $(HANDOFF_COPIES) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) \
                   $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.rpt

views: $(HANDOFF_DIR)/SHA256SUMS

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "views: PASS, $(words $(HANDOFF_VIEWS)) files in $(HANDOFF_DIR)"

$(HANDOFF_DIR)/$(DESIGN_TOP).%: $(FLOW_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

# The timer names the slow library in every set_driving_cell that it writes.
# The hand-off copy leaves that name out, so that the file reads at every
# corner. A constraint file that sources another would not stand alone.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(FLOW_DIR)/final_%.sdc
	@mkdir -p $(@D)
	@if grep -n '^[[:space:]]*source' $<; then echo "FAIL  $< sources another file"; exit 1; fi
	@grep -q '^create_clock' $< || { echo "FAIL  $< creates no clock"; exit 1; }
	sed 's/^\(set_driving_cell\) -library [^ ]*/\1/' $< > $@

# Timing views one corner and mode a session: mode, corner, library name.
# Each view must read back in the open timer under its own library name.
VIEW_INPUTS = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/views.tcl flow/typical_corner.tcl \
              scripts/check_liberty.tcl $(FLOW_COMMON)

define write_view
	@mkdir -p $(FLOW_DIR)/logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(HANDOFF_DIR) VIEW_DB=$(FLOW_DIR)/final.odb VIEW_SPEF=$(FLOW_DIR)/final.spef \
	    VIEW_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).sdc $(LAYOUT) flow/views.tcl \
	    > $(FLOW_DIR)/logs/views_$(1)_$(2).log 2>&1 || (tail -20 $(FLOW_DIR)/logs/views_$(1)_$(2).log; exit 1)
	CHECK_LIBERTY=$@ CHECK_LIBRARY=$(3) $(READ_LAYOUT) scripts/check_liberty.tcl > $(FLOW_DIR)/logs/check_$(3).log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(FLOW_DIR)/logs/check_$(3).log; \
	    grep -q '^liberty: PASS' $(FLOW_DIR)/logs/check_$(3).log && [ $$status -eq 0 ] \
	    || { echo "FAIL  $@ does not read back as $(3)"; rm -f $@; exit 1; }
endef

# The shift rule has the shorter stem, so make takes it for the shift views.
$(HANDOFF_DIR)/$(DESIGN_TOP)_shift_%.lib: $(VIEW_INPUTS) $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
	$(call write_view,shift,$*,$(DESIGN_TOP)_shift_$*)

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(VIEW_INPUTS) $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc
	$(call write_view,func,$*,$(DESIGN_TOP)_$*)

# The abstract and pin map come with the functional slow view.
$(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.rpt: $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

flow-check: $(FLOW_DIR)/spares.def
	CHECK_DEF=$< $(READ_LAYOUT) scripts/check_floorplan.tcl

flow-early: $(FLOW_DIR)/spares.def
	signoff run signoff/$(DESIGN_TOP).toml --early $<

flow-clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.png $(FLOW_DIR)/*.rpt $(FLOW_DIR)/logs
