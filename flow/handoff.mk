# ----------------------------------------------------------------
# handoff.mk    Hand-off views of the routed block
# ----------------------------------------------------------------

# The database, its sign-off extractions and the names can each be set
# on the command line, for example for revision B0:
#   make handoff HANDOFF_VARIANT=b0 HANDOFF_ODB=... HANDOFF_SPEF_DIR=...
# A SPEF folder that does not exist makes the views extract their own.
HANDOFF_NAME      ?= avezzano_tmo
HANDOFF_VARIANT   ?=
HANDOFF_TAG       := $(HANDOFF_NAME)$(if $(HANDOFF_VARIANT),-$(HANDOFF_VARIANT))

HANDOFF_ODB       ?= build/flow/results/ihp-sg13g2/avezzano_tmo/eco/6_final.odb
HANDOFF_GDS       ?= $(patsubst %.odb,%.gds,$(HANDOFF_ODB))
HANDOFF_SPEF_DIR  ?= build/signoff/$(HANDOFF_TAG)/parasitics
HANDOFF_ECO       ?= flow/scripts/eco.tcl
HANDOFF_ECO_LIBS  ?=
HANDOFF_FUNC_SDC  ?= flow/constraints/avezzano_tmo.sdc
HANDOFF_SHIFT_SDC ?= flow/constraints/shift.sdc

HANDOFF_DIR       ?= build/handoff/$(HANDOFF_TAG)
HANDOFF_VIEWS     ?= views/$(HANDOFF_TAG)

HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads 1 -exit

# ----------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------

HANDOFF_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAMS     = RM_IHPSG13_1P_256x64_c2_bm_bist \
                    RM_IHPSG13_1P_256x32_c2_bm_bist \
                    RM_IHPSG13_1P_256x48_c2_bm_bist

# Extraction corners of the sign-off and their Liberty corners. The
# kit's fast SRAM views are at -55 C, against -40 C for the cells.
HANDOFF_CORNERS       = slow typ fast
HANDOFF_RC_slow       = slow_1p08V_125C
HANDOFF_RC_typ        = typ_1p20V_25C
HANDOFF_RC_fast       = fast_1p32V_m40C
HANDOFF_SRAM_PVT_slow = slow_1p08V_125C
HANDOFF_SRAM_PVT_typ  = typ_1p20V_25C
HANDOFF_SRAM_PVT_fast = fast_1p32V_m55C

handoff_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(HANDOFF_RC_$(1)).lib \
               $(foreach cell,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIBS)/$(cell)_$(HANDOFF_SRAM_PVT_$(1)).lib)

# ----------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------

HANDOFF_BASE     = $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_SOURCE   = $(HANDOFF_DIR)/logs/source.txt
HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef)
HANDOFF_MODELS   = $(HANDOFF_BASE)_slow.lib $(HANDOFF_BASE)_fast.lib
HANDOFF_SDCS     = $(HANDOFF_BASE)_func.sdc $(HANDOFF_BASE)_shift.sdc
HANDOFF_LAYOUT   = $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE)_power.v \
                   $(HANDOFF_BASE)_pins.csv

# Small enough to review, so committed under views/
HANDOFF_REVIEWED = $(HANDOFF_BASE).lef $(HANDOFF_MODELS) $(HANDOFF_SDCS) \
                   $(HANDOFF_BASE)_pins.csv

HANDOFF_ALL = $(HANDOFF_BASE).gds $(HANDOFF_LAYOUT) $(HANDOFF_MODELS) $(HANDOFF_SDCS) \
              $(HANDOFF_SPEFS) $(HANDOFF_BASE)_eco.tcl

.PHONY: handoff handoff-views handoff-clean FORCE

handoff: $(HANDOFF_DIR)/SHA256SUMS

handoff-views: handoff
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_REVIEWED) $(HANDOFF_VIEWS)/

handoff-clean:
	rm -rf $(HANDOFF_DIR)

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_ALL)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_ALL)) > SHA256SUMS
	@ls -l $(HANDOFF_ALL)

# Every view is rebuilt when the database or the extractions named on
# the command line change, even to older files.
$(HANDOFF_SOURCE): FORCE
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(HANDOFF_ODB) $(HANDOFF_SPEF_DIR)) | cmp -s - $@ || \
	  printf '%s\n' $(abspath $(HANDOFF_ODB) $(HANDOFF_SPEF_DIR)) > $@

# ----------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------

$(HANDOFF_BASE).gds: $(HANDOFF_GDS) $(HANDOFF_SOURCE)
	cp $(HANDOFF_GDS) $@

# Procedures that the ECO script sources go beside it under their own names
$(HANDOFF_BASE)_eco.tcl: $(HANDOFF_ECO) $(HANDOFF_ECO_LIBS) $(HANDOFF_SOURCE)
	cp $(HANDOFF_ECO) $@
	$(if $(HANDOFF_ECO_LIBS),cp $(HANDOFF_ECO_LIBS) $(@D)/)

$(HANDOFF_LAYOUT) &: $(HANDOFF_ODB) $(HANDOFF_SOURCE) flow/scripts/handoff_views.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_BASE=$(HANDOFF_BASE) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/views.log

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

# The sign-off's extractions are taken where they exist. Otherwise the
# database is extracted here with the kit's rules, scaled to each
# corner as the sign-off scales them.
$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) $(HANDOFF_SOURCE) flow/scripts/handoff_extract.tcl
	if [ -f $(HANDOFF_SPEF_DIR)/$(HANDOFF_RC_slow).spef ]; then \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SPEF_DIR)/$(HANDOFF_RC_$(corner)).spef $(HANDOFF_BASE)_$(corner).spef &&) \
	  echo "parasitics: sign-off extractions from $(HANDOFF_SPEF_DIR)" > $(HANDOFF_DIR)/logs/parasitics.log; \
	else \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_BASE=$(HANDOFF_BASE) \
	    HANDOFF_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_extract.tcl > $(HANDOFF_DIR)/logs/parasitics.log; \
	fi

# ----------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------

# One session for each corner. With both loaded, the fast model takes
# the slow corner's clock-to-output times.
$(HANDOFF_BASE)_%.lib: $(HANDOFF_BASE)_%.spef $(HANDOFF_FUNC_SDC) flow/scripts/handoff_model.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$(call handoff_libs,$*)" \
	  HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_FUNC_SDC) \
	  HANDOFF_LIBRARY=$(HANDOFF_NAME)_$* HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_model.tcl > $(HANDOFF_DIR)/logs/model_$*.log

$(HANDOFF_BASE)_func.sdc: HANDOFF_MODE_SDC = $(HANDOFF_FUNC_SDC)
$(HANDOFF_BASE)_shift.sdc: HANDOFF_MODE_SDC = $(HANDOFF_SHIFT_SDC)

$(HANDOFF_BASE)_%.sdc: $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) $(HANDOFF_SPEFS) flow/scripts/handoff_sdc.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF_MODE_SDC) HANDOFF_OUT=$@ \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF_BASE)_$(corner).spef) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log
