# ----------------------------------------------------------------
# rotate.tcl    Placed database with one SRAM turned R90
# ----------------------------------------------------------------

# Usage: PLACED_ODB=FILE CASE_ODB=FILE openroad -no_init -exit rotate.tcl
# The floorplan check must fail on the copy, because R90 turns the SRAM's
# Metal4 supply pins east-west, parallel to the Metal5 straps.

read_db $::env(PLACED_ODB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_lut_bank0[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "Turned [$inst getName] to [$inst getOrient]"
  }
}

write_db $::env(CASE_ODB)
