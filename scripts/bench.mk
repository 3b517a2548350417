# ------------------------------------------------------------------------------
# bench.mk
# Testbench on two slices and on release 2.0's RTL
# ------------------------------------------------------------------------------

.PHONY: bench-two-slices bench-release-2.0

# ------------------------------------------------------------------------------
# Two slices
# ------------------------------------------------------------------------------

# The bench is built unoptimized, as the scan shift simulation is, because
# the optimized C++ build takes longer than the run. The identity run reads
# the slice count, so only the run of the late starts goes on two slices.
BENCH_TWO_DIR     ?= build/bench_two_slices
BENCH_TWO_TIMEOUT ?= 1800
BENCH_TWO_ARGS     = +verilator+seed+1 +test=late_start_cm +late_after=1 +period_ns=0.7092
BENCH_TWO_BUILD    = verilator --binary --timing -j 4 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
                     --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
                     +define+GMP_SLICES=2 --top-module gmp_port_tb
BENCH_SOURCES      = python3 -c 'import json; d = json.load(open("design.json")); \
                     print(" ".join([m["model"] for m in d["macros"]] + d["files"] + d["bench"]["files"]))'

# Build in the tree of the first argument, log in the folder of the second
define bench_two_slices
rm -rf $(2) && mkdir -p $(2)
cd $(1) && $(BENCH_TWO_BUILD) -Mdir $(abspath $(2))/obj -o bench $$($(BENCH_SOURCES)) > $(abspath $(2))/build.log 2>&1 \
    || { tail -20 $(abspath $(2))/build.log; echo "FAIL  two-slice bench of $(1) did not build"; exit 1; }
cd $(1) && timeout $(BENCH_TWO_TIMEOUT) $(abspath $(2))/obj/bench $(BENCH_TWO_ARGS) > $(abspath $(2))/late_start_cm.log 2>&1 \
    || echo "two-slice run of $(1) ended with exit status $$?"
endef

# Verdict of a two-slice run against PASS or FAIL
define two_slices_verdict
log=$(1)/late_start_cm.log; \
if [ ! -f $$log ]; then \
    echo "FAIL  two slices: no log $$log"; false; \
elif grep -q '^BENCH FAIL [1-9]' $$log; then \
    grep -h '^BENCH FAIL' $$log; test $(2) = FAIL; \
elif grep -q '^BENCH PASS$$' $$log; then \
    echo "BENCH PASS"; test $(2) = PASS; \
else \
    echo "FAIL  two slices: no verdict in $$log"; tail -3 $$log; false; \
fi
endef

bench-two-slices:
	$(call bench_two_slices,$(CURDIR),$(BENCH_TWO_DIR))
	@grep -h '^BENCH late_start_cm' $(BENCH_TWO_DIR)/late_start_cm.log || true
	@$(call two_slices_verdict,$(BENCH_TWO_DIR),PASS) \
	    && echo "PASS  late_start_cm on two slices" \
	    || { echo "FAIL  late_start_cm on two slices must pass"; exit 1; }

# ------------------------------------------------------------------------------
# Release 2.0
# ------------------------------------------------------------------------------

# This bench on release 2.0's RTL, taken from its release commit. The run
# that ends with the late starts and the identity run must fail, and every
# other run must pass.
# Then the late start run must fail on two slices too, with the slice count
# of the copied package set to 2.
BENCH_2_0_DIR   ?= build/bench_release_2_0
BENCH_2_0_FAILS  = test=drift+late_start_cm test=identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs+reset_loss

bench-release-2.0: $(RELEASE_2_0_DIR)/commit
	rm -rf $(BENCH_2_0_DIR) && mkdir -p $(BENCH_2_0_DIR)
	git ls-files | tar -cf - -T - | tar -xf - -C $(BENCH_2_0_DIR)
	rm -rf $(BENCH_2_0_DIR)/rtl && git archive $$(cat $<) rtl | tar -xf - -C $(BENCH_2_0_DIR)
	cd $(BENCH_2_0_DIR) && signoff run signoff/gmp_port.toml -j $(SIGNOFF_JOBS) --only design,bench --out build/bench \
	    > bench.log 2>&1 || true
	@status=0; \
	scripts/bench_outcome.sh $(BENCH_2_0_DIR)/build/bench/bench $(BENCH_2_0_DIR)/outcome.txt design.json \
	    $(BENCH_2_0_FAILS) || status=1; \
	sed -i 's/^\( *localparam int SLICES *= *\)4;/\12;/' $(BENCH_2_0_DIR)/rtl/gmp_pkg.sv; \
	grep -q '^ *localparam int SLICES *= *2;' $(BENCH_2_0_DIR)/rtl/gmp_pkg.sv \
	    || { echo "FAIL  release 2.0: no slice count of 4 in its package"; status=1; }; \
	$(MAKE) --no-print-directory bench-release-2.0-two || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS  release 2.0: exactly the expected runs fail"; \
	else echo "FAIL  release 2.0: the runs differ from the expected outcome"; fi; \
	exit $$status

.PHONY: bench-release-2.0-two

bench-release-2.0-two:
	$(call bench_two_slices,$(BENCH_2_0_DIR),$(BENCH_2_0_DIR)/build/bench_two_slices)
	@$(call two_slices_verdict,$(BENCH_2_0_DIR)/build/bench_two_slices,FAIL) \
	    && echo "PASS  late_start_cm fails on release 2.0 with two slices" \
	    || { echo "FAIL  late_start_cm on release 2.0 with two slices must fail"; exit 1; }
