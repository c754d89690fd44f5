# ----------------------------------------------------------------
# b1_tests.mk    Checks of the B1 testbench cases
# ----------------------------------------------------------------

B1_TESTS_MK := $(lastword $(MAKEFILE_LIST))

LINK_CHECK_DIR ?= build/link_abandon
LINK_CHECK_RUN  = +verilator+seed+1 +test=exchange +seed=5 +period_ns=7.518

include eco/bench.mk

# RTL of each revision under the testbench of B1
LINK_CHECK_RTL_a0 = rtl
LINK_CHECK_RTL_b0 = $(B0_DIR)/rtl
LINK_CHECK_RTL_b1 = $(B1_DIR)/rtl

LINK_CHECK_BENCHES = link-abandon-bench-a0 link-abandon-bench-b0 link-abandon-bench-b1

LINK_CHECK_FAIL = ^BENCH FAIL: west link sent [0-9a-f]* after the word on the port of the set abandoned at the build after frame 1,

.PHONY: test-link-abandon-check $(LINK_CHECK_BENCHES)

# ----------------------------------------------------------------
# Benches
# ----------------------------------------------------------------

$(LINK_CHECK_BENCHES): link-abandon-bench-%:
	$(call verilate_bench,$(LINK_CHECK_DIR)/$*,$(LINK_CHECK_RTL_$*),$(B1_DIR)/tb/avezzano_tmo_tb.sv)

# ----------------------------------------------------------------
# Send held across builds
# ----------------------------------------------------------------

# The exchange run of the B1 testbench must fail on the west send held
# across a build with the RTL of A0 and of b0, which send the skid word
# of the abandoned set, and pass with the RTL of b1. The bench ends a
# failing run with $finish, so its exit status is 0 and the log decides.
test-link-abandon-check: b0-rtl b1-rtl
	$(MAKE) --no-print-directory -j 4 -f $(B1_TESTS_MK) B0_DIR=$(B0_DIR) B1_DIR=$(B1_DIR) $(LINK_CHECK_BENCHES)
	for revision in a0 b0; do \
	  timeout 120 $(LINK_CHECK_DIR)/$$revision/obj/bench $(LINK_CHECK_RUN) \
	    > $(LINK_CHECK_DIR)/$$revision/run.log 2>&1 || exit 1; \
	  grep -q "$(LINK_CHECK_FAIL)" $(LINK_CHECK_DIR)/$$revision/run.log || exit 1; \
	done
	timeout 120 $(LINK_CHECK_DIR)/b1/obj/bench $(LINK_CHECK_RUN) > $(LINK_CHECK_DIR)/b1/run.log 2>&1
	grep -q "^west send held from word 20 " $(LINK_CHECK_DIR)/b1/run.log
	grep -q "^east send held from word 170 " $(LINK_CHECK_DIR)/b1/run.log
	grep -q "^BENCH PASS" $(LINK_CHECK_DIR)/b1/run.log
	! grep -q "BENCH FAIL" $(LINK_CHECK_DIR)/b1/run.log
	@echo "cases: 3 passed, 0 failed"
