# ------------------------------------------------------------------------------
# metal.mk
# Metal-only change of release 1.3 on release 1.2's routed layout
# ------------------------------------------------------------------------------

.PHONY: metal-change metal-route eco-finish eco-views

# The start is release 1.2's layout, rebuilt from its release commit and
# checked to be layout run 25. The patched RTL is synthesized with release
# 1.2's script (eco.mk); that netlist is the reference for equivalence.
METAL_BASE_FLOW  = $(RELEASE_1_2_FLOW)
METAL_BASE_FILES = $(addprefix $(METAL_BASE_FLOW)/,final.odb final.def final.v)
METAL_DIR        = $(ECO_FLOW_DIR)/metal
METAL_CHANGE     = eco/netlist_change.txt
METAL_FINAL      = $(addprefix $(ECO_FLOW_DIR)/,final.odb final.def final.v final.spef final_func.sdc final_shift.sdc)
METAL_LAYOUT     = FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT)

ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))

# ------------------------------------------------------------------------------
# Netlist change on the spares
# ------------------------------------------------------------------------------

# Each gate and flop of the change takes an unused spare of its kind, and the
# changed layout's registers are proved equal to the new synthesis.
$(METAL_DIR)/edits.tcl $(METAL_DIR)/nets.txt $(METAL_DIR)/change.rpt $(METAL_DIR)/rename.txt &: $(METAL_CHANGE) flow/metal_change.py \
        flow/eco_patch.py $(ECO_FLOW_DIR)/synth.v $(METAL_BASE_FILES) | release-1.2-check
	@mkdir -p $(METAL_DIR) $(ECO_FLOW_DIR)/logs
	python3 flow/metal_change.py $(METAL_CHANGE) $(METAL_BASE_FLOW)/final.v $(METAL_BASE_FLOW)/final.def \
	    $(ECO_FLOW_DIR)/synth.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --proof-dir $(METAL_DIR) \
	    --tcl $(METAL_DIR)/edits.tcl --nets $(METAL_DIR)/nets.txt --report $(METAL_DIR)/change.rpt \
	    --rename $(METAL_DIR)/rename.txt \
	    > $(ECO_FLOW_DIR)/logs/metal_change.log 2>&1 || (tail -5 $(ECO_FLOW_DIR)/logs/metal_change.log; exit 1)
	@sed -n '/^Spares used/,$$p' $(METAL_DIR)/change.rpt

metal-change: $(METAL_DIR)/edits.tcl

# ------------------------------------------------------------------------------
# Rewiring and routing
# ------------------------------------------------------------------------------

# The change's connections on release 1.2's routed database, with the wires
# of the changed nets taken out.
$(ECO_FLOW_DIR)/9_metal_edit.odb $(ECO_FLOW_DIR)/9_metal_edit.def &: private FLOW_THREADS = $(ROUTE_THREADS)
$(ECO_FLOW_DIR)/9_metal_edit.odb $(ECO_FLOW_DIR)/9_metal_edit.def &: $(METAL_DIR)/edits.tcl $(METAL_DIR)/nets.txt \
        $(METAL_BASE_FILES) flow/metal_edit.tcl $(FLOW_COMMON)
	METAL_BASE_DB=$(METAL_BASE_FLOW)/final.odb METAL_EDITS=$(METAL_DIR)/edits.tcl METAL_NETS=$(METAL_DIR)/nets.txt \
	    $(METAL_LAYOUT) flow/metal_edit.tcl > $(ECO_FLOW_DIR)/logs/metal_edit.log 2>&1 \
	    || (tail -20 $(ECO_FLOW_DIR)/logs/metal_edit.log; exit 1)
	@grep '^metal edit:' $(ECO_FLOW_DIR)/logs/metal_edit.log

# The changed nets routed on M2 to M7 in a scratch design that holds every
# other wire, and spliced into the edited DEF.
$(ECO_FLOW_DIR)/10_metal_route.def: private FLOW_THREADS = $(ROUTE_THREADS)
$(ECO_FLOW_DIR)/10_metal_route.def: $(ECO_FLOW_DIR)/9_metal_edit.def $(METAL_DIR)/nets.txt flow/metal_route.tcl \
        flow/metal_splice.py $(FLOW_COMMON)
	METAL_NETS=$(METAL_DIR)/nets.txt $(METAL_LAYOUT) flow/metal_route.tcl > $(ECO_FLOW_DIR)/logs/metal_route.log 2>&1 \
	    || (tail -20 $(ECO_FLOW_DIR)/logs/metal_route.log; exit 1)
	@grep '^metal route:' $(ECO_FLOW_DIR)/logs/metal_route.log
	@test ! -s $(ECO_FLOW_DIR)/metal_route_drc.rpt \
	    || { echo "FAIL  the router left violations in $(ECO_FLOW_DIR)/metal_route_drc.rpt"; exit 1; }
	python3 flow/metal_splice.py $(ECO_FLOW_DIR)/9_metal_edit.def $(ECO_FLOW_DIR)/metal_route_scratch.def \
	    $(METAL_DIR)/nets.txt $@

metal-route: $(ECO_FLOW_DIR)/10_metal_route.def

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Database, DEF, netlist, parasitics and timing of the changed layout, the
# slack of every path through a new net at each corner, and the change
# against release 1.2's DEF.
$(METAL_FINAL) &: private FLOW_THREADS = $(ROUTE_THREADS)
$(METAL_FINAL) &: $(ECO_FLOW_DIR)/10_metal_route.def flow/metal_finish.tcl flow/metal_paths.tcl $(CLOCK_SCRIPTS) \
        flow/typical_corner.tcl flow/report_timing.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON)
	$(METAL_LAYOUT) flow/metal_finish.tcl > $(ECO_FLOW_DIR)/logs/metal_finish.log 2>&1 \
	    || (tail -20 $(ECO_FLOW_DIR)/logs/metal_finish.log; exit 1)
	for corner in slow typical fast; do \
	    REPORT_STAGE=final REPORT_CORNER=$$corner REPORT_PARASITICS=extracted $(METAL_LAYOUT) flow/report_timing.tcl \
	        > $(ECO_FLOW_DIR)/logs/report_timing_final_$$corner.log 2>&1 || exit 1; \
	    REPORT_CORNER=$$corner $(METAL_LAYOUT) flow/metal_paths.tcl > $(ECO_FLOW_DIR)/logs/metal_paths_$$corner.log 2>&1 \
	        || { tail -5 $(ECO_FLOW_DIR)/logs/metal_paths_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    REPORT_STAGE=final REPORT_MODE=$$mode REPORT_PARASITICS=extracted $(METAL_LAYOUT) flow/report_clocks.tcl \
	        > $(ECO_FLOW_DIR)/logs/report_clocks_final_$$mode.log 2>&1 || exit 1; \
	done
	python3 flow/metal_compare.py $(METAL_BASE_FLOW)/final.def $(ECO_FLOW_DIR)/final.def $(METAL_DIR)/nets.txt \
	    > $(METAL_DIR)/compare.rpt || { cat $(METAL_DIR)/compare.rpt; exit 1; }
	@cat $(METAL_DIR)/compare.rpt
	@grep -h 'worst slack' $(ECO_FLOW_DIR)/metal_paths_*.rpt

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def flow/stream_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) STREAM_DEF=$< STREAM_GDS=$@ STREAM_LEFS="$(STREAM_LEFS)" \
	    STREAM_CELL_GDS="$(STREAM_CELLS)" klayout -b -r flow/stream_gds.py > $(ECO_FLOW_DIR)/logs/stream_gds.log 2>&1 \
	    || (tail -20 $(ECO_FLOW_DIR)/logs/stream_gds.log; exit 1)

# The spares that the change uses stand out in the routed picture.
$(ECO_FLOW_DIR)/routed.png: $(ECO_FLOW_DIR)/final.def $(METAL_DIR)/change.rpt flow/metal_picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_CELLS="$$(awk '$$3 ~ /^spare_/ {print $$3}' $(METAL_DIR)/change.rpt)" \
	    QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPEN_TOOL) -gui flow/metal_picture.tcl > $(ECO_FLOW_DIR)/logs/routed_picture.log 2>&1
	@test -s $@ || { echo "FAIL  no picture $@"; exit 1; }

eco-finish: $(METAL_FINAL) $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/routed.png

# The release's rules write the hand-off views of the changed layout; its
# final files count as made, so that they are not laid out again.
eco-views: eco-finish
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    $(addprefix -o ,$(METAL_FINAL) $(ECO_FLOW_DIR)/final.gds) views

endif
