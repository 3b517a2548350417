# ------------------------------------------------------------------------------
# eco.mk
# Release 1.1 as a functional patch on the release 1.0 layout
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Release 1.0 layout
# ------------------------------------------------------------------------------

# The patch starts from release 1.0's routed database, built again from the
# files of the release commit in a folder of its own.
RELEASE_BASE_SUBJECT = Release 1.0
RELEASE_BASE_DIR     = build/release_1_0
RELEASE_BASE_SOURCE  = $(RELEASE_BASE_DIR)/source
RELEASE_BASE_FLOW    = $(RELEASE_BASE_SOURCE)/build/flow
RELEASE_BASE_FILES   = $(addprefix $(RELEASE_BASE_FLOW)/,final.odb final.def final.v)

.PHONY: FORCE release-1.0-layout release-1.0-check signoff-1.0 eco-source eco-synth eco-patch eco-route eco-finish \
        eco-views

FORCE:

# The commit file changes only when the commit does, so that a rebuild
# follows content and not dates.
$(RELEASE_BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@git rev-parse --git-dir > /dev/null 2>&1 || { echo "FAIL  release 1.0: this checkout has no history," \
	    "so the commit whose message says '$(RELEASE_BASE_SUBJECT)' cannot be found; clone the repository"; exit 1; }
	@commit=$$(git log --format=%H --grep='^$(RELEASE_BASE_SUBJECT)$$' -n 1 HEAD); \
	test -n "$$commit" || { echo "FAIL  release 1.0: no commit of the history says '$(RELEASE_BASE_SUBJECT)'" \
	    "(a shallow clone holds too little of it)"; exit 1; }; \
	echo $$commit > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_BASE_SOURCE)/Makefile: $(RELEASE_BASE_DIR)/commit
	rm -rf $(RELEASE_BASE_SOURCE)
	mkdir -p $(RELEASE_BASE_SOURCE)
	git archive $$(cat $<) | tar -x -C $(RELEASE_BASE_SOURCE)
	touch $@

# The release's own rules build its layout through the finish, with their
# own thread counts: the routed layout repeats exactly only with those.
RELEASE_BASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u FLOW_THREADS -u ROUTE_THREADS -u FLOW_DIR $(MAKE) \
                    -C $(RELEASE_BASE_SOURCE) --no-print-directory

$(RELEASE_BASE_FILES) &: $(RELEASE_BASE_SOURCE)/Makefile
	$(RELEASE_BASE_MAKE) build/flow/final.odb

release-1.0-layout: $(RELEASE_BASE_FILES)

# The rebuilt layout must be layout run 22: the same DEF, cell and net
# counts, and the flow's slack figures recorded for it.
release-1.0-check: $(RELEASE_BASE_FILES)
	python3 scripts/check_release_base.py eco/release_1_0.expected $(RELEASE_BASE_FLOW)/final.def \
	    $(RELEASE_BASE_FLOW)/final_slack.rpt

# Release 1.0's own sign-off, with its configuration, record and scripts.
signoff-1.0: $(RELEASE_BASE_SOURCE)/Makefile
	$(RELEASE_BASE_MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# ------------------------------------------------------------------------------
# Release 1.1 sources
# ------------------------------------------------------------------------------

# The frozen RTL and bench stay as they are. The change is a set of patches,
# applied to a copy.
ECO_DIR       = build/eco
ECO_SOURCE    = $(ECO_DIR)/source
ECO_FLOW_DIR  = $(ECO_DIR)/flow
ECO_PATCHES   = eco/rtl.patch eco/testbench.patch
ECO_COPIED    = rtl tb model models tests/four_state_tb.sv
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
# Release 1.1 layout
# ------------------------------------------------------------------------------

# The patched RTL laid out by the release's own stages in the fixed outline
# and with the release 1.0 floorplan, in a folder of its own. The functional
# patch below did not route at the size that the final change needs (gmp_port
# Layout Runs, section 17).
RELEASE_FLOW_DIR  = build/flow11
RELEASE_RTL_FILES := $(ECO_RTL_FILES)
RELEASE_MAKE      = FLOW_PIN_DEF=$(RELEASE_BASE_FLOW)/final.def $(MAKE) --no-print-directory FLOW_DIR=$(RELEASE_FLOW_DIR) \
                    RTL_FILES="$(RELEASE_RTL_FILES)"

.PHONY: release-1.1-place release-1.1-route release-1.1-finish release-1.1-views

# The pins come from release 1.0's layout, so that build goes first.
release-1.1-place: $(ECO_SOURCE)/patched $(RELEASE_BASE_FILES)
	$(RELEASE_MAKE) flow-place

release-1.1-route: $(ECO_SOURCE)/patched $(RELEASE_BASE_FILES)
	$(RELEASE_MAKE) $(addprefix $(RELEASE_FLOW_DIR)/,final.odb final.def final.v final.spef final_func.sdc final_shift.sdc)

release-1.1-finish: $(ECO_SOURCE)/patched $(RELEASE_BASE_FILES)
	$(RELEASE_MAKE) flow-finish

release-1.1-views: release-1.1-finish
	$(RELEASE_MAKE) views

# ------------------------------------------------------------------------------
# Functional patch
# ------------------------------------------------------------------------------

# The finish below runs the release's stages in a make of its own, whose
# FLOW_DIR is the patch's folder: these rules stay out of that make.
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

$(ECO_FLOW_DIR)/edits.tcl $(ECO_FLOW_DIR)/patch.rpt &: $(ECO_FLOW_DIR)/synth.v $(RELEASE_BASE_FILES) flow/eco_patch.py
	python3 flow/eco_patch.py $(ECO_FLOW_DIR)/synth.v $(RELEASE_BASE_FLOW)/final.v $(RELEASE_BASE_FLOW)/final.def \
	    --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --inserted 'scan_out\[\d+\]' \
	    --solver-dir $(ECO_FLOW_DIR)/proofs --tcl $(ECO_FLOW_DIR)/edits.tcl --report $(ECO_FLOW_DIR)/patch.rpt

eco-patch: $(ECO_FLOW_DIR)/edits.tcl

# New cells placed near their connections with every other cell locked,
# clocked and stitched, repaired, and routed incrementally.
$(ECO_FLOW_DIR)/7_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(ECO_FLOW_DIR)/7_route.odb: $(ECO_FLOW_DIR)/edits.tcl $(RELEASE_BASE_FILES) flow/eco_apply.tcl $(CLOCK_SCRIPTS) \
                             $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON)
	ECO_BASE_DB=$(RELEASE_BASE_FLOW)/final.odb ECO_EDITS=$(ECO_FLOW_DIR)/edits.tcl FLOW_DIR=$(ECO_FLOW_DIR) \
	    $(LAYOUT) flow/eco_apply.tcl > $(ECO_FLOW_DIR)/logs/eco_apply.log 2>&1 \
	    || (tail -20 $(ECO_FLOW_DIR)/logs/eco_apply.log; exit 1)
	@grep '^eco:' $(ECO_FLOW_DIR)/logs/eco_apply.log | grep -v ' ahead of '

eco-route: $(ECO_FLOW_DIR)/7_route.odb

# The release's own stages finish the patched layout: the router's markers,
# fill, extraction, GDS, picture and hand-off views. The patch's folder has no
# global route of its own, and that make takes it as old, so that the routed
# patch is not routed again.
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_FINISH      = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                  -o $(ECO_FLOW_DIR)/6_global_route.odb

eco-finish: $(ECO_FLOW_DIR)/7_route.odb
	$(ECO_FINISH) flow-finish

eco-views: eco-finish
	$(ECO_FINISH) views

endif
