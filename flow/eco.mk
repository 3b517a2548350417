# ------------------------------------------------------------------------------
# eco.mk
# Functional patch of the released layout
# ------------------------------------------------------------------------------

.PHONY: eco-source eco-synth eco-patch eco-route

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# A change to the released RTL or bench is a set of patches in eco/, applied
# to a copy, so that the release's sources and layout stay as they are.
ECO_DIR       = build/eco
ECO_SOURCE    = $(ECO_DIR)/source
ECO_FLOW_DIR  = $(ECO_DIR)/flow
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.sv models/*.sv) tests/four_state_tb.sv
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model models $(ECO_SOURCE)/
	cp tests/four_state_tb.sv $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/patched

# ------------------------------------------------------------------------------
# Functional patch
# ------------------------------------------------------------------------------

# The patch starts from the release's own routed layout. The finish below runs
# the release's stages in a make of its own, whose FLOW_DIR is the patch's
# folder: these rules stay out of that make.
ECO_BASE_FLOW  = build/flow
ECO_BASE_FILES = $(addprefix $(ECO_BASE_FLOW)/,final.odb final.def final.v)

ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))

# The new RTL is synthesized with the release's script.
$(ECO_FLOW_DIR)/synth.v: $(ECO_SOURCE)/patched $(FUNC_SDC) tools/synthesis.tcl
	@mkdir -p $(ECO_FLOW_DIR)/logs
	$(SYNTHESIZE) > $(ECO_FLOW_DIR)/logs/synthesis.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/logs/synthesis.log; exit 1)
	@cat $(ECO_FLOW_DIR)/synth_units.rpt

$(ECO_FLOW_DIR)/synth.v: SYNTH_TOP = $(DESIGN_TOP)
$(ECO_FLOW_DIR)/synth.v: SYNTH_DIR = $(ECO_FLOW_DIR)
$(ECO_FLOW_DIR)/synth.v: SYNTH_SDC = $(FUNC_SDC)
$(ECO_FLOW_DIR)/synth.v: SYNTH_RTL = $(ECO_RTL_FILES)

eco-synth: $(ECO_FLOW_DIR)/synth.v

# Registers whose next state differs, their cones from the new netlist, and
# the gates of the release that then drive nothing.
ECO_LEFS    = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
ECO_LIBERTY = $(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))

$(ECO_FLOW_DIR)/edits.tcl $(ECO_FLOW_DIR)/patch.rpt &: $(ECO_FLOW_DIR)/synth.v $(ECO_BASE_FILES) flow/eco_patch.py
	python3 flow/eco_patch.py $(ECO_FLOW_DIR)/synth.v $(ECO_BASE_FLOW)/final.v $(ECO_BASE_FLOW)/final.def \
	    --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --inserted 'scan_out\[\d+\]' \
	    --solver-dir $(ECO_FLOW_DIR)/proofs --tcl $(ECO_FLOW_DIR)/edits.tcl --report $(ECO_FLOW_DIR)/patch.rpt

eco-patch: $(ECO_FLOW_DIR)/edits.tcl

# New cells placed near their connections with every other cell locked,
# clocked and stitched, repaired, and routed incrementally.
$(ECO_FLOW_DIR)/7_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(ECO_FLOW_DIR)/7_route.odb: $(ECO_FLOW_DIR)/edits.tcl $(ECO_BASE_FILES) flow/eco_apply.tcl $(CLOCK_SCRIPTS) \
                             $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON)
	ECO_BASE_DB=$(ECO_BASE_FLOW)/final.odb ECO_EDITS=$(ECO_FLOW_DIR)/edits.tcl FLOW_DIR=$(ECO_FLOW_DIR) \
	    $(LAYOUT) flow/eco_apply.tcl > $(ECO_FLOW_DIR)/logs/eco_apply.log 2>&1 \
	    || (tail -20 $(ECO_FLOW_DIR)/logs/eco_apply.log; exit 1)
	@grep '^eco:' $(ECO_FLOW_DIR)/logs/eco_apply.log | grep -v ' ahead of '

eco-route: $(ECO_FLOW_DIR)/7_route.odb

endif
