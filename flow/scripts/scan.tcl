# ----------------------------------------------------------------
# scan.tcl    Scan flip-flop replacement
# ----------------------------------------------------------------

# Every flip-flop is swapped for its scan twin here, ahead of the power
# grid, because scan_replace crashes on this kit once the grid exists.
# The chains are stitched by location after global placement.
scan_replace
