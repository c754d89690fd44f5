# ----------------------------------------------------------------
# b4_tests.mk    Cases and checks of the B4 testbench
# ----------------------------------------------------------------

B4_TESTS_MK := $(lastword $(MAKEFILE_LIST))

DISABLE_CHECK_DIR ?= build/link_disable_tb
DISABLE_CHECK_RUN  = +verilator+seed+1 +test=link_disable +seed=1 +period_ns=7.518

include eco/bench.mk

# RTL of each revision under the testbench of B4
DISABLE_CHECK_RTL_a0 = rtl
DISABLE_CHECK_RTL_b3 = $(B3_DIR)/rtl
DISABLE_CHECK_RTL_b4 = $(B4_DIR)/rtl

DISABLE_CHECK_BENCHES = link-disable-bench-a0 link-disable-bench-b3 link-disable-bench-b4

DISABLE_CHECK_FAIL = ^BENCH FAIL: set abandoned by the CONTROL disable completed by the lone data word after the enable on the west link (LINK_WEST reads 0100) and the east link (LINK_EAST reads 0100), expected 0000 (test link_disable,
DISABLE_CHECK_PASS = ^lone data words after the enable discarded, LINK_WEST 0000, LINK_EAST 0000$$

.PHONY: b4-cases b4-check-cases test-link-disable-check $(DISABLE_CHECK_BENCHES)

# ----------------------------------------------------------------
# Testbench cases
# ----------------------------------------------------------------

# Written with the model of variant b4. The case holds no overlay window,
# so the model of b4_flag must give the same files.
b4-cases: b4-rtl
	python3 eco/gen_b4_cases.py --model $(B4_DIR)/model

# The disable that empties the receiver must leave every earlier case as it
# was. The tables case changes with the overlay window from b0 on, so only
# b4_flag checks it.
b4-check-cases: b4-rtl
	python3 eco/gen_b4_cases.py --model $(B4_DIR)/model --check
	python3 eco/gen_b4_cases.py --model $(B4_FLAG_DIR)/model --check
	python3 eco/gen_b0_cases.py --model $(B4_DIR)/model --check
	python3 eco/gen_b0_cases.py --model $(B4_FLAG_DIR)/model --check b0_late
	python3 $(B4_DIR)/model/gen_cases.py --out tests/cases --check workload basic edges exchange
	python3 $(B4_FLAG_DIR)/model/gen_cases.py --out tests/cases --check
	python3 $(B4_DIR)/model/check_model.py
	python3 $(B4_FLAG_DIR)/model/check_model.py

# ----------------------------------------------------------------
# Benches
# ----------------------------------------------------------------

$(DISABLE_CHECK_BENCHES): link-disable-bench-%:
	$(call verilate_bench,$(DISABLE_CHECK_DIR)/$*,$(DISABLE_CHECK_RTL_$*),$(B4_DIR)/tb/avezzano_tmo_tb.sv)

# ----------------------------------------------------------------
# Receiver emptied by a disable
# ----------------------------------------------------------------

# The link_disable run of the B4 testbench must fail with the RTL of A0 and
# of b3, whose receivers let the lone data word after the enable complete
# the set of both links, and pass with the RTL of b4. The bench ends a
# failing run with $finish, so its exit status is 0 and the log decides.
test-link-disable-check: b3-rtl b4-rtl
	$(MAKE) --no-print-directory -j 4 -f $(B4_TESTS_MK) B3_DIR=$(B3_DIR) B4_DIR=$(B4_DIR) \
	  $(DISABLE_CHECK_BENCHES)
	for revision in a0 b3; do \
	  timeout 120 $(DISABLE_CHECK_DIR)/$$revision/obj/bench $(DISABLE_CHECK_RUN) \
	    > $(DISABLE_CHECK_DIR)/$$revision/run.log 2>&1 || exit 1; \
	  grep -q "$(DISABLE_CHECK_FAIL)" $(DISABLE_CHECK_DIR)/$$revision/run.log || exit 1; \
	done
	timeout 120 $(DISABLE_CHECK_DIR)/b4/obj/bench $(DISABLE_CHECK_RUN) > $(DISABLE_CHECK_DIR)/b4/run.log 2>&1
	grep -q "$(DISABLE_CHECK_PASS)" $(DISABLE_CHECK_DIR)/b4/run.log
	grep -q "^BENCH PASS" $(DISABLE_CHECK_DIR)/b4/run.log
	! grep -q "BENCH FAIL" $(DISABLE_CHECK_DIR)/b4/run.log
	@echo "cases: 3 passed, 0 failed"
