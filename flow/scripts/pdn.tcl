# ----------------------------------------------------------------
# pdn.tcl    Rails, straps and SRAM supply taps
# ----------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

# The SRAM array supply has no pin of its own on the block.
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, whose straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.2  -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------

# The SRAM supply pins run north-south on Metal4 over the full macro
# height, so the core grid's Metal5 straps cross every one of them.
# This grid only adds the vias at those crossings.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}

define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
