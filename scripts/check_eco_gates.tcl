# ----------------------------------------------------------------
# check_eco_gates.tcl    Gates of each metal change against its base
# ----------------------------------------------------------------

set passed 0
set failed 0
set max_gates 30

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

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc listing {names} {
  set shown [lrange [lsort $names] 0 9]
  if {[llength $names] > 10} {
    lappend shown "and [expr {[llength $names] - 10}] more"
  }
  return [join $shown ", "]
}

# ----------------------------------------------------------------
# Databases
# ----------------------------------------------------------------

set blocks {}
foreach revision {A0 B0} {
  set variable ${revision}_ODB
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    result 0 "$revision database" "[expr {[info exists ::env($variable)] ? $::env($variable) : "$variable unset"}] not found"
    finish
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($variable)} message]} {
    result 0 "$revision database" "$::env($variable) cannot be read: $message"
    finish
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    result 0 "$revision database" "no block in $::env($variable)"
    finish
  }
  dict set blocks $revision [$chip getBlock]
}

# ----------------------------------------------------------------
# Cells and connections of one database
# ----------------------------------------------------------------

proc placements {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc pin_name {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Net names can change in B0, so every input pin is keyed by the pins
# that drive its net rather than by the net's name.
proc connections {block} {
  set drivers_of {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [pin_name $iterm]
      }
      if {[$iterm isInputSignal]} {
        lappend loads [pin_name $iterm]
      }
    }
    # Ports are kept as pins without an instance
    foreach bterm [$net getBTerms] {
      set direction [$bterm getIoType]
      if {$direction in {INPUT INOUT}} {
        lappend drivers [list "" [$bterm getName]]
      }
      if {$direction in {OUTPUT INOUT}} {
        lappend loads [list "" [$bterm getName]]
      }
    }
    set drivers [lsort $drivers]
    foreach load $loads {
      dict set drivers_of $load $drivers
    }
  }
  return $drivers_of
}

proc clock_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

set cells(A0) [placements [dict get $blocks A0]]
set cells(B0) [placements [dict get $blocks B0]]
set drivers(A0) [connections [dict get $blocks A0]]
set drivers(B0) [connections [dict get $blocks B0]]
set clocks [dict merge [clock_cells [dict get $blocks A0]] [clock_cells [dict get $blocks B0]]]
if {![dict size $clocks]} {
  result 0 "clock buffers" "no clock net in A0 or B0"
  finish
}

# ----------------------------------------------------------------
# Cells added, removed or moved
# ----------------------------------------------------------------

set added {}
set moved {}
set swapped {}
dict for {name place} $cells(B0) {
  if {![dict exists $cells(A0) $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells(A0) $name] 0] ne [lindex $place 0]} {
    lappend swapped $name
  } elseif {[lrange [dict get $cells(A0) $name] 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
}
set removed {}
dict for {name place} $cells(A0) {
  if {![dict exists $cells(B0) $name]} {
    lappend removed $name
  }
}

result [expr {![llength $added]}]   "cells added"     [expr {[llength $added]   ? "[llength $added]: [listing $added]"     : "none, [dict size $cells(A0)] cells in A0"}]
result [expr {![llength $removed]}] "cells removed"   [expr {[llength $removed] ? "[llength $removed]: [listing $removed]" : "none"}]
result [expr {![llength $moved]}]   "cells moved"     [expr {[llength $moved]   ? "[llength $moved]: [listing $moved]"     : "none"}]
result [expr {![llength $swapped]}] "masters changed" [expr {[llength $swapped] ? "[llength $swapped]: [listing $swapped]" : "none"}]

# ----------------------------------------------------------------
# Spare groups and their changes
# ----------------------------------------------------------------

set group_change {overlay 1 late_set 2}

proc group_of {name} {
  if {[regexp {^spare_(overlay|late_set|grid_[0-9]+_[0-9]+)_} $name -> group]} {
    return $group
  }
  return ""
}

proc is_spare {pin} {
  global cells
  set inst [lindex $pin 0]
  return [expr {[dict exists $cells(A0) $inst] && [group_of $inst] ne ""}]
}

proc instance_of {pin} {
  return [lindex $pin 0]
}

proc show {pin} {
  lassign $pin inst name
  return [expr {$inst eq "" ? "port $name" : "$inst/$name"}]
}

# ----------------------------------------------------------------
# Changed connections
# ----------------------------------------------------------------

set loads [lsort -unique [concat [dict keys $drivers(A0)] [dict keys $drivers(B0)]]]
set gates {}
set fed {}
set foreign {}
set clock_changes {}
set undriven {}
foreach load $loads {
  set before [expr {[dict exists $drivers(A0) $load] ? [dict get $drivers(A0) $load] : {}}]
  set after  [expr {[dict exists $drivers(B0) $load] ? [dict get $drivers(B0) $load] : {}}]
  if {$before eq $after} {
    continue
  }

  set gained {}
  foreach driver $after {
    if {$driver ni $before} {
      lappend gained $driver
    }
  }
  set lost {}
  foreach driver $before {
    if {$driver ni $after} {
      lappend lost $driver
    }
  }

  foreach pin [concat [list $load] $gained $lost] {
    if {[dict exists $clocks [instance_of $pin]]} {
      dict set clock_changes [instance_of $pin] 1
    }
  }
  if {[llength $after] != 1} {
    lappend undriven "[show $load] ([llength $after] drivers)"
  }

  # A gate outside the spares may change only by taking an input from a
  # spare, where a change is inserted ahead of it.
  if {[is_spare $load]} {
    dict set gates [instance_of $load] 1
  } elseif {[llength $after] == 1 && [is_spare [lindex $after 0]]} {
    dict lappend fed [instance_of [lindex $after 0]] [show $load]
  } else {
    lappend foreign "[show $load] from [expr {[llength $after] ? [join [lmap pin $after {show $pin}] {, }] : {no driver}}]"
  }
  foreach driver $gained {
    if {[is_spare $driver]} {
      dict set gates [instance_of $driver] 1
    }
  }
}

# ----------------------------------------------------------------
# Gates per change
# ----------------------------------------------------------------

# A used spare belongs to the change whose logic it is wired into. Used
# spares are joined where one drives an input of another, and each such
# cluster takes the change of the dedicated groups among its members. A
# grid spare has no change of its own, and A0 nets that both changes
# may tap (resets, ties, clocks) join nothing.
set B0 [dict get $blocks B0]
set cluster {}
foreach gate [dict keys $gates] {
  dict set cluster $gate $gate
}

proc cluster_of {gate} {
  global cluster
  while {[dict get $cluster $gate] ne $gate} {
    set gate [dict get $cluster $gate]
  }
  return $gate
}

foreach gate [dict keys $gates] {
  set inst [$B0 findInst $gate]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set name [[$other getInst] getName]
      if {[$other isInputSignal] && [dict exists $gates $name]} {
        dict set cluster [cluster_of $name] [cluster_of $gate]
      }
    }
  }
}

# A later revision is compared with the one that it is laid out on, so
# every spare that it puts to use belongs to its one change.
set changes_of {}
foreach gate [dict keys $gates] {
  set group [group_of $gate]
  if {[info exists ::env(ECO_CHANGE)]} {
    dict lappend changes_of [cluster_of $gate] $::env(ECO_CHANGE)
  } elseif {[dict exists $group_change $group]} {
    dict lappend changes_of [cluster_of $gate] [dict get $group_change $group]
  }
}

set per_change [expr {[info exists ::env(ECO_CHANGE)] ? [list $::env(ECO_CHANGE) {}] : {1 {} 2 {}}}]
set unattributed {}
set mixed {}
foreach gate [lsort [dict keys $gates]] {
  set root [cluster_of $gate]
  set found [expr {[dict exists $changes_of $root] ? [lsort -unique [dict get $changes_of $root]] : {}}]
  if {[llength $found] > 1} {
    lappend mixed $gate
    set change "-"
  } elseif {![llength $found]} {
    lappend unattributed $gate
    set change "-"
  } else {
    set change $found
    dict lappend per_change $change $gate
  }
  set master [lindex [dict get $cells(A0) $gate] 0]
  set sinks [expr {[dict exists $fed $gate] ? "feeds [join [dict get $fed $gate] {, }]" : ""}]
  puts [string trimright [format "change %s  %-32s %-18s %s" $change $gate $master $sinks]]
}

result [expr {![llength $unattributed] && ![llength $mixed]}] "change attribution" [expr {
  [llength $unattributed] || [llength $mixed] ?
  "[llength $unattributed] used spares wired to no dedicated group ([listing $unattributed]), [llength $mixed] wired to both ([listing $mixed])" :
  [info exists ::env(ECO_CHANGE)] ? "[dict size $gates] used spares since the base, all of change $::env(ECO_CHANGE)" :
  "[dict size $gates] used spares, each wired to the dedicated group of one change"}]
result [expr {![llength $foreign]}] "non-spare gates" [expr {[llength $foreign] ?
  "[llength $foreign] inputs rewired without a spare driver: [listing $foreign]" :
  "[llength [concat {*}[dict values $fed]]] inputs rewired, each to a spare output"}]
result [expr {![dict size $clock_changes]}] "clock buffers" [expr {[dict size $clock_changes] ?
  "[dict size $clock_changes] changed: [listing [dict keys $clock_changes]]" :
  "none of [dict size $clocks] changed"}]
result [expr {![llength $undriven]}] "drivers" [expr {[llength $undriven] ?
  "[llength $undriven] rewired inputs without exactly one driver: [listing $undriven]" :
  "every rewired input has one driver"}]
dict for {change names} $per_change {
  result [expr {[llength $names] <= $max_gates}] "change $change gates" "[llength $names] (at most $max_gates)"
}

finish
