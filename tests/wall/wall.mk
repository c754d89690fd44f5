# ----------------------------------------------------------------
# wall.mk    Wall runs of revision B1 and the reset bad inputs
# ----------------------------------------------------------------

.PHONY: check-wall-b1 check-wall-b1-flag check-wall-netlist-b1 check-wall-netlist-b1-flag \
        test-wall-reset-check

WALL_DIR ?= build/wall

# Patched RTL from make b1-rtl and final netlists of the B1 layout
WALL_B1_RTL          ?= build/b1/rtl
WALL_B1_FLAG_RTL     ?= build/b1_flag/rtl
WALL_NETLIST_B1      ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b1/6_final.v
WALL_NETLIST_B1_FLAG ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b1_flag/6_final.v

# ----------------------------------------------------------------
# Revision B1
# ----------------------------------------------------------------

# Each variant against its own wall case, after every committed wall
# case is compared with a fresh run of its generator
check-wall-b1:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B1_RTL) --case tests/cases/wall_b1 --work $(WALL_DIR)/b1

check-wall-b1-flag:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B1_FLAG_RTL) --case tests/cases/wall_b1_flag --work $(WALL_DIR)/b1_flag

check-wall-netlist-b1:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B1) --case tests/cases/wall_b1 --work $(WALL_DIR)/netlist_b1

check-wall-netlist-b1-flag:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B1_FLAG) --case tests/cases/wall_b1_flag \
	  --work $(WALL_DIR)/netlist_b1_flag

# ----------------------------------------------------------------
# Bad inputs of the reset checks
# ----------------------------------------------------------------

# On A0 with the link fix, which passes the wall. Tile 0 rejoining
# without its register writes must fail on its pixels of frame 10. A case
# that takes the accesses cut by a ring reset in their core as never done
# must fail on the read-back and the pixels of the write to tile 1, while
# the three ring resets still land as planned.
WALL_RESET_BAD = $(WALL_DIR)/reset_check

test-wall-reset-check:
	rm -rf $(WALL_RESET_BAD)
	mkdir -p $(WALL_RESET_BAD)
	cp -r rtl $(WALL_RESET_BAD)/
	patch -d $(WALL_RESET_BAD) -p1 -s --fuzz=0 --no-backup-if-mismatch < eco/link_abandon.patch
	! tests/wall/run.sh --rtl $(WALL_RESET_BAD)/rtl --work $(WALL_RESET_BAD)/run \
	  --plusarg +skip_rejoin_writes=0 > $(WALL_RESET_BAD)/no_rejoin_writes.log
	grep -q "^FAIL pixels tile 0 frame 10 pixel" $(WALL_RESET_BAD)/no_rejoin_writes.log
	python3 model/wall_model.py --variant a0 --bad-ring-reset --out $(WALL_RESET_BAD)/ring_undone
	! tests/wall/run.sh --rtl $(WALL_RESET_BAD)/rtl --case $(WALL_RESET_BAD)/ring_undone \
	  --work $(WALL_RESET_BAD)/run > $(WALL_RESET_BAD)/ring_undone.log
	grep -q "^FAIL ring entry [0-9]* (phase 09), tile 1 read of 0016 returned 0003, expected 0001" \
	  $(WALL_RESET_BAD)/ring_undone.log
	grep -q "^FAIL pixels tile 1 frame 10 pixel" $(WALL_RESET_BAD)/ring_undone.log
	grep -q "^PASS ringreset 3 compared" $(WALL_RESET_BAD)/ring_undone.log
	@echo "cases: 2 passed, 0 failed"
