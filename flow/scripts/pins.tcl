# ----------------------------------------------------------------
# pins.tcl    Pin groups by die edge
# ----------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set halo    $::env(MACRO_HALO)

# ----------------------------------------------------------------
# Channels and hub from the placed macros
# ----------------------------------------------------------------

set west_rows {}
set east_rows {}
set hub_x0 $core_x0
set hub_x1 $core_x1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0  [ord::dbu_to_microns [$box xMin]]
  set x1  [ord::dbu_to_microns [$box xMax]]
  set y0  [ord::dbu_to_microns [$box yMin]]
  set y1  [ord::dbu_to_microns [$box yMax]]
  if {$x0 - $core_x0 < $core_x1 - $x1} {
    lappend west_rows [list $y0 $y1]
    set hub_x0 [expr {max($hub_x0, $x1 + $halo)}]
  } else {
    lappend east_rows [list $y0 $y1]
    set hub_x1 [expr {min($hub_x1, $x0 - $halo)}]
  }
}

# Channels are the gaps between macro rows wider than two halos, listed
# north to south. Pins keep a halo away from the macro faces.
proc channels {rows halo} {
  set spans {}
  set rows [lsort -real -decreasing -index 0 [lsort -unique $rows]]
  foreach upper [lrange $rows 0 end-1] lower [lrange $rows 1 end] {
    set top    [lindex $upper 0]
    set bottom [lindex $lower 1]
    if {$top - $bottom > 2 * $halo} {
      lappend spans [list [expr {$bottom + $halo}] [expr {$top - $halo}]]
    }
  }
  return $spans
}

set west_channels [channels $west_rows $halo]
set east_channels [channels $east_rows $halo]
if {[llength $west_channels] != 3 || [llength $east_channels] != 3} {
  utl::error FLW 2 "Expected three channels on each side, found [llength $west_channels] and [llength $east_channels]"
}

# ----------------------------------------------------------------
# Groups
# ----------------------------------------------------------------

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

proc pin_group {patterns region} {
  set names [ports $patterns]
  if {![llength $names]} {
    utl::error FLW 3 "No ports match $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $region
  set_io_pin_constraint -pin_names $names -group -order
}

# Video enters the north channel and the west link the middle channel,
# beside the curve banks it reads and writes. The east edge mirrors it.
lassign [lindex $west_channels 0] y0 y1
pin_group {vin_*} "left:$y0-$y1"
lassign [lindex $west_channels 1] y0 y1
pin_group {xw_*} "left:$y0-$y1"
lassign [lindex $east_channels 0] y0 y1
pin_group {vout_*} "right:$y0-$y1"
lassign [lindex $east_channels 1] y0 y1
pin_group {xe_*} "right:$y0-$y1"

# Ring on the north edge and clocks, resets and test on the south edge,
# both within the hub, so that no pin faces a macro row
pin_group {ring_*} "top:$hub_x0-$hub_x1"
pin_group {clk_* rst_* scan_*} "bottom:$hub_x0-$hub_x1"
