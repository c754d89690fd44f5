# ----------------------------------------------------------------
# check_floorplan.tcl    Floorplan, pin, layer and scan checks
# ----------------------------------------------------------------

# Usage: PLACED_ODB=FILE FLOW_CONFIG=FILE [FLOORPLAN_ODB=FILE] openroad -no_init -exit check_floorplan.tcl
# FLOORPLAN_ODB defaults to 2_floorplan.odb beside the placed database.

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------

set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc setting {key} {
  if {![dict exists $::settings $key]} {
    return ""
  }
  return [dict get $::settings $key]
}

set target [setting CORE_UTIL_TARGET]
set halo   [setting MACRO_HALO]
result [expr {[setting MAX_ROUTING_LAYER] eq "Metal5" && [setting MIN_ROUTING_LAYER] eq "Metal2"}] "routing layers" \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], Metal2 to Metal5 allowed"
result [expr {$target == 53 && [setting CORE_ASPECT_WIDTH] == 1.6}] "outline settings" \
  "utilization target $target%, width [setting CORE_ASPECT_WIDTH] times the height"

# ----------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------

set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : \
  [file join [file dirname $::env(PLACED_ODB)] 2_floorplan.odb]}]
set floorplan [odb::read_db [odb::dbDatabase_create] $floorplan_odb]
set plan      [[$floorplan getChip] getBlock]
set core      [$plan getCoreArea]
set used      0.0
foreach inst [$plan getInsts] {
  set box  [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
result [expr {abs($utilization - $target) <= 1.5}] "utilization" \
  [format "%.1f%% of the core at the floorplan, target %s%% within 1.5" $utilization $target]

# ----------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# Macros
set expected {u_stats_bank0 u_stats_bank1 u_curve_bank0 u_curve_bank1 u_curve_bank2 u_curve_bank3
              u_lut_bank0 u_lut_bank1 u_lut_bank2 u_lut_bank3 u_lut_bank4 u_lut_bank5 u_lut_bank6 u_lut_bank7}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set missing {}
foreach name $expected {
  if {![llength [lsearch -all -regexp [lmap inst $macros {$inst getName}] "(^|\[./\])${name}\[./\]u_macro\$"]]} {
    lappend missing $name
  }
}
result [expr {[llength $macros] == 14 && ![llength $missing]}] "macro count" \
  "[llength $macros] macros, expected 14[expr {[llength $missing] ? ", missing $missing" : ""}]"

set illegal {}
set turned  {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "$name unplaced"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name off grid"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "$name [$inst getOrient]"
  }
}
result [expr {![llength $illegal]}] "macro placement" \
  [expr {[llength $illegal] ? [join $illegal "; "] : "placed inside the core, on grid, without overlap"}]
result [expr {![llength $turned]}] "macro orientation" \
  [expr {[llength $turned] ? [join $turned "; "] : "every macro R0 or MX"}]

# Halos
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[microns [$box xMax]] > [microns [$m xMin]] - $halo && [microns [$box xMin]] < [microns [$m xMax]] + $halo &&
        [microns [$box yMax]] > [microns [$m yMin]] - $halo && [microns [$box yMin]] < [microns [$m yMax]] + $halo} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
result [expr {![llength $intruders]}] "halos" \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a $halo um halo, first [lrange $intruders 0 2]" : "no cell within $halo um of a macro"}]

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

set sides {
  west  {vin_* xw_*}
  east  {vout_* xe_*}
  north {ring_*}
  south {clk_* rst_* scan_*}
}

proc pin_side {bterm} {
  set die  [[ord::get_db_block] getDieArea]
  set box  [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set misplaced {}
set facing    {}
set counted   0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set want ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge
      }
    }
  }
  incr counted
  if {$side ne $want} {
    lappend misplaced "$name on $side, expected [expr {$want eq "" ? "no group" : $want}]"
  }

  # A pin must not face the side of a macro row that lies along its edge.
  set box [$bterm getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    switch $side {
      west  { set along [expr {[$m xMin] - [$core xMin] <= [ord::microns_to_dbu $halo]}] ; set a [$box yMin] ; set b [$box yMax] ; set lo [$m yMin] ; set hi [$m yMax] }
      east  { set along [expr {[$core xMax] - [$m xMax] <= [ord::microns_to_dbu $halo]}] ; set a [$box yMin] ; set b [$box yMax] ; set lo [$m yMin] ; set hi [$m yMax] }
      north { set along [expr {[$core yMax] - [$m yMax] <= [ord::microns_to_dbu $halo]}] ; set a [$box xMin] ; set b [$box xMax] ; set lo [$m xMin] ; set hi [$m xMax] }
      south { set along [expr {[$m yMin] - [$core yMin] <= [ord::microns_to_dbu $halo]}] ; set a [$box xMin] ; set b [$box xMax] ; set lo [$m xMin] ; set hi [$m xMax] }
      default { set along 0 }
    }
    if {$along && $b > $lo && $a < $hi} {
      lappend facing "$name faces [$macro getName]"
    }
  }
}
result [expr {$counted > 0 && ![llength $misplaced]}] "pin sides" \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "$counted pins on the edges of their groups"}]
result [expr {![llength $facing]}] "pins clear of macro rows" \
  [expr {[llength $facing] ? [join [lrange $facing 0 4] "; "] : "no pin faces a macro row"}]

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2" || ([$bterm getSigType] ni {POWER GROUND} && $layer in {TopMetal1 TopMetal2})} {
        lappend high "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend high "[$net getName] strap on TopMetal2"
      }
    }
  }
}
result [expr {![llength $high]}] "TopMetal2 free" \
  [expr {[llength $high] ? [join [lsort -unique [lrange $high 0 4]] "; "] : "no pin or strap on TopMetal2, no signal pin above Metal5"}]

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

set scan  0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
result [expr {$scan > 0 && ![llength $plain]}] "scan flip-flops" \
  "$scan scan flip-flops, [llength $plain] plain[expr {[llength $plain] ? ", first [lrange $plain 0 2]" : ""}]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
