# ----------------------------------------------------------------
# b1_eco.tcl    Revision B1 wired from B0's free spares
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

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
    utl::error FLW 70 "B1: register $name not found"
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

proc take {kind point} {
  set best NULL
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_grid_\[0-9\]+_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
    if {$inst in $::used || ![is_free $inst]} continue
    set d [distance [location $inst] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 71 "B1: no free $kind spare in the grid"
  }
  lappend ::used $best
  puts [format "B1 spare %s at %.1f um from its loads" [$best getName] [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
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
  puts [format "B1 change 3  %-32s %-6s %s" [plain [$inst getName]] $pin [plain [$net getName]]]
}

proc drive {inst name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 72 "B1: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  link $inst [[[output_of $inst] getMTerm] getName] $net
  return $net
}

# ----------------------------------------------------------------
# Routing from B0
# ----------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------
# Change 3, link abandon
# ----------------------------------------------------------------

# Both next states of the send port, tx_valid and tx_skid_valid, come
# from one AOI21 that forms ~((fetch_full & ~send_stop) | skid_or_header),
# where skid_or_header is tx_skid_valid | push_header, an inverted NOR2
# of the skid flag and the header term. The fix keeps the skid flag only
# without send_stop, so a MUX2 selected by ~send_stop passes
# skid_or_header, or the header term alone, to the AOI21's B1 input.
set build_done [register_output u_curve_gen.build_done]
foreach side {west east} {
  set skid [register_output u_link_${side}.tx_skid_valid]
  set skid_register [dict get $registers u_link_${side}.tx_skid_valid]
  set next [[$skid_register findITerm D] getNet]
  if {[master_of $next] ne "sg13g2_nor2_1"} {
    utl::error FLW 73 "B1: the $side skid flag's next state comes from [master_of $next], not a NOR2"
  }

  set aoi NULL
  foreach iterm [[[driver_of $next] getInst] getITerms] {
    if {[$iterm isInputSignal] && [master_of [$iterm getNet]] eq "sg13g2_a21oi_1"} {
      set aoi [[driver_of [$iterm getNet]] getInst]
    }
  }
  if {$aoi eq "NULL"} {
    utl::error FLW 74 "B1: the $side skid flag's next state has no AOI21 input"
  }

  # ~send_stop is the NOR2 of build_done and ~enable on A1 or A2
  set stop_n NULL
  foreach pin {A1 A2} {
    set net [[$aoi findITerm $pin] getNet]
    if {[master_of $net] ne "sg13g2_nor2_1"} continue
    foreach input {A B} {
      if {[lindex [root_of [[[[driver_of $net] getInst] findITerm $input] getNet]] 0] eq $build_done} {
        set stop_n $net
      }
    }
  }
  if {$stop_n eq "NULL"} {
    utl::error FLW 75 "B1: no ~send_stop input on [plain [$aoi getName]]"
  }

  # skid_or_header is an odd number of inversions from a NOR2 with the
  # skid flag on one input, whose other input is the header term.
  set skid_or_header [[$aoi findITerm B1] getNet]
  lassign [root_of $skid_or_header {buf inv}] nor inversions
  if {$inversions % 2 != 1 || [master_of $nor] ne "sg13g2_nor2_1"} {
    utl::error FLW 76 "B1: [plain [$skid_or_header getName]] is not an inverted NOR2"
  }
  set inputs [lmap pin {A B} {[[[driver_of $nor] getInst] findITerm $pin] getNet}]
  set position [lsearch -exact [lmap net $inputs {lindex [root_of $net] 0}] $skid]
  if {$position < 0} {
    utl::error FLW 77 "B1: [plain [$nor getName]] does not take the $side skid flag"
  }
  set header [lindex $inputs [expr {1 - $position}]]

  set keep [take mux2_1 [location $aoi]]
  link $keep S  $stop_n
  link $keep A1 $skid_or_header
  link $keep A0 $header
  link $aoi B1 [drive $keep u_link_${side}.skid_kept_or_header]
}

puts [format "B1 change 3: %d spare gates" [dict size $gates]]
dict for {name master} $gates {
  puts [format "B1 change 3 gate  %-32s %s" $name $master]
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
  set report $::env(REPORTS_DIR)/b1_route_drc.rpt
  file delete $report
  detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1
  if {![file exists $report]} {
    utl::error FLW 78 "B1: detailed routing wrote no violation report"
  }
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $violations
}

proc antenna_nets {} {
  set report $::env(REPORTS_DIR)/b1_antennas.log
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

set touched_file [open $::env(REPORTS_DIR)/b1_touched_nets.txt w]
puts $touched_file [join [lsort [lmap net [dict values $touched] {plain [$net getName]}]] \n]
close $touched_file

set destroyed [destroy_wires [dict values $touched]]
puts "B1 nets to route again: [dict size $touched], $destroyed with wires"
global_route -end_incremental
set violations [route]
lassign [antenna_nets] antennas names

# A diode would be an added cell, so antennas are mended only by
# jumpers and then by routing the failing nets again.
if {$antennas > 0} {
  puts "B1 antennas after routing: $antennas ([join $names {, }]), inserting jumpers"
  repair_antennas -jumper_only
  set violations [route]
  lassign [antenna_nets] antennas names
}
if {$antennas > 0} {
  puts "B1 antennas after jumpers: $antennas ([join $names {, }]), routing them again"
  destroy_wires [lmap name $names {$block findNet $name}]
  set violations [route]
  lassign [antenna_nets] antennas names
}

global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

puts "B1 routing: $violations violations, $antennas antenna nets"
if {$violations > 0} {
  utl::error FLW 79 "B1: $violations routing violations"
}
if {$antennas > 0} {
  utl::error FLW 80 "B1: $antennas nets break the antenna rule: [join $names {, }]"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 81 "B1: nets left unrouted"
}
