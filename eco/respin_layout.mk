# ----------------------------------------------------------------
# respin_layout.mk    Revisions B1 to B4 laid out on the one before
# ----------------------------------------------------------------

# Each variant is laid out on the final database of its base variant by
# its revision's ECO script. RESPIN_VARIANT names the variant.
RESPIN_VARIANT ?= b1

RESPIN_BASE_b1      = b0
RESPIN_BASE_b1_flag = b0_flag
RESPIN_BASE_b2      = b1
RESPIN_BASE_b2_flag = b1_flag
RESPIN_BASE_b3      = b2
RESPIN_BASE_b3_flag = b2_flag
RESPIN_BASE_b4      = b3
RESPIN_BASE_b4_flag = b3_flag

RESPIN_REVISION = $(firstword $(subst _, ,$(RESPIN_VARIANT)))
RESPIN_CHANGE_b1 = 3
RESPIN_CHANGE_b2 = 4
RESPIN_CHANGE_b3 = 5
RESPIN_CHANGE_b4 = 6

RESPIN_BASE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/avezzano_tmo/$(RESPIN_BASE_$(RESPIN_VARIANT))
RESPIN_RESULTS      = $(WORK_HOME)/results/ihp-sg13g2/avezzano_tmo/$(RESPIN_VARIANT)
RESPIN_REPORTS      = $(WORK_HOME)/reports/ihp-sg13g2/avezzano_tmo/$(RESPIN_VARIANT)
RESPIN_SCRIPT       = flow/scripts/$(RESPIN_REVISION)_eco.tcl

.PHONY: respin-layout b1-layout b2-layout b3-layout b4-layout

# The base variant's final database is copied afresh, so the stage never
# builds on an earlier result of its own.
respin-layout:
	@test -n "$(RESPIN_BASE_$(RESPIN_VARIANT))" || { echo "RESPIN_VARIANT must be b1, b2, b3 or b4, or one of them with _flag"; exit 1; }
	mkdir -p $(RESPIN_RESULTS)
	cp $(RESPIN_BASE_RESULTS)/6_final.odb $(RESPIN_BASE_RESULTS)/6_final.sdc $(RESPIN_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(RESPIN_VARIANT) run RUN_SCRIPT=$(CURDIR)/$(RESPIN_SCRIPT) RUN_LOG_NAME_STEM=6_0_$(RESPIN_REVISION)
	$(ORFS) FLOW_VARIANT=$(RESPIN_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(RESPIN_VARIANT) do-gds
	python3 scripts/routing_changes.py $(RESPIN_BASE_RESULTS)/6_final.def $(RESPIN_RESULTS)/6_final.def \
	  > $(RESPIN_REPORTS)/$(RESPIN_REVISION)_routing_changes.txt
	cat $(RESPIN_REPORTS)/$(RESPIN_REVISION)_routing_changes.txt

b1-layout:
	$(MAKE) respin-layout RESPIN_VARIANT=$(or $(B1_VARIANT),b1)

b2-layout:
	$(MAKE) respin-layout RESPIN_VARIANT=$(or $(B2_VARIANT),b2)

b3-layout:
	$(MAKE) respin-layout RESPIN_VARIANT=$(or $(B3_VARIANT),b3)

b4-layout:
	$(MAKE) respin-layout RESPIN_VARIANT=$(or $(B4_VARIANT),b4)

# ----------------------------------------------------------------
# Sign-off of both variants of a revision
# ----------------------------------------------------------------

# Each variant is laid out, given its hand-off views, signed off and put
# through the own checks of a metal-only change, the timing through its
# new gates and the wall. A failing wall run is recorded with its failed
# items.
RESPIN_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
RESPIN_OWN_CHECKS    = check-eco-gates-respin test-eco-gates-respin-check check-eco-timing test-eco-timing-check \
                       check-base-layers check-spares-b0 check-clock check-placed check-scan \
                       check-idle-power check-topmetal2 check-antenna-gds
RESPIN_CHECKS_b1      = check-wall-b1 check-wall-netlist-b1
RESPIN_CHECKS_b1_flag = check-wall-b1-flag check-wall-netlist-b1-flag
RESPIN_CHECKS_b2      = check-core-reset-split check-wall-b2 check-wall-netlist-b2
RESPIN_CHECKS_b2_flag = check-core-reset-split-flag check-wall-b2-flag check-wall-netlist-b2-flag
RESPIN_CHECKS_b3      = check-link-split check-wall-b3 check-wall-netlist-b3
RESPIN_CHECKS_b3_flag = check-link-split-flag check-wall-b3-flag check-wall-netlist-b3-flag
RESPIN_CHECKS_b4      = check-link-split-b4 check-wall-b4 check-wall-netlist-b4
RESPIN_CHECKS_b4_flag = check-link-split-b4-flag check-wall-b4-flag check-wall-netlist-b4-flag

.PHONY: signoff-b1 signoff-b2 signoff-b3 signoff-b4 signoff-respin-variant check-eco-gates-respin test-eco-gates-respin-check \
        check-eco-timing test-eco-timing-check

signoff-b1 signoff-b2 signoff-b3 signoff-b4: signoff-%:
	status=0; \
	$(MAKE) $*-synth || { echo "$* $*-synth" >> $(SIGNOFF_FAILURES); status=1; }; \
	$(MAKE) -j 2 -k --output-sync=target signoff-respin-$* signoff-respin-$*_flag || status=1; \
	exit $$status

signoff-respin-%:
	$(MAKE) signoff-respin-variant RESPIN_VARIANT=$*

RESPIN_ODB_OUT     = build/flow/results/ihp-sg13g2/avezzano_tmo/$(RESPIN_VARIANT)/6_final.odb
RESPIN_BASE_ODB    = build/flow/results/ihp-sg13g2/avezzano_tmo/$(RESPIN_BASE_$(RESPIN_VARIANT))/6_final.odb
RESPIN_SIGNOFF_OUT = build/signoff/avezzano_tmo_$(RESPIN_VARIANT)
RESPIN_SPEF        = $(RESPIN_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
ECO_TIMING_CASES   = $(WORK_HOME)/eco_cases_$(RESPIN_VARIANT)

# Under make signoff, a revision runs beside the one before. A variant
# waits for its base's GDS, the last file that the base's layout writes,
# and its sign-off waits for the base's sign-off report, because four
# sign-offs at once would take more memory than the machine has (one
# takes up to 15 GB for LVS).
RESPIN_WAIT_STAMP  = build/respin_wait.stamp
RESPIN_WAIT       ?=
RESPIN_BASE_GDS    = $(RESPIN_BASE_ODB:.odb=.gds)
RESPIN_BASE_REPORT = build/signoff/avezzano_tmo_$(RESPIN_BASE_$(RESPIN_VARIANT))/report.json

define respin_wait
	if [ -n "$(RESPIN_WAIT)" ]; then \
	  waited=0; \
	  until [ $(1) -nt $(RESPIN_WAIT_STAMP) ]; do \
	    [ $$waited -lt 10800 ] || { echo "FAIL  no fresh $(1)"; echo "$(RESPIN_VARIANT) wait" >> $(SIGNOFF_FAILURES); exit 1; }; \
	    sleep 30; waited=$$((waited + 30)); \
	  done; \
	  echo "$(RESPIN_VARIANT): $(1) found after $$waited s"; \
	fi
endef

signoff-respin-variant:
	status=0; \
	$(call respin_wait,$(RESPIN_BASE_GDS)); \
	$(MAKE) respin-layout || { echo "FAIL  $(RESPIN_REVISION)-layout $(RESPIN_VARIANT)"; echo "$(RESPIN_VARIANT) $(RESPIN_REVISION)-layout" >> $(SIGNOFF_FAILURES); exit 1; }; \
	$(MAKE) handoff HANDOFF_VARIANT=$(RESPIN_VARIANT) HANDOFF_ODB=$(RESPIN_ODB_OUT) HANDOFF_SPEF_DIR= \
	  HANDOFF_ECO=$(RESPIN_SCRIPT) HANDOFF_ECO_LIBS="flow/scripts/spare_eco.tcl flow/scripts/guide_lift.tcl" || \
	  { echo "$(RESPIN_VARIANT) handoff" >> $(SIGNOFF_FAILURES); status=1; }; \
	$(call respin_wait,$(RESPIN_BASE_REPORT)); \
	signoff run signoff/avezzano_tmo_$(RESPIN_VARIANT).toml -j $(SIGNOFF_CORES) --out $(RESPIN_SIGNOFF_OUT) \
	  $(RESPIN_SIGNOFF_ARGS) || { echo "$(RESPIN_VARIANT) signoff" >> $(SIGNOFF_FAILURES); status=1; }; \
	for check in $(RESPIN_OWN_CHECKS) $(RESPIN_CHECKS_$(RESPIN_VARIANT)); do \
	  rm -f $(FAILED_ITEMS)/$$check.txt; \
	  $(MAKE) $$check RESPIN_VARIANT=$(RESPIN_VARIANT) B0_ODB=$(RESPIN_ODB_OUT) B0_GDS=$(RESPIN_ODB_OUT:.odb=.gds) \
	    B0_SPEF=$(RESPIN_SPEF) ECO_BASE_ODB=$(RESPIN_BASE_ODB) ECO_ODB=$(RESPIN_ODB_OUT) ECO_SPEF=$(RESPIN_SPEF) \
	    PLACED=$(RESPIN_ODB_OUT) CLOCK_ODB=$(RESPIN_ODB_OUT) CLOCK_SPEF=$(RESPIN_SPEF) \
	    SCAN_DIR=build/scan_$(RESPIN_VARIANT) POWER_ODB=$(RESPIN_ODB_OUT) POWER_DIR=build/power_$(RESPIN_VARIANT) \
	    POWER_PARASITICS=$(RESPIN_SIGNOFF_OUT)/parasitics TOPMETAL2_GDS=$(RESPIN_ODB_OUT:.odb=.gds) \
	    ANTENNA_GDS=$(RESPIN_ODB_OUT:.odb=.gds) ANTENNA_DIR=build/antenna_$(RESPIN_VARIANT) \
	    || { echo "FAIL  $$check $(RESPIN_VARIANT)"; \
	         echo $(RESPIN_VARIANT) $$check $$(cat $(FAILED_ITEMS)/$$check.txt 2> /dev/null) >> $(SIGNOFF_FAILURES); \
	         status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------
# Gates and timing of each change
# ----------------------------------------------------------------

ECO_BASE_ODB ?= $(RESPIN_BASE_ODB)
ECO_ODB      ?= $(RESPIN_ODB_OUT)
ECO_SPEF     ?= $(RESPIN_SPEF)

# Against the variant that it is laid out on, every spare put to use
# belongs to the revision's change.
check-eco-gates-respin:
	ECO_CHANGE=$(RESPIN_CHANGE_$(RESPIN_REVISION)) A0_ODB=$(ECO_BASE_ODB) B0_ODB=$(ECO_ODB) \
	  $(OPENROAD) scripts/check_eco_gates.tcl

# A logic gate of the base rewired outside the spares must fail
test-eco-gates-respin-check:
	mkdir -p $(ECO_TIMING_CASES)
	A0_ODB=$(ECO_BASE_ODB) CASE_ODB=$(ECO_TIMING_CASES)/rewired_gate.odb $(OPENROAD) tests/cases/eco_gates/rewire_gate.tcl
	! ECO_CHANGE=$(RESPIN_CHANGE_$(RESPIN_REVISION)) A0_ODB=$(ECO_BASE_ODB) B0_ODB=$(ECO_TIMING_CASES)/rewired_gate.odb \
	  $(OPENROAD) scripts/check_eco_gates.tcl > $(ECO_TIMING_CASES)/rewired_gate.log
	grep -q "^FAIL  non-spare gates: 1 inputs" $(ECO_TIMING_CASES)/rewired_gate.log
	@echo "cases: 1 passed, 0 failed"

check-eco-timing:
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_ODB) ECO_SPEF=$(ECO_SPEF) $(OPENROAD) scripts/check_eco_timing.tcl

# The base's own SPEF has no parasitics for the new nets, so it must fail
test-eco-timing-check:
	mkdir -p $(ECO_TIMING_CASES)
	! ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_ODB) \
	  ECO_SPEF=build/signoff/avezzano_tmo_$(RESPIN_BASE_$(RESPIN_VARIANT))/parasitics/slow_1p08V_125C.spef \
	  $(OPENROAD) scripts/check_eco_timing.tcl > $(ECO_TIMING_CASES)/base_spef.log
	grep -q "^FAIL  setup through spare_.*unannotated drivers" $(ECO_TIMING_CASES)/base_spef.log
	@echo "cases: 1 passed, 0 failed"

# ----------------------------------------------------------------
# Abstract and pin table of every variant
# ----------------------------------------------------------------

# A metal-only change keeps A0's pins and outline, so the committed
# abstract and pin table of each variant must equal A0's.
RESPIN_VIEW_VARIANTS ?= b1 b1_flag b2 b2_flag b3 b3_flag b4 b4_flag
RESPIN_VIEW_FILES     = avezzano_tmo.lef avezzano_tmo_pins.csv
RESPIN_VIEWS_A0      ?= views/avezzano_tmo

.PHONY: check-respin-views test-respin-views-check

check-respin-views:
	status=0; \
	for variant in $(RESPIN_VIEW_VARIANTS); do \
	  for file in $(RESPIN_VIEW_FILES); do \
	    if cmp -s $(RESPIN_VIEWS_A0)/$$file views/avezzano_tmo-$$variant/$$file; then \
	      echo "PASS  $$variant $$file equals A0's"; \
	    else \
	      echo "FAIL  $$variant $$file differs from A0's or is missing"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# A copy of A0's pin table with one position changed must fail
RESPIN_VIEWS_CASE = build/views_case

test-respin-views-check:
	rm -rf $(RESPIN_VIEWS_CASE)
	mkdir -p $(RESPIN_VIEWS_CASE)
	cp views/avezzano_tmo/* $(RESPIN_VIEWS_CASE)/
	sed -i '3s/,\([0-9.]*\)$$/,9\1/' $(RESPIN_VIEWS_CASE)/avezzano_tmo_pins.csv
	! cmp -s views/avezzano_tmo/avezzano_tmo_pins.csv $(RESPIN_VIEWS_CASE)/avezzano_tmo_pins.csv
	! $(MAKE) --no-print-directory check-respin-views RESPIN_VIEWS_A0=$(RESPIN_VIEWS_CASE) > $(RESPIN_VIEWS_CASE).log
	grep -q "^FAIL  b1 avezzano_tmo_pins.csv differs" $(RESPIN_VIEWS_CASE).log
	grep -q "^FAIL  b2 avezzano_tmo_pins.csv differs" $(RESPIN_VIEWS_CASE).log
	grep -q "^PASS  b2 avezzano_tmo.lef equals" $(RESPIN_VIEWS_CASE).log
	@echo "cases: 1 passed, 0 failed"

# ----------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------

# Each revision's spare cells and their lines to their loads, over the
# cell density of its first variant
layout-png-b1 layout-png-b2 layout-png-b3 layout-png-b4: layout-png-%:
	LAYOUT_ODB=build/flow/results/ihp-sg13g2/avezzano_tmo/$*/6_final.odb LAYOUT_PNG=runs/routed_$*.png \
	  LAYOUT_SPARES=1 LAYOUT_SPARES_BASE=build/flow/results/ihp-sg13g2/avezzano_tmo/$(RESPIN_BASE_$*)/6_final.odb \
	  $(OPENROAD) scripts/layout_png.tcl
