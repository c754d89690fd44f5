# ----------------------------------------------------------------
# b2_tests.mk    Core reset split checks of the ring bridge
# ----------------------------------------------------------------

B2_RTL      ?= build/b2/rtl
B2_FLAG_RTL ?= build/b2_flag/rtl
SPLIT_DIR   ?= build/bridge

SPLIT_HANG  = ^FAIL response no response to the pending access within [0-9]* ring cycles,
SPLIT_EARLY = ^FAIL release core_ready 1,

.PHONY: check-core-reset-split check-core-reset-split-flag test-core-reset-split-check

# A copy that exists is used as it is. make signoff and make ci write the
# copies first, and the two variants' checks run side by side, so neither
# may rebuild the folder that the other reads.
$(B2_RTL) $(B2_FLAG_RTL):
	$(MAKE) b2-rtl

# Every ring flop of the bridge split between the old and the new
# core_ready at a core reset edge
check-core-reset-split: | $(B2_RTL)
	tests/split_run.sh bridge --rtl $(B2_RTL) --work $(SPLIT_DIR)/b2

check-core-reset-split-flag: | $(B2_FLAG_RTL)
	tests/split_run.sh bridge --rtl $(B2_FLAG_RTL) --work $(SPLIT_DIR)/b2_flag

# The A0 bridge reads core_ready straight into its state machine and must
# fail on a pending access that is never answered. B2 with rst_meta out of
# the core reset raises core_ready at the first ring edge after the release
# and must fail on it.
test-core-reset-split-check: | $(B2_RTL)
	mkdir -p $(SPLIT_DIR)
	! tests/split_run.sh bridge --rtl rtl --work $(SPLIT_DIR)/a0 > $(SPLIT_DIR)/a0.log
	grep -q "$(SPLIT_HANG)" $(SPLIT_DIR)/a0.log
	rm -rf $(SPLIT_DIR)/rst_meta
	mkdir -p $(SPLIT_DIR)/rst_meta
	cp -r $(B2_RTL) $(SPLIT_DIR)/rst_meta/rtl
	patch -d $(SPLIT_DIR)/rst_meta/rtl -p1 -s --fuzz=0 --no-backup-if-mismatch \
	  < tests/cases/unit_mutants/rst_meta_unreset.patch
	! tests/split_run.sh bridge --rtl $(SPLIT_DIR)/rst_meta/rtl --work $(SPLIT_DIR)/rst_meta/run \
	  > $(SPLIT_DIR)/rst_meta.log
	grep -q "$(SPLIT_EARLY)" $(SPLIT_DIR)/rst_meta.log
	@echo "cases: 2 passed, 0 failed"
