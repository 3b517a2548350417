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
-include scripts/checks.mk

.PHONY: all lint docs bench mutants coverage ci ci-equivalence equivalence signoff

all: flow-place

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

# ------------------------------------------------------------------------------
# Equivalence of the last netlist of the flow
# ------------------------------------------------------------------------------

$(FLOW_DIR)/placed.v: $(FLOW_DIR)/4_place.odb flow/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ $(LAYOUT) flow/write_netlist.tcl > $(FLOW_DIR)/logs/write_netlist.log 2>&1

equivalence: $(FLOW_DIR)/placed.v
	$(EQUIVALENCE) $(FLOW_DIR)/placed.v $(FLOW_DIR)/hints build/equivalence

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# A project check that fails stops the run unless signoff/pending lists its key.
ci: lint docs bench flow-place flow-check flow-early ci-equivalence

ci-equivalence:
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

signoff: flow-finish
	signoff run $(SIGNOFF_TOML) --out $(SIGNOFF_OUT)/$(DESIGN_TOP)
	$(MAKE) check-own
