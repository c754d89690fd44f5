# ------------------------------------------------------------------
# avezzano_tmo_b4.toml    Sign-off configuration of revision B4
# ------------------------------------------------------------------

include  = ["signoff/avezzano_tmo.limits.toml", "signoff/avezzano_tmo.power.toml"]
design   = "eco/design_b4.json"
patience = 3

# The netlist comes from make b4-synth, the database from the ECO script
# on the final database of variant b3.
[files]
synth = "build/b4/synth/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/avezzano_tmo/b4/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/avezzano_tmo/b4/6_final.gds"

# ------------------------------------------------------------------
# Metal-only change of A0, by way of B0 to B3
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/results/ihp-sg13g2/avezzano_tmo/eco/6_final.odb"
keep   = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "B4 rewires spare cells left free by B0 to B3 in metal and adds, moves or resizes no cell of A0"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/avezzano_tmo.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Scan ports and the shift mode have no budget in the specification.
# The block assumes 3 ns outside it, as for the video ports.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port is driven by a four-fold buffer and loaded with 10 fF.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# A release leaves the kit's extra DRC rules out above 10,000 cells,
# so the working runs do the same.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "scan mode passes each reset port straight to its flip-flops, and the resets are held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer of every clock it reaches"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync_core.rst_sync"]
modes  = ["func"]
reason = "the synchronized core reset clears the ring bridge's core-ready reset synchronizer at once and is released through it, and the ring side reads that state only through the two-flop synchronizer u_ring_bridge.u_core_ready_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.request", "u_ring_bridge.ack", "u_ring_bridge.core_free"]
reason = "four-phase handshake of the ring bridge, each level held until the far side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_write", "u_ring_node.access_addr", "u_ring_node.access_wdata",
          "u_config_regs.acc_rdata", "u_config_regs.acc_err"]
reason = "access and response words held stable while the request or acknowledge that qualifies them passes its synchronizer"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the registers at the floorplan and the chains are stitched after placement"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The committed views against those that make handoff built from the
# variant's final database
[[rebuilt]]
committed = "views/avezzano_tmo-b4/*.lef"
built     = "build/handoff/avezzano_tmo-b4/*.lef"

[[rebuilt]]
committed = "views/avezzano_tmo-b4/*.lib"
built     = "build/handoff/avezzano_tmo-b4/*.lib"

[[rebuilt]]
committed = "views/avezzano_tmo-b4/*.sdc"
built     = "build/handoff/avezzano_tmo-b4/*.sdc"

[[rebuilt]]
committed = "views/avezzano_tmo-b4/*.csv"
built     = "build/handoff/avezzano_tmo-b4/*.csv"
