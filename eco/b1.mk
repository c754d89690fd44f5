# ----------------------------------------------------------------
# b1.mk    Revision B1 sources and synthesis
# ----------------------------------------------------------------

# Variant b1 is b0 with the link fix, b1_flag is b0_flag with it.
LINK_PATCHES = eco/link_abandon.patch eco/link_abandon_test.patch

B1_DIR      = build/b1
B1_FLAG_DIR = build/b1_flag

.PHONY: b1-rtl b1-synth b1-clean

b1-rtl:
	$(call apply_patches,$(B1_DIR),$(OVERLAY_PATCHES) $(LATE_PATCHES) $(LINK_PATCHES))
	$(call apply_patches,$(B1_FLAG_DIR),$(LATE_PATCHES) $(LINK_PATCHES))

b1-synth: b1-rtl
	rm -rf $(B1_DIR)/synth $(B1_FLAG_DIR)/synth
	$(call synthesize,$(B1_DIR))
	$(call synthesize,$(B1_FLAG_DIR))

b1-clean:
	rm -rf $(B1_DIR) $(B1_FLAG_DIR)
