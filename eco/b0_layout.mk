# ----------------------------------------------------------------
# b0_layout.mk    Revision B0 layout from A0's routed database
# ----------------------------------------------------------------

# Variant b0 carries both changes, b0_flag the late-set flag alone.
B0_VARIANT ?= b0

B0_CHANGES_b0      = 1 2
B0_CHANGES_b0_flag = 2

A0_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/avezzano_tmo/eco
B0_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/avezzano_tmo/$(B0_VARIANT)

.PHONY: b0-layout

# A0's signed database is copied afresh, so the stage never builds on
# an earlier B0 result. The report, which writes the DEF, and the GDS
# merge, which reads it, run as two calls: under the side-by-side
# variants of signoff-b0 one call with both goals ran them at once, and
# the merge found no DEF (run r28).
b0-layout:
	@test -n "$(B0_CHANGES_$(B0_VARIANT))" || { echo "B0_VARIANT must be b0 or b0_flag"; exit 1; }
	mkdir -p $(B0_RESULTS)
	cp $(A0_RESULTS)/6_final.odb $(A0_RESULTS)/6_final.sdc $(B0_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(B0_VARIANT) B0_CHANGES="$(B0_CHANGES_$(B0_VARIANT))" \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/b0_eco.tcl RUN_LOG_NAME_STEM=6_0_b0
	$(ORFS) FLOW_VARIANT=$(B0_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(B0_VARIANT) do-gds

# ----------------------------------------------------------------
# Sign-off of both variants
# ----------------------------------------------------------------

# Each variant is laid out from A0's final database, given its hand-off
# views, signed off and put through the own checks that apply to a
# metal-only change. Every step runs even after a failure, and the
# target fails if any of them did.
B0_VARIANTS     ?= b0 b0_flag
B0_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
B0_OWN_CHECKS    = check-eco-gates check-base-layers check-spares-b0 check-clock \
                   check-placed check-scan check-idle-power check-topmetal2 check-antenna-gds

.PHONY: signoff-b0 signoff-b0-variant

# The two variants run side by side, each with its own flow variant,
# hand-off, sign-off and check folders, and each target's output is
# printed once it ends.
signoff-b0:
	status=0; \
	$(MAKE) b0-synth || { echo "b0 b0-synth" >> $(SIGNOFF_FAILURES); status=1; }; \
	$(MAKE) -j 2 -k --output-sync=target $(addprefix signoff-b0-,$(B0_VARIANTS)) || status=1; \
	exit $$status

signoff-b0-%:
	$(MAKE) signoff-b0-variant B0_VARIANT=$*

# One variant on the netlists of b0-synth, so that the two can also run
# side by side
B0_ODB_OUT     = build/flow/results/ihp-sg13g2/avezzano_tmo/$(B0_VARIANT)/6_final.odb
B0_SIGNOFF_OUT = build/signoff/avezzano_tmo_$(B0_VARIANT)

signoff-b0-variant:
	status=0; \
	$(MAKE) b0-layout || { echo "FAIL  b0-layout $(B0_VARIANT)"; echo "$(B0_VARIANT) b0-layout" >> $(SIGNOFF_FAILURES); exit 1; }; \
	$(MAKE) handoff HANDOFF_VARIANT=$(B0_VARIANT) HANDOFF_ODB=$(B0_ODB_OUT) HANDOFF_SPEF_DIR= \
	  HANDOFF_ECO=flow/scripts/b0_eco.tcl HANDOFF_ECO_LIBS=flow/scripts/guide_lift.tcl || { echo "$(B0_VARIANT) handoff" >> $(SIGNOFF_FAILURES); status=1; }; \
	signoff run signoff/avezzano_tmo_$(B0_VARIANT).toml -j $(SIGNOFF_CORES) --out $(B0_SIGNOFF_OUT) \
	  $(B0_SIGNOFF_ARGS) || { echo "$(B0_VARIANT) signoff" >> $(SIGNOFF_FAILURES); status=1; }; \
	for check in $(B0_OWN_CHECKS); do \
	  $(MAKE) $$check B0_ODB=$(B0_ODB_OUT) B0_GDS=$(B0_ODB_OUT:.odb=.gds) \
	    B0_SPEF=$(B0_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    PLACED=$(B0_ODB_OUT) CLOCK_ODB=$(B0_ODB_OUT) \
	    CLOCK_SPEF=$(B0_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    SCAN_DIR=build/scan_$(B0_VARIANT) POWER_ODB=$(B0_ODB_OUT) POWER_DIR=build/power_$(B0_VARIANT) \
	    POWER_PARASITICS=$(B0_SIGNOFF_OUT)/parasitics TOPMETAL2_GDS=$(B0_ODB_OUT:.odb=.gds) \
	    ANTENNA_GDS=$(B0_ODB_OUT:.odb=.gds) ANTENNA_DIR=build/antenna_$(B0_VARIANT) \
	    || { echo "FAIL  $$check $(B0_VARIANT)"; echo "$(B0_VARIANT) $$check" >> $(SIGNOFF_FAILURES); status=1; }; \
	done; \
	exit $$status
