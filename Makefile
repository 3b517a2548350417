# ------------------------------------------------------------------------------
# Makefile
# Build, checks and sign-off of the GMP port
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
DESIGN_TOP    = gmp_port
SIGNOFF_TOML  = signoff/$(DESIGN_TOP).toml
SIGNOFF_OUT   = build/signoff

include tools/tools.mk
include flow/flow.mk
include flow/releases.mk
include flow/eco.mk
include flow/metal.mk
include flow/eco_bench.mk
-include scripts/checks.mk

.PHONY: all lint docs bench mutants coverage drift-long ci ci-function ci-layout ci-placed ci-route ci-equivalence equivalence signoff

all: flow-finish

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM scripts/lint_waivers.vlt --top-module $(DESIGN_TOP) $(RTL_FILES) models/*.sv

docs:
	@mkdir -p build/docs
	for file in README.rst doc/*.rst runs/runs.rst tools/README.rst; do \
	    python3 -m docutils --halt=warning $$file build/docs/$$(basename $$file .rst).html || exit 1; \
	done

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_TOML) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_TOML) --only coverage --out $(SIGNOFF_OUT)/coverage

# Pass-through drift at 100 ppm over about 190 multiframes, outside CI.
BENCH_FILES = model/gmp_model_pkg.sv tb/gmp_bench_pkg.sv tb/gmp_axi_master.sv tb/gmp_rx_driver.sv \
              tb/gmp_tx_monitor.sv tb/gmp_port_tb.sv

drift-long:
	$(FOUR_STATE_SIMULATION) --timescale 1ns/1fs --top gmp_port_tb models/fakeregfile_128x64.sv \
	    models/fakeram7_128x64.sv $(RTL_FILES) $(BENCH_FILES) \
	    +test=drift +drift_ppm=100 +period_ns=0.7092

# ------------------------------------------------------------------------------
# Equivalence of the last netlist of the flow
# ------------------------------------------------------------------------------

$(FLOW_DIR)/placed.v: $(FLOW_DIR)/4_place.odb flow/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ $(LAYOUT) flow/write_netlist.tcl > $(FLOW_DIR)/logs/write_netlist.log 2>&1

EQUIV_NETLIST ?= $(FLOW_DIR)/final.v
EQUIV_HINTS   ?= $(FLOW_DIR)/hints
EQUIV_DESIGN  ?= design.json
EQUIV_RENAME  ?=

equivalence: $(EQUIV_NETLIST)
	$(EQUIVALENCE) $(EQUIV_NETLIST) $(EQUIV_HINTS) build/equivalence

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Function and layout run side by side, two recipes at a time. The layout
# goes through detailed routing and extraction. A check that fails stops the
# run unless signoff/pending lists it.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

# Each sign-off run of CI takes four cores, so that both chains fit beside
# each other in memory.
SIGNOFF_JOBS = 4

# The function checks read the patched copy of the sources. The runs of the
# faults that release 1.3 leaves open fail, and signoff/pending lists them;
# coverage and mutants are measured on the other runs.
ci-function: lint docs eco-source
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
	$(MAKE) --no-print-directory check-coverage-passing

# Release 1.2's layout rebuilt from its commit, its placement held to the
# floorplan and scan targets and to the sign-off command's early checks, and
# the metal-only change on it through routing, extraction and GDS.
ci-layout: release-1.2-check ci-placed eco-finish ci-route ci-equivalence

ci-placed: release-1.2-check
	$(MAKE) --no-print-directory FLOW_DIR=$(RELEASE_1_2_FLOW) -o $(RELEASE_1_2_FLOW)/spares.def flow-check flow-early

# The sign-off command judges the routed layout: legal macros and cells,
# connected supplies, routed nets without DRC violations, constraints that
# match, slack in both modes at every corner, and release 1.2's base layers,
# clock tree, pins and outline kept.
CI_LAYOUT_CHECKS = placement,macros,grid,routing,sdc,constrained,exceptions,slack,frozen

ci-route: eco-finish
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) --only $(CI_LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout

ci-equivalence: eco-finish
	@if $(MAKE) --no-print-directory equivalence EQUIV_WALL=$(CI_EQUIV_WALL) EQUIV_NETLIST=$(ECO_FLOW_DIR)/final.v \
	        EQUIV_HINTS=$(ECO_FLOW_DIR)/hints EQUIV_DESIGN=eco/design.json EQUIV_RENAME=$(METAL_DIR)/rename.txt; then \
	    echo "equivalence: PASS"; \
	elif grep -q '^equivalence ' signoff/pending; then \
	    echo "equivalence: FAIL, listed in signoff/pending"; \
	else \
	    exit 1; \
	fi

CI_EQUIV_WALL = 1200

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every check of the sign-off command, then the project's own on the routed
# layout, which it times on a fresh extraction. Both run before the verdict.
# SIGNOFF_FLAGS passes --record after a change that moves the figures.
SIGNOFF_FLAGS ?=

# Release 1.3: release 1.2's layout rebuilt from its commit and checked to be
# layout run 25, which the frozen check compares against; the metal-only
# change on it, its views, and the project's checks on the changed layout,
# the spare report in its ECO mode against release 1.2's spares among them.
METAL_CHECKS = FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) SPARE_BASE=$(RELEASE_1_2_FLOW)/final.def \
               UNREAD_NETLIST=$(ECO_FLOW_DIR)/synth.v DECISION_RTL=$(ECO_SOURCE)/rtl/cm_decision.sv \
               FOUR_STATE_FILES="$(ECO_RTL_FILES) models/fakeregfile_128x64.sv models/fakeram7_128x64.sv \
               $(ECO_SOURCE)/tests/four_state_tb.sv"

signoff: release-1.2-check eco-views
	status=0; \
	signoff run $(SIGNOFF_TOML) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN_TOP) || status=1; \
	$(MAKE) --no-print-directory check-own $(METAL_CHECKS) CHECK_SPEF=build/checks/final.spef || status=1; \
	exit $$status
