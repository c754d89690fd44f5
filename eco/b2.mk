# ----------------------------------------------------------------
# b2.mk    Revision B2 sources and synthesis
# ----------------------------------------------------------------

# Variant b2 is b1 with the core-ready synchronizer, b2_flag is b1_flag
# with it.
CORE_READY_PATCHES = eco/core_ready_sync.patch

B2_DIR      = build/b2
B2_FLAG_DIR = build/b2_flag

.PHONY: b2-rtl b2-synth b2-clean

b2-rtl:
	$(call apply_patches,$(B2_DIR),$(OVERLAY_PATCHES) $(LATE_PATCHES) $(LINK_PATCHES) $(CORE_READY_PATCHES))
	$(call apply_patches,$(B2_FLAG_DIR),$(LATE_PATCHES) $(LINK_PATCHES) $(CORE_READY_PATCHES))

b2-synth: b2-rtl
	rm -rf $(B2_DIR)/synth $(B2_FLAG_DIR)/synth
	$(call synthesize,$(B2_DIR))
	$(call synthesize,$(B2_FLAG_DIR))

b2-clean:
	rm -rf $(B2_DIR) $(B2_FLAG_DIR)
