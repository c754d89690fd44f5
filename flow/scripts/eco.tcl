# ----------------------------------------------------------------
# eco.tcl    Timing repair on the routed database
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# ----------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
# Hold only: in run r11, repair of slew and setup on the routed database
# added buffers whose new wires cost 1.2 ns of setup, where the route had
# met setup with 0.039 ns to spare.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Every net on a new, moved or resized cell loses its wires, so that the
# router draws it again from the incremental guides.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "ECO nets to route again: $touched"
global_route -end_incremental

# ----------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -or_seed $::env(OR_SEED) -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
