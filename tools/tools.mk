# ------------------------------------------------------------------------------
# tools.mk
# Tool commands of the build, one variable a step
# ------------------------------------------------------------------------------

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS  ?= 4

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTH_TOOL     = gatesyn
LAYOUT_TOOL    = laypnr
SIM_TOOL       = poppy
EQUIV_TOOL     = eqcheck
OPEN_TOOL      = openroad

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Synthesis: design top, output folder, constraints and sources from the
# caller, as SYNTH_TOP, SYNTH_DIR, SYNTH_SDC and SYNTH_RTL.
SYNTHESIZE = DESIGN_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) \
             SYNTH_RTL="$(SYNTH_RTL)" PLATFORM_DIR=$(PLATFORM_DIR) \
             SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH_TOOL) tools/synthesis.tcl

# Layout stage: an OpenROAD Tcl script, with the stage folder in FLOW_DIR.
LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit

# Hook with the tool's own options for extraction of the routed layout.
export FLOW_EXTRACT_HOOK = tools/extraction_hook.tcl

# Pictures and plain reads of a DEF.
READ_LAYOUT = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) $(OPEN_TOOL) -exit

# Equivalence of a netlist against the RTL: netlist, hints folder, work folder.
EQUIVALENCE = PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_THREADS=$(FLOW_THREADS) EQUIV_WALL=$(EQUIV_WALL) EQUIV_DESIGN=$(EQUIV_DESIGN) \
              EQUIV_RENAME=$(EQUIV_RENAME) \
              tools/equivalence.sh

# Four-state simulation of a bench: top and sources follow. It exits with 1 on
# an error or a failed assertion.
FOUR_STATE_SIMULATION = $(SIM_TOOL) sim --seed 1
