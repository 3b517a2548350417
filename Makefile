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
-include scripts/checks.mk
include scripts/bench.mk

.PHONY: all lint docs bench mutants coverage drift-long ci ci-function ci-layout ci-route ci-equivalence equivalence signoff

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

ci-function: lint docs
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
	$(MAKE) --no-print-directory bench-two-slices
	$(MAKE) --no-print-directory bench-release-2.0

# The full-size layout through detailed routing and extraction, and release
# 2.0's layout rebuilt from its commit for the frozen check.
ci-layout: flow-place flow-check flow-early release-2.0-check ci-route ci-equivalence

# The sign-off command judges the routed layout: legal macros and cells,
# connected supplies, routed nets without DRC violations, constraints that
# match, slack in both modes at every corner, and release 2.0's ports, pins,
# pin order and outline kept.
CI_LAYOUT_CHECKS = placement,macros,grid,routing,sdc,constrained,exceptions,slack,frozen

ci-route: $(FINAL_FILES) release-2.0-check
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) --only $(CI_LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout
	$(MAKE) --no-print-directory check-floorplan-kept

ci-equivalence: $(FINAL_FILES)
	@if $(MAKE) --no-print-directory equivalence EQUIV_WALL=$(CI_EQUIV_WALL); then \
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

# Release 2.0's layout rebuilt from its commit and checked to be layout run
# 32, which the frozen check compares against, and this layout's views. The
# late-start run then goes on two slices, and the bench runs on release 2.0's
# and release 1.3's RTL, where exactly the runs of the faults that each later
# release mends must fail.
signoff: release-2.0-check views
	status=0; \
	signoff run $(SIGNOFF_TOML) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN_TOP) || status=1; \
	$(MAKE) --no-print-directory check-own CHECK_SPEF=build/checks/final.spef || status=1; \
	$(MAKE) --no-print-directory bench-two-slices || status=1; \
	$(MAKE) --no-print-directory bench-release-2.0 || status=1; \
	$(MAKE) --no-print-directory bench-release-1.3 || status=1; \
	exit $$status
