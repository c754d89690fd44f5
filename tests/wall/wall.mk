# ----------------------------------------------------------------
# wall.mk    Wall runs of revisions B1 to B4, reset bad inputs
# ----------------------------------------------------------------

.PHONY: check-wall-b1 check-wall-b1-flag check-wall-netlist-b1 check-wall-netlist-b1-flag \
        check-wall-b2 check-wall-b2-flag check-wall-netlist-b2 check-wall-netlist-b2-flag \
        check-wall-b3 check-wall-b3-flag check-wall-netlist-b3 check-wall-netlist-b3-flag \
        check-wall-b4 check-wall-b4-flag check-wall-netlist-b4 check-wall-netlist-b4-flag \
        test-wall-reset-check test-wall-ring-check

WALL_DIR     ?= build/wall
FAILED_ITEMS ?= build/failed_items

# Patched RTL from make b1-rtl and final netlists of the B1 layout
WALL_B1_RTL          ?= build/b1/rtl
WALL_B1_FLAG_RTL     ?= build/b1_flag/rtl
WALL_NETLIST_B1      ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b1/6_final.v
WALL_NETLIST_B1_FLAG ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b1_flag/6_final.v

# ----------------------------------------------------------------
# Revision B1
# ----------------------------------------------------------------

# Each variant against its own wall case, after every committed wall
# case is compared with a fresh run of its generator. The failed items
# go to a file named after the target, for make signoff.
check-wall-b1:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B1_RTL) --case tests/cases/wall_b1 --work $(WALL_DIR)/b1 \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-b1-flag:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B1_FLAG_RTL) --case tests/cases/wall_b1_flag --work $(WALL_DIR)/b1_flag \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-netlist-b1:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B1) --case tests/cases/wall_b1 --work $(WALL_DIR)/netlist_b1 \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-netlist-b1-flag:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B1_FLAG) --case tests/cases/wall_b1_flag \
	  --work $(WALL_DIR)/netlist_b1_flag --items $(FAILED_ITEMS)/$@.txt

# B2 works as B1 apart from the two ring cycles of its core-ready
# synchronizer, so each variant runs the case of its B1 variant.
WALL_B2_RTL          ?= build/b2/rtl
WALL_B2_FLAG_RTL     ?= build/b2_flag/rtl
WALL_NETLIST_B2      ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b2/6_final.v
WALL_NETLIST_B2_FLAG ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b2_flag/6_final.v

check-wall-b2:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B2_RTL) --case tests/cases/wall_b1 --work $(WALL_DIR)/b2 \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-b2-flag:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B2_FLAG_RTL) --case tests/cases/wall_b1_flag --work $(WALL_DIR)/b2_flag \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-netlist-b2:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B2) --case tests/cases/wall_b1 --work $(WALL_DIR)/netlist_b2 \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-netlist-b2-flag:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B2_FLAG) --case tests/cases/wall_b1_flag \
	  --work $(WALL_DIR)/netlist_b2_flag --items $(FAILED_ITEMS)/$@.txt

# B3 sends the words of a set in the same cycles as B1 while the
# neighbour takes each at once, so each variant runs the case of its B1
# variant too.
WALL_B3_RTL          ?= build/b3/rtl
WALL_B3_FLAG_RTL     ?= build/b3_flag/rtl
WALL_NETLIST_B3      ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b3/6_final.v
WALL_NETLIST_B3_FLAG ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b3_flag/6_final.v

check-wall-b3:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B3_RTL) --case tests/cases/wall_b1 --work $(WALL_DIR)/b3 \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-b3-flag:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B3_FLAG_RTL) --case tests/cases/wall_b1_flag --work $(WALL_DIR)/b3_flag \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-netlist-b3:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B3) --case tests/cases/wall_b1 --work $(WALL_DIR)/netlist_b3 \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-netlist-b3-flag:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B3_FLAG) --case tests/cases/wall_b1_flag \
	  --work $(WALL_DIR)/netlist_b3_flag --items $(FAILED_ITEMS)/$@.txt

# B4 differs from B3 only after a disable with a set partly received,
# which the wall cases never make, so each variant runs the case of its
# B1 variant too.
WALL_B4_RTL          ?= build/b4/rtl
WALL_B4_FLAG_RTL     ?= build/b4_flag/rtl
WALL_NETLIST_B4      ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b4/6_final.v
WALL_NETLIST_B4_FLAG ?= build/flow/results/ihp-sg13g2/avezzano_tmo/b4_flag/6_final.v

check-wall-b4:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B4_RTL) --case tests/cases/wall_b1 --work $(WALL_DIR)/b4 \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-b4-flag:
	python3 model/wall_model.py --check
	tests/wall/run.sh --rtl $(WALL_B4_FLAG_RTL) --case tests/cases/wall_b1_flag --work $(WALL_DIR)/b4_flag \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-netlist-b4:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B4) --case tests/cases/wall_b1 --work $(WALL_DIR)/netlist_b4 \
	  --items $(FAILED_ITEMS)/$@.txt

check-wall-netlist-b4-flag:
	tests/wall/run.sh --netlist $(WALL_NETLIST_B4_FLAG) --case tests/cases/wall_b1_flag \
	  --work $(WALL_DIR)/netlist_b4_flag --items $(FAILED_ITEMS)/$@.txt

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

# Two ring node mutants on the same base. The first keeps ring_out_valid
# through a ring reset and must fail the port check on tile 1. The second
# leaves the ring reset in its response state, so every node sends a flit
# that no request asked for, and the one of tile 3 after the power-on reset
# must fail as a packet with no access outstanding. The bench prints only
# the first eight misses of a check and takes a packet that arrives while
# an access is awaited as a wrong response, so the stray flit has to come
# while the master is idle.
WALL_RING_BAD = $(WALL_DIR)/ring_check

test-wall-ring-check:
	rm -rf $(WALL_RING_BAD)
	mkdir -p $(WALL_RING_BAD)/valid_kept $(WALL_RING_BAD)/response_state
	cp -r rtl $(WALL_RING_BAD)/
	patch -d $(WALL_RING_BAD) -p1 -s --fuzz=0 --no-backup-if-mismatch < eco/link_abandon.patch

	cp -r $(WALL_RING_BAD)/rtl $(WALL_RING_BAD)/valid_kept/
	sed "/if (!rst_n) begin/{n;/ring_out_valid <= 1'b0;/d}" $(WALL_RING_BAD)/rtl/ring_node.sv \
	  > $(WALL_RING_BAD)/valid_kept/rtl/ring_node.sv
	! cmp -s $(WALL_RING_BAD)/rtl/ring_node.sv $(WALL_RING_BAD)/valid_kept/rtl/ring_node.sv
	! tests/wall/run.sh --rtl $(WALL_RING_BAD)/valid_kept/rtl --work $(WALL_RING_BAD)/valid_kept/run \
	  --jobs 2 > $(WALL_RING_BAD)/valid_kept.log
	grep -q "^FAIL ports tile 1 has ring_out_valid 1 in ring reset" $(WALL_RING_BAD)/valid_kept.log
	grep -q "^PASS ring " $(WALL_RING_BAD)/valid_kept.log

	cp -r $(WALL_RING_BAD)/rtl $(WALL_RING_BAD)/response_state/
	sed "/if (!rst_n) begin/{n;s/node_state <= NODE_IDLE;/node_state <= NODE_RESPOND_DATA;/}" \
	  $(WALL_RING_BAD)/rtl/ring_node.sv > $(WALL_RING_BAD)/response_state/rtl/ring_node.sv
	! cmp -s $(WALL_RING_BAD)/rtl/ring_node.sv $(WALL_RING_BAD)/response_state/rtl/ring_node.sv
	! tests/wall/run.sh --rtl $(WALL_RING_BAD)/response_state/rtl --work $(WALL_RING_BAD)/response_state/run \
	  --jobs 2 > $(WALL_RING_BAD)/response_state.log
	grep -q "^FAIL ring packet of [0-9]* flits with header [0-9a-f]* came back with no access outstanding" \
	  $(WALL_RING_BAD)/response_state.log
	grep -q "^PASS ports " $(WALL_RING_BAD)/response_state.log
	@echo "cases: 2 passed, 0 failed"
