# ----------------------------------------------------------------
# b4.mk    Revision B4 sources and synthesis
# ----------------------------------------------------------------

# Variant b4 is b3 with the receiver that a disable empties, b4_flag is
# b3_flag with it.
LINK_DISABLE_PATCHES = eco/link_disable.patch eco/link_disable_test.patch

B4_DIR      = build/b4
B4_FLAG_DIR = build/b4_flag

.PHONY: b4-rtl b4-synth b4-clean

b4-rtl:
	$(call apply_patches,$(B4_DIR),$(OVERLAY_PATCHES) $(LATE_PATCHES) $(LINK_PATCHES) $(CORE_READY_PATCHES) \
	  $(LINK_READY_PATCHES) $(LINK_DISABLE_PATCHES))
	$(call apply_patches,$(B4_FLAG_DIR),$(LATE_PATCHES) $(LINK_PATCHES) $(CORE_READY_PATCHES) $(LINK_READY_PATCHES) \
	  $(LINK_DISABLE_PATCHES))

b4-synth: b4-rtl
	rm -rf $(B4_DIR)/synth $(B4_FLAG_DIR)/synth
	$(call synthesize,$(B4_DIR))
	$(call synthesize,$(B4_FLAG_DIR))

b4-clean:
	rm -rf $(B4_DIR) $(B4_FLAG_DIR)
