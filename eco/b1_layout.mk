# ----------------------------------------------------------------
# b1_layout.mk    Revision B1 layout from B0's routed databases
# ----------------------------------------------------------------

# Variant b1 is laid out on b0, b1_flag on b0_flag.
B1_VARIANT ?= b1

B1_BASE_b1      = b0
B1_BASE_b1_flag = b0_flag

B1_BASE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/avezzano_tmo/$(B1_BASE_$(B1_VARIANT))
B1_RESULTS      = $(WORK_HOME)/results/ihp-sg13g2/avezzano_tmo/$(B1_VARIANT)
B1_REPORTS      = $(WORK_HOME)/reports/ihp-sg13g2/avezzano_tmo/$(B1_VARIANT)

.PHONY: b1-layout

# The B0 variant's final database is copied afresh, so the stage never
# builds on an earlier B1 result.
b1-layout:
	@test -n "$(B1_BASE_$(B1_VARIANT))" || { echo "B1_VARIANT must be b1 or b1_flag"; exit 1; }
	mkdir -p $(B1_RESULTS)
	cp $(B1_BASE_RESULTS)/6_final.odb $(B1_BASE_RESULTS)/6_final.sdc $(B1_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(B1_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/b1_eco.tcl RUN_LOG_NAME_STEM=6_0_b1
	$(ORFS) FLOW_VARIANT=$(B1_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(B1_VARIANT) do-gds
	python3 scripts/routing_changes.py $(B1_BASE_RESULTS)/6_final.def $(B1_RESULTS)/6_final.def \
	  > $(B1_REPORTS)/b1_routing_changes.txt
	cat $(B1_REPORTS)/b1_routing_changes.txt

# ----------------------------------------------------------------
# Sign-off of both variants
# ----------------------------------------------------------------

# Each variant is laid out from its B0 variant's final database, given
# its hand-off views, signed off and put through the own checks of a
# metal-only change, the timing through its new gates and the wall.
B1_VARIANTS     ?= b1 b1_flag
B1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
B1_OWN_CHECKS    = check-eco-gates-b1 test-eco-gates-b1-check check-eco-timing test-eco-timing-check \
                   check-base-layers check-spares-b0 check-clock check-placed check-scan \
                   check-idle-power check-topmetal2
B1_WALL_b1       = check-wall-b1 check-wall-netlist-b1
B1_WALL_b1_flag  = check-wall-b1-flag check-wall-netlist-b1-flag

.PHONY: signoff-b1 signoff-b1-variant check-eco-gates-b1 test-eco-gates-b1-check \
        check-eco-timing test-eco-timing-check

signoff-b1:
	status=0; \
	$(MAKE) b1-synth || { echo "b1 b1-synth" >> $(SIGNOFF_FAILURES); status=1; }; \
	$(MAKE) -j 2 -k --output-sync=target $(addprefix signoff-b1-,$(B1_VARIANTS)) || status=1; \
	exit $$status

signoff-b1-%:
	$(MAKE) signoff-b1-variant B1_VARIANT=$*

B1_ODB_OUT     = build/flow/results/ihp-sg13g2/avezzano_tmo/$(B1_VARIANT)/6_final.odb
B1_BASE_ODB    = build/flow/results/ihp-sg13g2/avezzano_tmo/$(B1_BASE_$(B1_VARIANT))/6_final.odb
B1_SIGNOFF_OUT = build/signoff/avezzano_tmo_$(B1_VARIANT)
B1_SPEF        = $(B1_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
ECO_TIMING_CASES = $(WORK_HOME)/eco_cases_$(B1_VARIANT)

# Under make signoff, B0 runs beside this. The variant waits for its
# base's GDS, the last file that b0-layout writes, and its sign-off waits
# for the base's sign-off report, because four sign-offs at once would
# take more memory than the machine has (one takes up to 15 GB for LVS).
B1_WAIT_STAMP  = build/b1_wait.stamp
B1_WAIT       ?=
B1_BASE_GDS    = $(B1_BASE_ODB:.odb=.gds)
B1_BASE_REPORT = build/signoff/avezzano_tmo_$(B1_BASE_$(B1_VARIANT))/report.json

define b1_wait
	if [ -n "$(B1_WAIT)" ]; then \
	  waited=0; \
	  until [ $(1) -nt $(B1_WAIT_STAMP) ]; do \
	    [ $$waited -lt 7200 ] || { echo "FAIL  no fresh $(1)"; echo "$(B1_VARIANT) wait" >> $(SIGNOFF_FAILURES); exit 1; }; \
	    sleep 30; waited=$$((waited + 30)); \
	  done; \
	  echo "$(B1_VARIANT): $(1) found after $$waited s"; \
	fi
endef

signoff-b1-variant:
	status=0; \
	$(call b1_wait,$(B1_BASE_GDS)); \
	$(MAKE) b1-layout || { echo "FAIL  b1-layout $(B1_VARIANT)"; echo "$(B1_VARIANT) b1-layout" >> $(SIGNOFF_FAILURES); exit 1; }; \
	$(MAKE) handoff HANDOFF_VARIANT=$(B1_VARIANT) HANDOFF_ODB=$(B1_ODB_OUT) HANDOFF_SPEF_DIR= \
	  HANDOFF_ECO=flow/scripts/b1_eco.tcl || { echo "$(B1_VARIANT) handoff" >> $(SIGNOFF_FAILURES); status=1; }; \
	$(call b1_wait,$(B1_BASE_REPORT)); \
	signoff run signoff/avezzano_tmo_$(B1_VARIANT).toml -j $(SIGNOFF_CORES) --out $(B1_SIGNOFF_OUT) \
	  $(B1_SIGNOFF_ARGS) || { echo "$(B1_VARIANT) signoff" >> $(SIGNOFF_FAILURES); status=1; }; \
	for check in $(B1_OWN_CHECKS) $(B1_WALL_$(B1_VARIANT)); do \
	  $(MAKE) $$check B1_VARIANT=$(B1_VARIANT) B0_ODB=$(B1_ODB_OUT) B0_GDS=$(B1_ODB_OUT:.odb=.gds) \
	    B0_SPEF=$(B1_SPEF) ECO_BASE_ODB=$(B1_BASE_ODB) ECO_ODB=$(B1_ODB_OUT) ECO_SPEF=$(B1_SPEF) \
	    PLACED=$(B1_ODB_OUT) CLOCK_ODB=$(B1_ODB_OUT) CLOCK_SPEF=$(B1_SPEF) \
	    SCAN_DIR=build/scan_$(B1_VARIANT) POWER_ODB=$(B1_ODB_OUT) POWER_DIR=build/power_$(B1_VARIANT) \
	    POWER_PARASITICS=$(B1_SIGNOFF_OUT)/parasitics TOPMETAL2_GDS=$(B1_ODB_OUT:.odb=.gds) \
	    || { echo "FAIL  $$check $(B1_VARIANT)"; echo "$(B1_VARIANT) $$check" >> $(SIGNOFF_FAILURES); status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------
# Gates and timing of change 3
# ----------------------------------------------------------------

ECO_BASE_ODB ?= $(B1_BASE_ODB)
ECO_ODB      ?= $(B1_ODB_OUT)
ECO_SPEF     ?= $(B1_SPEF)

# Against the B0 variant that it is laid out on, every spare put to use
# belongs to change 3.
check-eco-gates-b1:
	ECO_CHANGE=3 A0_ODB=$(ECO_BASE_ODB) B0_ODB=$(ECO_ODB) $(OPENROAD) scripts/check_eco_gates.tcl

# A logic gate of the base rewired outside the spares must fail
test-eco-gates-b1-check:
	mkdir -p $(ECO_TIMING_CASES)
	A0_ODB=$(ECO_BASE_ODB) CASE_ODB=$(ECO_TIMING_CASES)/rewired_gate.odb $(OPENROAD) tests/cases/eco_gates/rewire_gate.tcl
	! ECO_CHANGE=3 A0_ODB=$(ECO_BASE_ODB) B0_ODB=$(ECO_TIMING_CASES)/rewired_gate.odb \
	  $(OPENROAD) scripts/check_eco_gates.tcl > $(ECO_TIMING_CASES)/rewired_gate.log
	grep -q "^FAIL  non-spare gates: 1 inputs" $(ECO_TIMING_CASES)/rewired_gate.log
	@echo "cases: 1 passed, 0 failed"

check-eco-timing:
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_ODB) ECO_SPEF=$(ECO_SPEF) $(OPENROAD) scripts/check_eco_timing.tcl

# The base's own SPEF has no parasitics for the new nets, so it must fail

test-eco-timing-check:
	mkdir -p $(ECO_TIMING_CASES)
	! ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_ODB) \
	  ECO_SPEF=build/signoff/avezzano_tmo_$(B1_BASE_$(B1_VARIANT))/parasitics/slow_1p08V_125C.spef \
	  $(OPENROAD) scripts/check_eco_timing.tcl > $(ECO_TIMING_CASES)/base_spef.log
	grep -q "^FAIL  setup through spare_.*unannotated drivers" $(ECO_TIMING_CASES)/base_spef.log
	@echo "cases: 1 passed, 0 failed"

# ----------------------------------------------------------------
# Abstract and pin table of both variants
# ----------------------------------------------------------------

# A metal-only change keeps A0's pins and outline, so the committed
# abstract and pin table of each B1 variant must equal A0's.
B1_VIEW_FILES = avezzano_tmo.lef avezzano_tmo_pins.csv
B1_VIEWS_A0  ?= views/avezzano_tmo

.PHONY: check-b1-views test-b1-views-check

check-b1-views:
	status=0; \
	for variant in $(B1_VARIANTS); do \
	  for file in $(B1_VIEW_FILES); do \
	    if cmp -s $(B1_VIEWS_A0)/$$file views/avezzano_tmo-$$variant/$$file; then \
	      echo "PASS  $$variant $$file equals A0's"; \
	    else \
	      echo "FAIL  $$variant $$file differs from A0's or is missing"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# A copy of A0's pin table with one position changed must fail
B1_VIEWS_CASE = build/views_case

test-b1-views-check:
	rm -rf $(B1_VIEWS_CASE)
	mkdir -p $(B1_VIEWS_CASE)
	cp views/avezzano_tmo/* $(B1_VIEWS_CASE)/
	sed -i '3s/,\([0-9.]*\)$$/,9\1/' $(B1_VIEWS_CASE)/avezzano_tmo_pins.csv
	! cmp -s views/avezzano_tmo/avezzano_tmo_pins.csv $(B1_VIEWS_CASE)/avezzano_tmo_pins.csv
	! $(MAKE) --no-print-directory check-b1-views B1_VIEWS_A0=$(B1_VIEWS_CASE) > $(B1_VIEWS_CASE).log
	grep -q "^FAIL  b1 avezzano_tmo_pins.csv differs" $(B1_VIEWS_CASE).log
	grep -q "^PASS  b1 avezzano_tmo.lef equals" $(B1_VIEWS_CASE).log
	@echo "cases: 1 passed, 0 failed"

# ----------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------

# Change 3's spare cells and their lines to their loads, over the
# cell density of variant b1
layout-png-b1:
	LAYOUT_ODB=build/flow/results/ihp-sg13g2/avezzano_tmo/b1/6_final.odb LAYOUT_PNG=runs/routed_b1.png \
	  LAYOUT_SPARES=1 LAYOUT_SPARES_BASE=build/flow/results/ihp-sg13g2/avezzano_tmo/b0/6_final.odb \
	  $(OPENROAD) scripts/layout_png.tcl
