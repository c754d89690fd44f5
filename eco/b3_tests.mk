# ----------------------------------------------------------------
# b3_tests.mk    Neighbour reset split checks of the exchange link
# ----------------------------------------------------------------

B3_RTL         ?= build/b3/rtl
B3_FLAG_RTL    ?= build/b3_flag/rtl
LINK_SPLIT_DIR ?= build/link

LINK_SPLIT_DUPLICATE = ^FAIL words duplicate data word [0-9]* taken at edge [0-9]*, after the data word [0-9]*, send

.PHONY: check-link-split check-link-split-flag check-link-split-b4 check-link-split-b4-flag test-link-split-check

# A copy that exists is used as it is, as for the checks of B2
$(B3_RTL) $(B3_FLAG_RTL):
	$(MAKE) b3-rtl

# Every link flop split between the old and the new tx_ready or rx_valid
# at a neighbour's core reset edge
check-link-split: | $(B3_RTL)
	tests/split_run.sh link --rtl $(B3_RTL) --work $(LINK_SPLIT_DIR)/b3

check-link-split-flag: | $(B3_FLAG_RTL)
	tests/split_run.sh link --rtl $(B3_FLAG_RTL) --work $(LINK_SPLIT_DIR)/b3_flag

# B4 keeps B3's send and receive ports
B4_RTL      ?= build/b4/rtl
B4_FLAG_RTL ?= build/b4_flag/rtl

$(B4_RTL) $(B4_FLAG_RTL):
	$(MAKE) b4-rtl

check-link-split-b4: | $(B4_RTL)
	tests/split_run.sh link --rtl $(B4_RTL) --work $(LINK_SPLIT_DIR)/b4

check-link-split-b4-flag: | $(B4_FLAG_RTL)
	tests/split_run.sh link --rtl $(B4_FLAG_RTL) --work $(LINK_SPLIT_DIR)/b4_flag

# The A0 link loads tx_data and the send skid from tx_ready, and must fail
# on a data word taken twice after the port and the skid take opposite
# sides of the split. The failure is one of several hundred, so the report
# limit is raised to list it.
test-link-split-check:
	mkdir -p $(LINK_SPLIT_DIR)
	! tests/split_run.sh link --rtl rtl --work $(LINK_SPLIT_DIR)/a0 --plusarg +report_limit=1000 \
	  > $(LINK_SPLIT_DIR)/a0.log
	grep -q "$(LINK_SPLIT_DUPLICATE)" $(LINK_SPLIT_DIR)/a0.log
	@echo "cases: 1 passed, 0 failed"
