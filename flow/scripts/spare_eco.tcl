# ----------------------------------------------------------------
# spare_eco.tcl    Spare queries, rewiring and routing of metal ECOs
# ----------------------------------------------------------------

# The revision's script sets ::eco_label and ::eco_change, loads the
# design and sets ::block before it sources this file.

source [file join [file dirname [info script]] guide_lift.tcl]

# ----------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {net} {
  set source [driver_of $net]
  return [expr {$source eq "NULL" ? "" : [[[$source getInst] getMaster] getName]}]
}

# Registers keep their RTL names with the cell kind after a dollar sign
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] eq "NULL"} continue
  if {[regexp {^(.+?)\$_[A-Z0-9_]+$} [plain [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

proc register_output {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 70 "$::eco_label: register $name not found"
  }
  return [[[dict get $::registers $name] findITerm Q] getNet]
}

# Source of a signal behind buffers, and behind inverters as well when
# asked, with the number of inversions passed
proc root_of {net {through {buf}}} {
  set inversions 0
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL"} break
    set kind [[[$source getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $kind]} {
    } elseif {"inv" in $through && [string match sg13g2_inv_* $kind]} {
      incr inversions
    } else {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return [list $net $inversions]
}

# ----------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------

# A spare is free while its output is open and every input other than
# the clock sits on a tie net of its group.
proc is_free {inst} {
  if {[[output_of $inst] getNet] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set used {}

# The nearest free grid spare of a kind, among those that the optional
# test accepts
proc take {kind point {accept ""}} {
  set best NULL
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_grid_\[0-9\]+_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
    if {$inst in $::used || ![is_free $inst]} continue
    if {$accept ne "" && ![$accept $inst]} continue
    set d [distance [location $inst] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 71 "$::eco_label: no free $kind spare in the grid[expr {$accept eq "" ? "" : " that $accept accepts"}]"
  }
  lappend ::used $best
  puts [format "$::eco_label spare %s at %.1f um from its loads" [$best getName] [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
  return $best
}

# ----------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------

set touched [dict create]
set gates   [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc link {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  if {[string match spare_* [$inst getName]]} {
    dict set ::gates [$inst getName] [[$inst getMaster] getName]
  }
  puts [format "$::eco_label change $::eco_change  %-32s %-6s %s" [plain [$inst getName]] $pin [plain [$net getName]]]
}

proc drive {inst name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 72 "$::eco_label: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  link $inst [[[output_of $inst] getMTerm] getName] $net
  return $net
}

# ----------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

proc route {} {
  set report $::env(REPORTS_DIR)/[string tolower $::eco_label]_route_drc.rpt
  file delete $report
  detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1
  if {![file exists $report]} {
    utl::error FLW 78 "$::eco_label: detailed routing wrote no violation report"
  }
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $violations
}

proc antenna_nets {} {
  set report $::env(REPORTS_DIR)/[string tolower $::eco_label]_antennas.log
  set count [check_antennas -report_file $report]
  set names {}
  if {$count > 0} {
    set stream [open $report]
    set found [regexp -all -line -inline {^Net: (\S+)} [read $stream]]
    close $stream
    set names [lsort -unique [lmap {line name} $found {set name}]]
  }
  return [list $count $names]
}

# Every touched net loses its wires and is routed again
proc route_touched {} {
  set touched_file [open $::env(REPORTS_DIR)/[string tolower $::eco_label]_touched_nets.txt w]
  puts $touched_file [join [lsort [lmap net [dict values $::touched] {plain [$net getName]}]] \n]
  close $touched_file

  set destroyed [destroy_wires [dict values $::touched]]
  puts "$::eco_label nets to route again: [dict size $::touched], $destroyed with wires"
  global_route -end_incremental
  set violations [route]
  lassign [antenna_nets] antennas names

  # A diode would be an added cell, so antennas are mended only by
  # jumpers, then by routing the failing nets again, and last on Metal4
  # and Metal5.
  if {$antennas > 0} {
    puts "$::eco_label antennas after routing: $antennas ([join $names {, }]), inserting jumpers"
    repair_antennas -jumper_only
    set violations [route]
    lassign [antenna_nets] antennas names
  }
  if {$antennas > 0} {
    puts "$::eco_label antennas after jumpers: $antennas ([join $names {, }]), routing them again"
    destroy_wires [lmap name $names {[ord::get_db_block] findNet $name}]
    set violations [route]
    lassign [antenna_nets] antennas names
  }
  if {$antennas > 0} {
    puts "$::eco_label antennas after routing again: $antennas ([join $names {, }]), lifting their guides to Metal4 and Metal5"
    foreach name $names {
      lift_guides [[ord::get_db_block] findNet $name]
    }
    destroy_wires [lmap name $names {[ord::get_db_block] findNet $name}]
    set violations [route]
    lassign [antenna_nets] antennas names
  }

  global_connect

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  puts "$::eco_label routing: $violations violations, $antennas antenna nets"
  if {$violations > 0} {
    utl::error FLW 79 "$::eco_label: $violations routing violations"
  }
  if {$antennas > 0} {
    utl::error FLW 80 "$::eco_label: $antennas nets break the antenna rule: [join $names {, }]"
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 81 "$::eco_label: nets left unrouted"
  }
}
