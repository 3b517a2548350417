# ------------------------------------------------------------------------------
# eco_bench.mk
# Patched testbench on the patched and the released RTL
# ------------------------------------------------------------------------------

.PHONY: eco-bench eco-bench-base

ECO_BENCH_DIR  = build/eco_bench
ECO_BENCH_TOML = $(ECO_BENCH_DIR)/eco_bench.toml

# ------------------------------------------------------------------------------
# Patched design
# ------------------------------------------------------------------------------

# The block's sign-off configuration, reading the patched copy's description
$(ECO_BENCH_TOML): $(SIGNOFF_TOML) eco/design.json
	@mkdir -p $(ECO_BENCH_DIR)
	sed 's#^design *= *"[^"]*"#design  = "eco/design.json"#' $(SIGNOFF_TOML) > $@
	grep -q '^design  = "eco/design.json"' $@

# The faults of gmp_port Design Review rows 56 to 58 stay open in release 1.3,
# so their runs fail here and the verdict is FAIL.
eco-bench: $(ECO_SOURCE)/patched $(ECO_BENCH_TOML)
	signoff run $(ECO_BENCH_TOML) --only design,bench -j 4 --out $(SIGNOFF_OUT)/eco_bench

# ------------------------------------------------------------------------------
# Patched bench on the released RTL
# ------------------------------------------------------------------------------

# The released RTL of rtl/ with the patched bench and model. The run of the
# faults mended in release 1.3 must fail, and so must the runs of the faults
# left open. Every other run must pass, reset_loss included, since both
# releases mask a side's events alike around its reset.
ECO_BENCH_BASE_DIR  = build/eco_bench_base
ECO_BENCH_BASE_JSON = $(ECO_BENCH_BASE_DIR)/design.json
ECO_BENCH_BASE_TOML = $(ECO_BENCH_BASE_DIR)/eco_bench_base.toml
ECO_BENCH_BASE_OUT  = $(SIGNOFF_OUT)/eco_bench_base
ECO_BENCH_BASE_FAIL = test=identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs \
                      test=held_cnd_freeze test=rx_jc_map_change test=back_to_back_commit

$(ECO_BENCH_BASE_JSON): eco/design.json
	@mkdir -p $(ECO_BENCH_BASE_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [f.replace("build/eco/source/", "", 1) for f in d["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

$(ECO_BENCH_BASE_TOML): $(SIGNOFF_TOML) $(ECO_BENCH_BASE_JSON)
	sed 's#^design *= *"[^"]*"#design  = "$(ECO_BENCH_BASE_JSON)"#' $(SIGNOFF_TOML) > $@
	grep -q '^design  = "$(ECO_BENCH_BASE_JSON)"' $@

eco-bench-base: $(ECO_SOURCE)/patched $(ECO_BENCH_BASE_TOML)
	-signoff run $(ECO_BENCH_BASE_TOML) --only design,bench -j 4 --out $(ECO_BENCH_BASE_OUT)
	flow/eco_bench_outcome.sh $(ECO_BENCH_BASE_OUT)/bench $(ECO_BENCH_BASE_DIR)/outcome.txt \
	    eco/design.json $(ECO_BENCH_BASE_FAIL)
