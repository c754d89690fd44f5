# ----------------------------------------------------------------
# Makefile    Flow stages, checks and CI for avezzano_tmo
# ----------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
HIST_BINS ?= 8

# Function checks run by CI
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

DESIGN_CONFIG = $(CURDIR)/flow/config.mk
WORK_HOME     = $(CURDIR)/build/flow
RESULTS       = $(WORK_HOME)/results/ihp-sg13g2/avezzano_tmo/base
PLACED        = $(RESULTS)/3_place.odb

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) HIST_BINS=$(HIST_BINS)

OPENROAD = openroad -no_init -exit

.PHONY: all synth floorplan place cts route finish eco ci function early \
        check-model test-model-check test-curve-gen-check check-reserved test-reserved-check \
        test-placed-check \
        check-placed check-floorplan test-floorplan-check check-spares \
        test-spares-check power-sources \
        layout-png check-clock test-clock-check check-topmetal2 \
        test-topmetal2-check check-antenna-gds test-antenna-gds-check clean

all: finish

# ----------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------

# Each stage runs afresh from the saved database of the stage before,
# which is built first only where it is missing or out of date.
synth:
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan:
	$(ORFS) synth
	$(ORFS) do-floorplan

place:
	$(ORFS) floorplan
	$(ORFS) do-place

cts:
	$(ORFS) place
	$(ORFS) do-cts

route:
	$(ORFS) cts
	$(ORFS) do-route

finish:
	$(ORFS) route
	$(ORFS) do-finish
	$(ORFS) do-gds

# Timing repair on the routed database with its extracted parasitics,
# a second sizing pass on the rerouted database, then the final report
# and GDS of the repaired database
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/avezzano_tmo/eco

eco:
	$(ORFS) finish
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_extract
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) FLOW_VARIANT=eco ECO_INPUT=6_1_fill run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_extract2
	$(ORFS) FLOW_VARIANT=eco ECO_PASS=2 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco2
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

function:
	signoff run signoff/avezzano_tmo.toml --only $(SIGNOFF_CHECKS)

check-placed:
	PLACED_ODB=$(PLACED) $(OPENROAD) scripts/check_placed.tcl

# A constraint that names no port must fail the name lookup
test-placed-check:
	! PLACED_ODB=$(PLACED) PLACED_SDC=tests/cases/placed/unmatched_port.sdc \
	  $(OPENROAD) scripts/check_placed.tcl > $(WORK_HOME)/unmatched_port.log
	grep -q "^FAIL  names: get_ports vout_no_such_port" $(WORK_HOME)/unmatched_port.log
	@echo "cases: 1 passed, 0 failed"

early:
	signoff run signoff/avezzano_tmo.toml --early $(PLACED)

check-floorplan:
	PLACED_ODB=$(PLACED) FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# Each bad input must fail the floorplan check on its own item.
test-floorplan-check:
	PLACED_ODB=$(PLACED) CASE_ODB=$(WORK_HOME)/rotated_macro.odb \
	  $(OPENROAD) tests/cases/rotated_macro/rotate.tcl
	! PLACED_ODB=$(WORK_HOME)/rotated_macro.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
	  FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl > $(WORK_HOME)/rotated_macro.log
	grep -q "^FAIL  macro orientation" $(WORK_HOME)/rotated_macro.log
	! PLACED_ODB=$(PLACED) FLOW_CONFIG=tests/cases/wrong_top_layer/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(WORK_HOME)/wrong_top_layer.log
	grep -q "^FAIL  routing layers" $(WORK_HOME)/wrong_top_layer.log
	@echo "cases: 2 passed, 0 failed"

# The increment enable is timed on this SPEF where one is given, and on
# wires estimated from placement otherwise.
SPARES_SPEF ?=

check-spares:
	PLACED_ODB=$(PLACED) SPARES_SPEF=$(SPARES_SPEF) $(OPENROAD) scripts/check_spares.tcl

# Spares removed with a group clock moved, and the increment enable
# register moved across the core, must each fail on their own items
test-spares-check:
	PLACED_ODB=$(PLACED) CASE_ODB=$(WORK_HOME)/no_spares.odb \
	  $(OPENROAD) tests/cases/spares/remove.tcl
	! PLACED_ODB=$(WORK_HOME)/no_spares.odb SPARES_SPEF= \
	  $(OPENROAD) scripts/check_spares.tcl > $(WORK_HOME)/no_spares.log
	grep -q "^FAIL  distance sg13g2_inv" $(WORK_HOME)/no_spares.log
	grep -q "^FAIL  overlay group" $(WORK_HOME)/no_spares.log
	PLACED_ODB=$(PLACED) CASE_ODB=$(WORK_HOME)/far_enable.odb \
	  $(OPENROAD) tests/cases/spares/far_enable.tcl
	! PLACED_ODB=$(WORK_HOME)/far_enable.odb SPARES_SPEF= \
	  $(OPENROAD) scripts/check_spares.tcl > $(WORK_HOME)/far_enable.log
	grep -q "^FAIL  increment enable slack" $(WORK_HOME)/far_enable.log
	@echo "cases: 2 passed, 0 failed"

# Model arithmetic, generated cases and the curve generator unit test
check-model:
	python3 model/check_model.py
	python3 model/gen_cases.py --check
	bash tests/unit/run_curve_gen.sh

# A case file with one word changed must fail the case comparison
MODEL_BAD = build/model_bad

test-model-check:
	rm -rf $(MODEL_BAD)
	mkdir -p $(MODEL_BAD)
	cp -r tests/cases/basic $(MODEL_BAD)/
	sed -i '3y/0123456789abcdef/123456789abcdef0/' $(MODEL_BAD)/basic/expect.hex
	! python3 model/gen_cases.py --check --out $(MODEL_BAD) basic > $(MODEL_BAD).log
	grep -q "^CHECK FAIL basic/expect.hex differs" $(MODEL_BAD).log
	@echo "cases: 1 passed, 0 failed"

# The product register's load condition stuck at 1 must fail the unit
# test once curve-bank requests are refused, and pass while all are granted
STEP_STUCK = build/unit/step_stuck

test-curve-gen-check:
	rm -rf $(STEP_STUCK)
	mkdir -p $(STEP_STUCK)
	cp rtl/curve_gen.sv $(STEP_STUCK)/
	patch -s -F0 $(STEP_STUCK)/curve_gen.sv tests/cases/unit_mutants/step_stuck.patch
	! cmp -s rtl/curve_gen.sv $(STEP_STUCK)/curve_gen.sv
	! CURVE_GEN_RTL=$(STEP_STUCK)/curve_gen.sv CURVE_GEN_WORK=$(STEP_STUCK)/work HIST_BINS_LIST=8 \
	  bash tests/unit/run_curve_gen.sh > $(STEP_STUCK).log
	grep -q "^PASS HIST_BINS 8, refusals 0%" $(STEP_STUCK).log
	grep -q "^FAIL HIST_BINS 8, refusals 25%" $(STEP_STUCK).log
	@echo "cases: 1 passed, 0 failed"

# Logic reserved for the B0 respin must survive synthesis
SYNTH_NETLIST = $(RESULTS)/1_2_yosys.v

check-reserved:
	python3 scripts/check_reserved.py $(SYNTH_NETLIST)

# A netlist without the overlay flip-flop of window 3 must fail
test-reserved-check:
	sed 's/meta_written\[26\]/meta_written_removed[26]/g' $(SYNTH_NETLIST) > $(WORK_HOME)/no_overlay.v
	! python3 scripts/check_reserved.py $(WORK_HOME)/no_overlay.v > $(WORK_HOME)/no_overlay.log
	grep -q "^FAIL overlay flip-flops of meta_written missing for windows \[3\]" $(WORK_HOME)/no_overlay.log
	@echo "cases: 1 passed, 0 failed"

# ----------------------------------------------------------------
# Own layout checks
# ----------------------------------------------------------------

# The final database with the slow corner's maximum-RC extraction that
# the sign-off writes, so the sign-off must have run on that database.
# There is no estimated mode, and a missing SPEF fails.
CLOCK_ODB  ?= $(FINAL)
CLOCK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

check-clock:
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/check_clock.tcl

# The ring clock meets 3.0 ns, so a limit of 1.0 ns must fail it, and a
# missing SPEF must fail before any timing
test-clock-check:
	! CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_LATENCY_LIMIT_NS=1.0 \
	  $(OPENROAD) scripts/check_clock.tcl > $(WORK_HOME)/tight_latency.log
	grep -q "^FAIL  func   clk_ring .* (limit 1.00)" $(WORK_HOME)/tight_latency.log
	! CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(WORK_HOME)/missing.spef \
	  $(OPENROAD) scripts/check_clock.tcl > $(WORK_HOME)/missing_spef.log
	grep -q "^FAIL  parasitics  slow-corner SPEF not found" $(WORK_HOME)/missing_spef.log
	@echo "cases: 2 passed, 0 failed"

TOPMETAL2_GDS ?= $(RESULTS)/6_final.gds
PYTHON_EXE    ?= python3

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(TOPMETAL2_GDS)

# Two wide TopMetal2 lines 3 um apart must fail the spacing rule
test-topmetal2-check:
	$(PYTHON_EXE) tests/cases/topmetal2/make_case.py $(WORK_HOME)/topmetal2_case.gds
	! $(PYTHON_EXE) scripts/check_topmetal2.py $(WORK_HOME)/topmetal2_case.gds > $(WORK_HOME)/topmetal2_case.log
	grep -q "^FAIL  TM2.bR" $(WORK_HOME)/topmetal2_case.log
	@echo "cases: 1 passed, 0 failed"

# The kit's antenna deck, made stricter at run time: a diode or driver
# counts only from the metal that joins it, and the SRAMs' own metal and
# gates count, which check_antennas does not see
ANTENNA_GDS     ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_DIR     ?= $(WORK_HOME)/antenna
ANTENNA_THREADS ?= 4

check-antenna-gds:
	$(PYTHON_EXE) scripts/check_antenna_gds.py $(ANTENNA_GDS) avezzano_tmo $(ANTENNA_DIR) $(ANTENNA_THREADS)

# A gate joined to a long Metal3 wire must fail, and its copy with a
# diode joined on Metal1 must not
test-antenna-gds-check:
	mkdir -p $(WORK_HOME)
	$(PYTHON_EXE) tests/cases/antenna/make_case.py $(WORK_HOME)/antenna_case.gds
	! $(PYTHON_EXE) scripts/check_antenna_gds.py $(WORK_HOME)/antenna_case.gds antenna_case \
	  $(WORK_HOME)/antenna_case 2 > $(WORK_HOME)/antenna_case.log
	grep -q "^FAIL  Ant.b_Metal3: 1 marker," $(WORK_HOME)/antenna_case.log
	@echo "cases: 1 passed, 0 failed"

# ----------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------

.PHONY: check-fourstate check-fourstate-synth test-fourstate-check \
        check-scan test-scan-check check-idle-power test-idle-power-check \
        check-wall test-wall-check check-wall-fix check-wall-netlist

FOURSTATE_BAD = build/fourstate/no_tx_valid_reset
SCAN_DIR      = build/scan
POWER_DIR     = build/power
POWER_ODB    ?= $(RESULTS)/6_final.odb

# Control outputs known from the assertion of both resets on, RTL
check-fourstate:
	tests/fourstate/run.sh

# The same on the synthesized netlist with the kit's cell models
check-fourstate-synth:
	tests/fourstate/run.sh --netlist $(SYNTH_NETLIST) --name synth

# RTL whose link send valid has lost its reset must fail on both links
test-fourstate-check:
	rm -rf $(FOURSTATE_BAD)_rtl
	mkdir -p $(FOURSTATE_BAD)_rtl
	cp rtl/*.sv $(FOURSTATE_BAD)_rtl/
	sed -i "/^      tx_valid      <= 1'b0;$$/d" $(FOURSTATE_BAD)_rtl/exchange_link.sv
	! cmp -s rtl/exchange_link.sv $(FOURSTATE_BAD)_rtl/exchange_link.sv
	! tests/fourstate/run.sh --rtl $(FOURSTATE_BAD)_rtl --name no_tx_valid_reset > $(FOURSTATE_BAD).log
	grep -q "^FAIL xw_tx_valid " $(FOURSTATE_BAD).log
	grep -q "^FAIL xe_tx_valid " $(FOURSTATE_BAD).log
	@echo "cases: 1 passed, 0 failed"

# Shift through the eight chains of the netlist written from the placed
# database (into build/scan/, never committed)
check-scan:
	tests/scan/run.sh --odb $(PLACED) --dir $(SCAN_DIR)

# Two scan inputs of chain 3 swapped, and one of chain 5 cut, must fail
# on their own chain only
test-scan-check:
	mkdir -p $(SCAN_DIR)
	PLACED_ODB=$(PLACED) SCAN_DIR=$(SCAN_DIR) $(OPENROAD) tests/scan/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log
	python3 tests/scan/break_chain.py swap $(SCAN_DIR)/placed.v $(SCAN_DIR)/chain_order.txt $(SCAN_DIR)/swapped.v 3 100 400
	! tests/scan/run.sh --odb $(PLACED) --dir $(SCAN_DIR) --netlist $(SCAN_DIR)/swapped.v > $(SCAN_DIR)/swapped.log
	grep -q "^FAIL chain 3 .* the pattern comes out after [0-9]* shifts" $(SCAN_DIR)/swapped.log
	test "$$(grep -c '^PASS chain' $(SCAN_DIR)/swapped.log)" -eq 7
	python3 tests/scan/break_chain.py cut $(SCAN_DIR)/placed.v $(SCAN_DIR)/chain_order.txt $(SCAN_DIR)/cut.v 5 350
	! tests/scan/run.sh --odb $(PLACED) --dir $(SCAN_DIR) --netlist $(SCAN_DIR)/cut.v > $(SCAN_DIR)/cut.log
	grep -q "^FAIL chain 5 .* the pattern comes out at no shift count" $(SCAN_DIR)/cut.log
	test "$$(grep -c '^PASS chain' $(SCAN_DIR)/cut.log)" -eq 7
	@echo "cases: 2 passed, 0 failed"

# Idle against full-load standard-cell power, from the netlist of the
# final database with the SPEF beside it (into build/power/, never
# committed)
POWER_PARASITICS ?=
check-idle-power:
	tests/power/run.sh --odb $(POWER_ODB) --dir $(POWER_DIR) \
	  $(if $(POWER_PARASITICS),--parasitics $(POWER_PARASITICS))

# The idle window with scan_mode high, every clock gate open, must fail
test-idle-power-check:
	mkdir -p $(POWER_DIR)
	! tests/power/run.sh --odb $(POWER_ODB) --dir $(POWER_DIR) --case gates_open > $(POWER_DIR)/gates_open.log
	grep -q "^FAIL idle power [0-9.]* mW of [0-9.]* mW full load ([0-9.]*%), limit 15%" $(POWER_DIR)/gates_open.log
	@echo "cases: 1 passed, 0 failed"

# Four tiles in a row against the wall model, RTL, after the committed
# wall case is compared with a fresh run of its generator. Each run that
# make signoff records writes its failed items to a file named after its
# target.
WALL_DIR      = build/wall
WALL_NETLIST ?= $(ECO_RESULTS)/6_final.v
FAILED_ITEMS  = build/failed_items

check-wall:
	python3 model/wall_model.py --check
	tests/wall/run.sh --work $(WALL_DIR)/rtl --items $(FAILED_ITEMS)/$@.txt

# Tile 2 with its west and east receive links swapped must fail on the
# sets that it receives. Its items must name links and not ring, which
# passes. The frame stalls after the first wrong sets and the bench gives
# up, so bench must be named as well.
test-wall-check:
	mkdir -p $(WALL_DIR)
	rm -f $(WALL_DIR)/swapped_items.txt
	python3 tests/wall/swap_links.py tests/wall/wall_tb.sv $(WALL_DIR)/swapped_tb.sv 2
	! tests/wall/run.sh --bench $(WALL_DIR)/swapped_tb.sv --work $(WALL_DIR)/swapped \
	  --items $(WALL_DIR)/swapped_items.txt > $(WALL_DIR)/swapped.log
	grep -q "^FAIL links tile 2 west receive, set 0 word" $(WALL_DIR)/swapped.log
	grep -q "^FAIL links tile 2 east receive, set 0 word" $(WALL_DIR)/swapped.log
	grep -qx links $(WALL_DIR)/swapped_items.txt
	grep -qx bench $(WALL_DIR)/swapped_items.txt
	! grep -qx ring $(WALL_DIR)/swapped_items.txt
	@echo "cases: 1 passed, 0 failed"

# The wall on a copy of the RTL with the link fix of eco/, which A0
# does not carry
WALL_FIX = $(WALL_DIR)/link_abandon

check-wall-fix:
	python3 model/wall_model.py --check
	rm -rf $(WALL_FIX)
	mkdir -p $(WALL_FIX)
	cp -r rtl $(WALL_FIX)/
	patch -d $(WALL_FIX) -p1 -s --fuzz=0 --no-backup-if-mismatch < eco/link_abandon.patch
	tests/wall/run.sh --rtl $(WALL_FIX)/rtl --work $(WALL_FIX)/run

# The same wall of four final netlists with the kit's cell models
check-wall-netlist:
	tests/wall/run.sh --netlist $(WALL_NETLIST) --work $(WALL_DIR)/netlist --items $(FAILED_ITEMS)/$@.txt

# ----------------------------------------------------------------
# Generated views
# ----------------------------------------------------------------

# Feed points where the chip's TopMetal2 straps cross the supply pins
power-sources:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/avezzano_tmo.power.toml \
	  $(OPENROAD) scripts/power_sources.tcl

LAYOUT_ODB ?= $(PLACED)
LAYOUT_PNG ?= runs/placed.png

layout-png:
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_PNG=$(LAYOUT_PNG) $(OPENROAD) scripts/layout_png.tcl

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

ci:
	$(MAKE) check-model
	$(MAKE) test-model-check
	$(MAKE) test-curve-gen-check
	$(MAKE) check-fourstate
	$(MAKE) test-fourstate-check
	$(MAKE) check-wall-fix
	$(MAKE) test-wall-check
	$(MAKE) test-link-abandon-check
	$(MAKE) check-wall-b1
	$(MAKE) check-wall-b1-flag
	$(MAKE) b3-rtl
	$(MAKE) b4-rtl
	$(MAKE) check-wall-b4
	$(MAKE) check-wall-b4-flag
	$(MAKE) b4-check-cases
	$(MAKE) test-link-disable-check
	$(MAKE) test-wall-reset-check
	$(MAKE) test-wall-ring-check
	$(MAKE) check-respin-views
	$(MAKE) test-respin-views-check
	$(MAKE) check-core-reset-split
	$(MAKE) test-core-reset-split-check
	$(MAKE) check-link-split
	$(MAKE) test-link-split-check
	$(MAKE) test-signoff-verdict-check
	$(MAKE) test-antenna-gds-check
	$(MAKE) function
	$(MAKE) place
	$(MAKE) check-reserved
	$(MAKE) test-reserved-check
	$(MAKE) check-fourstate-synth
	$(MAKE) check-scan
	$(MAKE) test-scan-check
	$(MAKE) check-placed
	$(MAKE) test-placed-check
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) test-floorplan-check
	$(MAKE) check-spares
	$(MAKE) test-spares-check

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------

# The whole flow to GDS with the ECO stage, the sign-off command in both
# modes and the own scripts on the final database. Every step runs even
# after a failure, and the target fails if any of them did.
FINAL         = $(ECO_RESULTS)/6_final.odb
SIGNOFF_OUT   = build/signoff/avezzano_tmo
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=
OWN_CHECKS    = check-model check-fourstate check-fourstate-synth check-reserved \
                check-scan check-placed check-spares check-clock check-idle-power \
                check-topmetal2 check-antenna-gds check-wall check-wall-netlist

# The hand-off views are built ahead of the sign-off, which compares
# the committed ones with them, so they extract the database themselves.
# Revision B0's two variants follow on A0's final database
# (signoff-b0 in eco/b0_layout.mk).
.PHONY: signoff signoff-a0 signoff-b0-part signoff-b1-part signoff-b2-part signoff-b3-part signoff-b4-part \
        signoff-bad-inputs \
        test-signoff-verdict-check
SIGNOFF_FAILURES = build/signoff_failures.txt
SIGNOFF_LISTED  ?= signoff/pending
SIGNOFF_NAMES    = avezzano_tmo avezzano_tmo_b0 avezzano_tmo_b0_flag avezzano_tmo_b1 avezzano_tmo_b1_flag \
                   avezzano_tmo_b2 avezzano_tmo_b2_flag avezzano_tmo_b3 avezzano_tmo_b3_flag \
                   avezzano_tmo_b4 avezzano_tmo_b4_flag

# Each failing step is written to the failures file as its revision and
# name, followed by the items that failed where the step writes them
# (a0 check-wall abandon links ring). A part that failed without naming
# a step is written as a whole, which no row can list. B1 to B4 run
# beside B0, and each of their variants' layouts waits for a fresh final
# database of the variant that it is laid out on.
signoff:
	mkdir -p build
	rm -f $(SIGNOFF_FAILURES)
	$(MAKE) signoff-a0 || { grep -qs '^a0 ' $(SIGNOFF_FAILURES) || echo "a0 signoff-a0" >> $(SIGNOFF_FAILURES); }
	touch $(RESPIN_WAIT_STAMP)
	$(MAKE) -j 6 --output-sync=target signoff-b0-part signoff-b1-part signoff-b2-part signoff-b3-part \
	  signoff-b4-part signoff-bad-inputs RESPIN_WAIT=1
	python3 scripts/signoff_verdict.py --failures $(SIGNOFF_FAILURES) --listed $(SIGNOFF_LISTED) \
	  --reports build/signoff $(SIGNOFF_NAMES)

signoff-b0-part:
	$(MAKE) signoff-b0 || { grep -qs '^b0' $(SIGNOFF_FAILURES) || echo "b0 signoff-b0" >> $(SIGNOFF_FAILURES); }

signoff-b1-part signoff-b2-part signoff-b3-part signoff-b4-part: signoff-%-part:
	$(MAKE) signoff-$* || { grep -qs '^$*' $(SIGNOFF_FAILURES) || echo "$* signoff-$*" >> $(SIGNOFF_FAILURES); }

# The bad inputs of the own checks that need A0's final database and its
# sign-off extraction
SIGNOFF_BAD_INPUTS = test-clock-check test-idle-power-check test-topmetal2-check test-base-layers-check \
                     test-eco-gates-check test-spares-b0-check

signoff-bad-inputs:
	for target in $(SIGNOFF_BAD_INPUTS); do \
	  $(MAKE) $$target POWER_ODB=$(FINAL) POWER_DIR=build/power_bad || echo "a0 $$target" >> $(SIGNOFF_FAILURES); \
	done

signoff-a0:
	$(MAKE) eco
	status=0; \
	$(MAKE) handoff HANDOFF_SPEF_DIR= || { echo "a0 handoff" >> $(SIGNOFF_FAILURES); status=1; }; \
	signoff run signoff/avezzano_tmo.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || \
	  { echo "a0 signoff" >> $(SIGNOFF_FAILURES); status=1; }; \
	for check in $(OWN_CHECKS); do \
	  rm -f $(FAILED_ITEMS)/$$check.txt; \
	  $(MAKE) $$check PLACED=$(FINAL) CLOCK_ODB=$(FINAL) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    SPARES_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    POWER_ODB=$(FINAL) TOPMETAL2_GDS=$(ECO_RESULTS)/6_final.gds ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds || \
	    { echo "FAIL  $$check"; echo a0 $$check $$(cat $(FAILED_ITEMS)/$$check.txt 2> /dev/null) >> $(SIGNOFF_FAILURES); \
	      status=1; }; \
	done; \
	exit $$status

# Sign-off verdicts all PASS with A0's wall runs failing on the listed
# items must pass. Each of these must not: an own check of B1 failing
# beside them, A0's wall also failing on pixels, on the bench, or with
# no items named, and a listed item that passed.
VERDICT_CASE = build/verdict_case
VERDICT      = python3 scripts/signoff_verdict.py --listed $(SIGNOFF_LISTED) --reports $(VERDICT_CASE)/reports \
               $(SIGNOFF_NAMES) --failures

test-signoff-verdict-check:
	rm -rf $(VERDICT_CASE)
	for name in $(SIGNOFF_NAMES); do \
	  mkdir -p $(VERDICT_CASE)/reports/$$name && echo '{"verdict": "PASS"}' > $(VERDICT_CASE)/reports/$$name/report.json; \
	done

	printf 'a0 check-wall abandon links ring\na0 check-wall-netlist abandon links ring\n' > $(VERDICT_CASE)/listed.txt
	$(VERDICT) $(VERDICT_CASE)/listed.txt > $(VERDICT_CASE)/listed.log
	grep -q "^LISTED  a0 check-wall ring: R24" $(VERDICT_CASE)/listed.log
	test "$$(grep -c '^LISTED  ' $(VERDICT_CASE)/listed.log)" -eq 6

	printf 'a0 check-wall abandon links ring\na0 check-wall-netlist abandon links ring\nb1 check-wall-b1 links\n' \
	  > $(VERDICT_CASE)/unlisted.txt
	! $(VERDICT) $(VERDICT_CASE)/unlisted.txt > $(VERDICT_CASE)/unlisted.log
	grep -q "^FAIL  b1 check-wall-b1 links: failed and not listed" $(VERDICT_CASE)/unlisted.log

	printf 'a0 check-wall abandon links pixels ring\na0 check-wall-netlist abandon links ring\n' > $(VERDICT_CASE)/pixels.txt
	! $(VERDICT) $(VERDICT_CASE)/pixels.txt > $(VERDICT_CASE)/pixels.log
	grep -q "^FAIL  a0 check-wall pixels: failed and not listed" $(VERDICT_CASE)/pixels.log

	printf 'a0 check-wall abandon bench links ring\na0 check-wall-netlist abandon links ring\n' > $(VERDICT_CASE)/bench.txt
	! $(VERDICT) $(VERDICT_CASE)/bench.txt > $(VERDICT_CASE)/bench.log
	grep -q "^FAIL  a0 check-wall bench: the run could not be judged" $(VERDICT_CASE)/bench.log

	printf 'a0 check-wall\na0 check-wall-netlist abandon links ring\n' > $(VERDICT_CASE)/no_items.txt
	! $(VERDICT) $(VERDICT_CASE)/no_items.txt > $(VERDICT_CASE)/no_items.log
	grep -q "^FAIL  a0 check-wall: failed and not listed" $(VERDICT_CASE)/no_items.log

	printf 'a0 check-wall abandon links ring\na0 check-wall-netlist links ring\n' > $(VERDICT_CASE)/passed.txt
	! $(VERDICT) $(VERDICT_CASE)/passed.txt > $(VERDICT_CASE)/passed.log
	grep -q "^FAIL  a0 check-wall-netlist abandon: listed but passed, so its row must be removed" \
	  $(VERDICT_CASE)/passed.log
	@echo "cases: 6 passed, 0 failed"

clean:
	rm -rf $(WORK_HOME)

# ----------------------------------------------------------------
# Hand-off views and revision B0
# ----------------------------------------------------------------

include flow/handoff.mk
include eco/b0.mk
include eco/b0_layout.mk
include eco/checks.mk
include eco/b1.mk
include eco/b2.mk
include eco/b3.mk
include eco/b4.mk
include eco/respin_layout.mk
include eco/b1_tests.mk
include eco/b2_tests.mk
include eco/b3_tests.mk
include eco/b4_tests.mk
include tests/wall/wall.mk
