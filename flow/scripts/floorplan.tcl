# ----------------------------------------------------------------
# floorplan.tcl    Macro rows, channels and hub
# ----------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set site_width 0.48
set row_height 3.78
set halo       $::env(MACRO_HALO)

proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 1 "No macro instance for $name"
}

proc snap {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}

# ----------------------------------------------------------------
# Rows, north to south
# ----------------------------------------------------------------

# Each row has a west slot flush with the west core edge and an east slot
# one site short of the east edge, because place_macro shifts a macro by up
# to a track to align its pins. R0 puts the SRAM pins on the south face and
# MX on the north face, so that every row faces a logic channel.
# Two macros side by side stand 12 sites apart. At 2 sites their
# n-wells and buried n-layers broke NW.b1, NBL.c and NBL.d (run r09).
set macro_gap [expr {12 * $site_width}]

set rows {
  {R0 {u_stats_bank0}               {u_lut_bank0}}
  {MX {u_stats_bank1}               {u_lut_bank3}}
  {R0 {u_curve_bank0 u_curve_bank1} {u_lut_bank5}}
  {MX {u_curve_bank2 u_curve_bank3} {u_lut_bank6}}
  {R0 {u_lut_bank1}                 {u_lut_bank2}}
  {MX {u_lut_bank4}                 {u_lut_bank7}}
}

# Rows 2 and 3, and rows 4 and 5, stand back to back with a gap that
# keeps their Metal4 supply pins apart. The rest of the height is split
# evenly into the three channels.
set macro_height [ord::dbu_to_microns [[[find_macro u_stats_bank0] getMaster] getHeight]]
set back_gap     [expr {2 * $row_height}]
set channel      [snap [expr {($core_y1 - $core_y0 - 6 * $macro_height - 2 * $back_gap) / 3}] $row_height]
set gaps         [list $channel $back_gap $channel $back_gap $channel]

set row_top   $core_y1
set row_spans {}
foreach row $rows gap [concat $gaps 0] {
  lassign $row orient west east
  set y [expr {$core_y0 + [snap [expr {$row_top - $macro_height - $core_y0}] $row_height]}]
  if {$gap == 0} {
    set y $core_y0
  }

  set x $core_x0
  foreach name $west {
    set inst  [find_macro $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + $width + $macro_gap}]
  }
  set west_end [expr {$x - $macro_gap}]

  foreach name $east {
    set inst  [find_macro $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x     [expr {$core_x0 + [snap [expr {$core_x1 - $width - $core_x0}] $site_width] - $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set east_end $x
  }

  lappend row_spans [list $y [expr {$y + $macro_height}] $west_end $east_end]
  set row_top [expr {$y - $gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------
# Hub and channel mouths
# ----------------------------------------------------------------

set hub_x0 [expr {[tcl::mathfunc::max {*}[lmap span $row_spans {lindex $span 2}]] + $halo}]
set hub_x1 [expr {[tcl::mathfunc::min {*}[lmap span $row_spans {lindex $span 3}]] - $halo}]
puts [format "Floorplan: channels %.2f um, hub %.2f um wide (x %.2f to %.2f)" \
  $channel [expr {$hub_x1 - $hub_x0}] $hub_x0 $hub_x1]

# The placer crowds logic into the ends of the channels next to the hub,
# where every channel route has to turn. Soft blockages keep those mouths
# for wiring while still letting repair put buffers there.
set mouth 40.0
foreach {upper lower} {0 1 2 3 4 5} {
  lassign [lindex $row_spans $upper] y1 - upper_west upper_east
  lassign [lindex $row_spans $lower] - y0 lower_west lower_east
  set west_mouth [expr {min($upper_west, $lower_west) - $mouth}]
  set east_mouth [expr {max($upper_east, $lower_east) + $mouth}]
  create_blockage -soft -region [list $west_mouth $y0 $hub_x0 $y1]
  create_blockage -soft -region [list $hub_x1 $y0 $east_mouth $y1]
}
