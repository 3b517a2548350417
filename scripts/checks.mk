# ------------------------------------------------------------------------------
# checks.mk
# Project checks of the targets that sign-off leaves out
# ------------------------------------------------------------------------------

CHECK_LAYOUT   ?= $(FLOW_DIR)/final.def
CHECK_SPEF     ?=
CHECK_DIR      ?= build/checks
CHECK_MODES    ?= func shift
CHECK_CORNERS  ?= ss tt ff
CHECK_JOBS     ?= 3
CHECK_TIMEOUT  ?= 7200
SCAN_TIMEOUT   ?= 14400

CHECK_SESSIONS  = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
CHECK_RUN       = CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF) FLOW_DIR=$(FLOW_DIR) \
                  timeout $(CHECK_TIMEOUT) env $(READ_LAYOUT)

# Netlist simulation of the scan chains, two-state from random register values.
# The C++ is built unoptimized and in small files: at full size that took 20
# minutes, where the default build had not ended after an hour.
SCAN_DIR        = $(CHECK_DIR)/scan_shift
SCAN_SIMULATOR  = verilator --binary --timing -j $(FLOW_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                  --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 20000 \
                  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
                  -I$(CURDIR)/scripts --top-module scan_shift_bench

FOUR_STATE_BENCH ?= tests/four_state_tb.sv
FOUR_STATE_FILES = $(RTL_FILES) models/fakeregfile_128x64.sv models/fakeram7_128x64.sv $(FOUR_STATE_BENCH)
DECISION_RTL     ?= rtl/cm_decision.sv

# The synthesized netlist is read before scan insertion, because the chains
# would make every register a reader of the one before it.
UNREAD_NETLIST  ?= $(FLOW_DIR)/synth.v
UNREAD_LIBERTY   = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*) \
                   $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
UNREAD_ALLOWED   =
UNREAD_CHECK     = python3 scripts/unread_registers.py $(addprefix --allow ,$(UNREAD_ALLOWED))

# The abstract is judged against the kit's spacing rules for its supply
# straps.
CHECK_ABSTRACT ?= $(HANDOFF_DIR)/$(DESIGN_TOP).lef
TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Spare cells of the layout. SPARE_BASE names the DEF of the release that
# placed them, for a metal-only change made on it.
SPARE_BASE      ?=
SPARE_REPORT     = python3 scripts/spare_report.py $(addprefix --lef ,$(STREAM_LEFS))

# Macro places and supply grid are those of the released layout that the
# frozen check starts from.
FLOORPLAN_BASE  ?= $(RELEASE_2_0_FLOW)/final.def

.PHONY: check-own check-own-faults check-bench-faults check-layout-def check-extract check-clock-tree check-hold-share check-vt-share check-utilization \
        check-hold-report check-scan-shift check-four-state check-decision-latency check-unread-registers check-abstract \
        check-spares check-floorplan-kept congestion-spares

check-own: check-utilization check-hold-share check-vt-share check-clock-tree check-hold-report \
           check-scan-shift check-four-state check-decision-latency check-unread-registers check-abstract check-spares \
           check-floorplan-kept

# ------------------------------------------------------------------------------
# Layout databases
# ------------------------------------------------------------------------------

# The flow's databases open in the layout tool alone, so the checks read a DEF
# written from them: make check-layout-def CHECK_DB=build/flow/5_cts.odb gives
# build/checks/5_cts.def. The database is named, not a prerequisite, so that no
# rule of the flow runs here.
check-layout-def:
	@test -f "$(CHECK_DB)" || { echo "FAIL  missing input $(CHECK_DB)"; exit 2; }
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DB=$(CHECK_DB) LAYOUT_DEF=$(CHECK_DIR)/$(basename $(notdir $(CHECK_DB))).def $(LAYOUT) scripts/layout_def.tcl \
	    > $(CHECK_DIR)/$(basename $(notdir $(CHECK_DB))).def.log 2>&1 \
	    || (tail -20 $(CHECK_DIR)/$(basename $(notdir $(CHECK_DB))).def.log; exit 1)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes only with exit status 0 and its own PASS line. Each verdict line
# goes out under the name of its run.
define show_verdict
grep -E '^(PASS|FAIL|info|gmp_port_own:)' $(1) | sed "s/^/$(2) /"; \
if [ $$status -eq 124 ]; then echo "$(2) FAIL  timed out: $(1)"; fi; \
if [ $$status -eq 0 ] && ! grep -q '^$(3): PASS' $(1); then echo "$(2) FAIL  no verdict in $(1)"; status=1; fi; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then echo "$(2) FAIL  exit status $$status: $(1)"; tail -3 $(1); fi
endef

define run_check
@mkdir -p $(CHECK_DIR); \
{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
$(call show_verdict,$(CHECK_DIR)/$(1).log,$(1),$(1)); \
exit $$status
endef

# One session for each mode and corner, CHECK_JOBS at a time.
define run_sessions
@mkdir -p $(CHECK_DIR)/$(1); \
echo $(CHECK_SESSIONS) | tr ' ' '\n' | xargs -P $(CHECK_JOBS) -I{} sh -c \
    'CHECK_MODE=$${0%_*} CHECK_CORNER=$${0#*_} HOLD_REPORT=$(CHECK_DIR)/$(1)/$$0.rpt \
     $(CHECK_RUN) scripts/$(1).tcl > $(CHECK_DIR)/$(1)/$$0.log 2>&1' {}; \
overall=$$?; \
for session in $(CHECK_SESSIONS); do \
    status=0; grep -q '^$(1): PASS' $(CHECK_DIR)/$(1)/$$session.log || status=1; \
    $(call show_verdict,$(CHECK_DIR)/$(1)/$$session.log,$(1) $$session,$(1)); \
    if [ $$status -ne 0 ]; then overall=1; fi; \
done
endef

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-utilization:
	$(call run_check,utilization,$(CHECK_RUN) scripts/utilization.tcl)

check-hold-share:
	$(call run_check,hold_share,$(CHECK_RUN) scripts/hold_share.tcl)

check-vt-share:
	$(call run_check,vt_share,$(CHECK_RUN) scripts/vt_share.tcl)

# A routed layout is timed on its SPEF, CHECK_SPEF, which check-extract writes.
check-extract:
	@test -n "$(CHECK_SPEF)" || { echo "FAIL  CHECK_SPEF is not set"; exit 2; }
	$(call run_check,extract,$(CHECK_RUN) scripts/extract.tcl)

check-clock-tree: $(if $(CHECK_SPEF),check-extract)
	$(call run_sessions,clock_tree); \
	exit $$overall

# The hold report reads any routed layout, a DEF in CHECK_LAYOUT with its SPEF
# in CHECK_SPEF. CHECK_EXTRACT=0 takes that SPEF as it is, where it comes
# from the same layout, in place of a fresh extraction into it.
CHECK_EXTRACT  ?= 1

check-hold-report: $(if $(and $(CHECK_SPEF),$(filter 1,$(CHECK_EXTRACT))),check-extract)
	$(call run_sessions,hold_report); \
	for session in $(CHECK_SESSIONS); do \
	    cat $(CHECK_DIR)/hold_report/$$session.rpt 2>/dev/null || echo "Hold slack, $$session: no report"; echo; \
	done > $(CHECK_DIR)/hold_by_pair_macro.rpt; \
	echo "report $(CHECK_DIR)/hold_by_pair_macro.rpt"; \
	exit $$overall

check-scan-shift:
	$(call run_check,scan_shift,SCAN_DIR=$(SCAN_DIR) $(CHECK_RUN) scripts/scan_shift.tcl \
	    && timeout $(SCAN_TIMEOUT) $(SCAN_SIMULATOR) -Mdir $(SCAN_DIR)/obj -o scan_shift -f $(SCAN_DIR)/files.f \
	    && timeout $(SCAN_TIMEOUT) $(SCAN_DIR)/obj/scan_shift +verilator+rand+reset+2)

check-four-state:
	$(call run_check,four_state,timeout $(CHECK_TIMEOUT) $(FOUR_STATE_SIMULATION) \
	    --top four_state_tb $(FOUR_STATE_FILES))

check-decision-latency:
	$(call run_check,decision_latency,python3 scripts/decision_latency.py $(DECISION_RTL))

check-unread-registers:
	$(call run_check,unread_registers,$(UNREAD_CHECK) $(UNREAD_NETLIST) $(UNREAD_LIBERTY))

check-abstract:
	$(call run_check,abstract,python3 scripts/check_abstract.py $(CHECK_ABSTRACT) $(TECH_LEF))

check-spares:
	$(call run_check,spare_report,$(SPARE_REPORT) $(CHECK_LAYOUT) $(if $(SPARE_BASE),--base $(SPARE_BASE)))

check-floorplan-kept: $(FLOORPLAN_BASE)
	$(call run_check,floorplan_kept,python3 scripts/check_floorplan_kept.py $(FLOORPLAN_BASE) $(FLOW_DIR)/final.def)

# ------------------------------------------------------------------------------
# Congestion of the spare placement
# ------------------------------------------------------------------------------

# Global-route congestion maps of release 1.1's placement and of the placement
# with spares, before the clock tree, over the die, the read pointer squares
# of the spare stage and a box around each group. A report, not a check.
CONGESTION_DIR  = $(CHECK_DIR)/congestion
CONGESTION_BASE = $(RELEASE_1_1_FLOW)/placed.def
CONGESTION_MAP  = FLOW_DIR=$(CONGESTION_DIR) QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) $(OPEN_TOOL) -gui

congestion-spares: $(FLOW_DIR)/spares.def $(RELEASE_1_1_FILES)
	@mkdir -p $(CONGESTION_DIR)
	CONGESTION_DEF=$(CONGESTION_BASE) CONGESTION_MAP=$(CONGESTION_DIR)/base.csv $(CONGESTION_MAP) \
	    scripts/congestion_map.tcl > $(CONGESTION_DIR)/base.log 2>&1
	CONGESTION_DEF=$(FLOW_DIR)/spares.def CONGESTION_MAP=$(CONGESTION_DIR)/spares.csv $(CONGESTION_MAP) \
	    scripts/congestion_map.tcl > $(CONGESTION_DIR)/spares.log 2>&1
	python3 scripts/congestion_compare.py $(CONGESTION_DIR)/base.csv $(CONGESTION_DIR)/spares.csv $(FLOW_DIR)/spares.def \
	    --area $$(sed -n 's/^Read pointers .* x \([0-9.]*\) to \([0-9.]*\) um, y \([0-9.]*\) to \([0-9.]*\) um.*/\1 \3 \2 \4/p' \
	    $(FLOW_DIR)/spares.rpt) > $(CONGESTION_DIR)/congestion.rpt
	@cat $(CONGESTION_DIR)/congestion.rpt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each check runs on an input that it must reject, and must give the reason
# named here: the bad figure, a missing input or tool, or a time limit.
define expect_failure
@mkdir -p $(CHECK_DIR)/faults; \
if { $(2); } > $(CHECK_DIR)/faults/$(1).log 2>&1; then \
    echo "FAIL  $(1): the bad input passed"; exit 1; \
elif ! grep -q '$(3)' $(CHECK_DIR)/faults/$(1).log; then \
    echo "FAIL  $(1): failed without '$(3)'"; tail -5 $(CHECK_DIR)/faults/$(1).log; exit 1; \
else \
    echo "PASS  $(1) rejected: $$(grep -m1 '$(3)' $(CHECK_DIR)/faults/$(1).log)"; \
fi
endef

FAULT_RUN = FLOW_DIR=$(FLOW_DIR) timeout $(CHECK_TIMEOUT) env $(READ_LAYOUT)

check-own-faults: check-bench-faults
	$(call expect_failure,missing_layout,CHECK_LAYOUT=tests/cases/missing.def $(FAULT_RUN) scripts/hold_share.tcl,missing input)
	$(call expect_failure,missing_tool,$(MAKE) --no-print-directory check-hold-share CHECK_DIR=$(CHECK_DIR)/faults \
	    CHECK_LAYOUT=tests/cases/slvt_heavy.def OPEN_TOOL=$(CHECK_DIR)/no_such_tool,exit status 127)
	$(call expect_failure,time_limit,$(MAKE) --no-print-directory check-hold-share CHECK_DIR=$(CHECK_DIR)/faults \
	    CHECK_LAYOUT=tests/cases/slvt_heavy.def CHECK_TIMEOUT=0.1,timed out)
	$(call expect_failure,hold_share,CHECK_LAYOUT=tests/cases/hold_heavy.def $(FAULT_RUN) scripts/hold_share.tcl,gmp_port_own:hold_buffer_share)
	$(call expect_failure,vt_share,CHECK_LAYOUT=tests/cases/slvt_heavy.def $(FAULT_RUN) scripts/vt_share.tcl,gmp_port_own:slvt_share)
	$(call expect_failure,floorplan,CHECK_DEF=tests/cases/moved_outline.def $(FAULT_RUN) scripts/check_floorplan.tcl,FAIL  core)
	$(call expect_failure,utilization,CHECK_LAYOUT=tests/cases/crowded_channel.def $(FAULT_RUN) scripts/utilization.tcl,gmp_port_own:utilization_channels)
	$(call expect_failure,clock_tree,CHECK_LAYOUT=tests/cases/skewed_clock.def CHECK_SDC=tests/cases/skewed_clock.sdc \
	    CHECK_CLOCKS=clk_tx CHECK_MODE=func CHECK_CORNER=ss $(FAULT_RUN) scripts/clock_tree.tcl,gmp_port_own:skew_clk_tx)
	$(call expect_failure,hold_report,CHECK_LAYOUT=tests/cases/skewed_clock.def CHECK_SDC=tests/cases/skewed_clock.sdc \
	    CHECK_MACROS=1 CHECK_MODE=func CHECK_CORNER=ff HOLD_REPORT=$(CHECK_DIR)/faults/hold_report.rpt \
	    $(FAULT_RUN) scripts/hold_report.tcl,gmp_port_own:hold_func_ff)
	$(call expect_failure,scan_shift,CHECK_LAYOUT=tests/cases/broken_chain.def SCAN_DIR=$(CHECK_DIR)/faults/scan_shift \
	    SCAN_CHAINS=2 $(FAULT_RUN) scripts/scan_shift.tcl \
	    && $(SCAN_SIMULATOR) -Mdir $(CHECK_DIR)/faults/scan_shift/obj -o scan_shift -f $(CHECK_DIR)/faults/scan_shift/files.f \
	    && $(CHECK_DIR)/faults/scan_shift/obj/scan_shift +verilator+rand+reset+2,gmp_port_own:scan_shift_chain1)
	$(call expect_failure,four_state,$(FOUR_STATE_SIMULATION) --top four_state_tb tests/cases/unreset_valid.sv \
	    tests/four_state_tb.sv,gmp_port_own:four_state)
	$(call expect_failure,handoff_sdc,rm -rf $(CHECK_DIR)/faults/handoff && mkdir -p $(CHECK_DIR)/faults/flow \
	    && cp constraints/gmp_port_func.sdc $(CHECK_DIR)/faults/flow/final_func.sdc \
	    && $(MAKE) --no-print-directory $(CHECK_DIR)/faults/handoff/gmp_port_func.sdc FLOW_DIR=$(CHECK_DIR)/faults/flow \
	    HANDOFF_DIR=$(CHECK_DIR)/faults/handoff -o $(CHECK_DIR)/faults/flow/final_func.sdc,sources another file)
	$(call expect_failure,decision_latency,python3 scripts/decision_latency.py tests/cases/decision_unbounded.sv,gmp_port_own:decision_latency)
	$(call expect_failure,unread_registers,$(UNREAD_CHECK) tests/cases/unread_registers.v $(UNREAD_LIBERTY),gmp_port_own:unread_registers)
	$(call expect_failure,abstract,python3 scripts/check_abstract.py tests/cases/blocked_column.lef $(TECH_LEF),gmp_port_own:abstract_column_overlaps)
	$(call expect_failure,abstract_unparsed,python3 scripts/check_abstract.py tests/cases/truncated_abstract.lef $(TECH_LEF),ends inside a statement)
	$(call expect_failure,liberty_name,CHECK_LIBERTY=tests/cases/wrong_library.lib CHECK_LIBRARY=gmp_port_shift_slow \
	    $(FAULT_RUN) scripts/check_liberty.tcl,FAIL  library gmp_port_slow)
	$(call expect_failure,spare_missing,$(SPARE_REPORT) tests/cases/missing.def,missing input)
	$(call expect_failure,spare_reach,$(SPARE_REPORT) tests/cases/spare_far_nand.def,gmp_port_own:spare_distance_nand2)
	$(call expect_failure,spare_eco_moved,$(SPARE_REPORT) tests/cases/spare_eco_moved.def \
	    --base tests/cases/spare_eco_base.def,gmp_port_own:spare_eco_unchanged.*nor2_0 .moved)
	$(call expect_failure,spare_eco_untied,$(SPARE_REPORT) tests/cases/spare_eco_untied.def \
	    --base tests/cases/spare_eco_base.def,gmp_port_own:spare_eco_unchanged.*xor2_0 .untied)
	$(call expect_failure,release_base,python3 scripts/check_release_base.py tests/cases/release_2_0_wrong.expected \
	    $(RELEASE_2_0_FLOW)/final.def $(RELEASE_2_0_FLOW)/final_slack.rpt,not layout run 32)
	$(call expect_failure,bench_outcome,scripts/bench_outcome.sh $(BENCH_1_3_DIR)/build/bench/bench \
	    $(CHECK_DIR)/faults/bench_outcome.txt design.json test=held_cnd_freeze,mismatches [1-9])
	$(call expect_failure,floorplan_kept,mkdir -p $(CHECK_DIR)/faults/floorplan \
	    && sed 's/^\(    - u_receive_side.rx_state0.u_macro .* . \)23436 /\123490 /' $(FLOW_DIR)/final.def \
	    > $(CHECK_DIR)/faults/floorplan/moved.def \
	    && python3 scripts/check_floorplan_kept.py $(FLOORPLAN_BASE) $(CHECK_DIR)/faults/floorplan/moved.def,FAIL  macro)

# Bench cases: the patch goes onto a copy of the sources, where the bench
# must fail with the named message. toggle_hold_removed lets
# every lock-loss event through to its toggle, which the hold assertion of
# the RTL must catch (gmp_port Design Review, row 60). startup_flag_kept takes out the clear of
# the freeze flag at a restart and a receive reset (gmp_port Design Review,
# row 43). startup_gap_unallowed takes the allowance of a receive gap out of
# the first-word check, which shows that the catch-up after the gap moves the
# first word sent beyond 8 to 12 words (row 42).
BENCH_CASE_DIR = $(CURDIR)/$(CHECK_DIR)/faults/bench
BENCH_CASE     = sh -c 'dir=$(BENCH_CASE_DIR)/$$0; rm -rf $$dir && mkdir -p $$dir \
                 && git ls-files | tar -cf - -T - | tar -xf - -C $$dir \
                 && patch -s -d $$dir -p1 < tests/cases/$$0.patch \
                 && cd $$dir && signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) --only design,bench --out build/bench; \
                 status=$$?; grep -h "^BENCH ERROR" $$dir/build/bench/bench/run.*.log; exit $$status'

check-bench-faults:
	$(call expect_failure,toggle_hold_removed,$(BENCH_CASE) toggle_hold_removed,lock_lost_held)
	$(call expect_failure,startup_flag_kept,$(BENCH_CASE) startup_flag_kept,returned after a freeze: OVERFLOWS)
	$(call expect_failure,startup_gap_unallowed,$(BENCH_CASE) startup_gap_unallowed,first after its restart)
