# ----------------------------------------------------------------
# outline.tcl    Core and die outline from synthesized area
# ----------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------
# Area that the floorplan will hold
# ----------------------------------------------------------------

# ABC buffers are removed right after the floorplan is made, so they
# are left out. Each flip-flop counts at the size of its scan twin, and
# each tied pin gets a tie cell of its own, because both changes follow
# before the power grid.
set cell_area   0.0
set macro_area  0.0
set buffer_area 0.0
set tie_loads   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match sg13g2_buf_* $name]} {
    set buffer_area [expr {$buffer_area + [master_area $master]}]
  } elseif {[string match sg13g2_tie* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        incr tie_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  } else {
    set scan_twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if {[string match sg13g2_df* $name] && $scan_twin ne "NULL"} {
      set master $scan_twin
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set tie_area  [expr {$tie_loads * [master_area [$db findMaster sg13g2_tielo]]}]
set cell_area [expr {$cell_area + $tie_area}]

# ----------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------

set utilization [expr {$::env(CORE_UTIL_TARGET) / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set site_width  0.48
set row_height  3.78
set core_width  [expr {$site_width * round(sqrt($core_area * $::env(CORE_ASPECT_WIDTH)) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# The margins outside the core are rounded up to whole sites and rows,
# so that rows and tracks start on the die's grid.
set margin_x   [expr {$site_width * ceil($::env(DIE_MARGIN) / $site_width)}]
set margin_y   [expr {$row_height * ceil($::env(DIE_MARGIN) / $row_height)}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2 with %d tie cells, macros %.0f um2, ABC buffers %.0f um2 left out" \
  $cell_area $tie_loads $macro_area $buffer_area]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------
# Registers kept for the B0 respin
# ----------------------------------------------------------------

# The window ID one stage ahead of the increment enable has no load in
# A0, so the floorplan's dead-logic removal would delete it. B0 selects the
# overlay bit from it with spare muxes.
foreach inst [$block getInsts] {
  if {[string match "u_zone_stats.tally_window*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
