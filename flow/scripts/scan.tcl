# ----------------------------------------------------------------
# scan.tcl    Scan flip-flop replacement
# ----------------------------------------------------------------

# Every flip-flop is swapped for its scan twin here, ahead of the power
# grid, because scan_replace crashes on this kit once the grid exists.
# The chains are stitched by location after global placement.

# The B0 window-ID registers were held through dead-logic removal only.
# They are released so that they are replaced and chained like the rest.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_zone_stats.tally_window*" [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

scan_replace
