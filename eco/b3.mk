# ----------------------------------------------------------------
# b3.mk    Revision B3 sources and synthesis
# ----------------------------------------------------------------

# Variant b3 is b2 with the link send port that reads tx_ready in one
# flip-flop, b3_flag is b2_flag with it. The testbench's pace check of the
# east send skips the words buffered at its release, which now go out one
# every two cycles.
LINK_READY_PATCHES = eco/link_ready.patch eco/link_ready_test.patch

B3_DIR      = build/b3
B3_FLAG_DIR = build/b3_flag

.PHONY: b3-rtl b3-synth b3-clean

b3-rtl:
	$(call apply_patches,$(B3_DIR),$(OVERLAY_PATCHES) $(LATE_PATCHES) $(LINK_PATCHES) $(CORE_READY_PATCHES) \
	  $(LINK_READY_PATCHES))
	$(call apply_patches,$(B3_FLAG_DIR),$(LATE_PATCHES) $(LINK_PATCHES) $(CORE_READY_PATCHES) $(LINK_READY_PATCHES))

b3-synth: b3-rtl
	rm -rf $(B3_DIR)/synth $(B3_FLAG_DIR)/synth
	$(call synthesize,$(B3_DIR))
	$(call synthesize,$(B3_FLAG_DIR))

b3-clean:
	rm -rf $(B3_DIR) $(B3_FLAG_DIR)
