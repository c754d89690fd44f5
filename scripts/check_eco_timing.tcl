# ----------------------------------------------------------------
# check_eco_timing.tcl    Worst paths through a change's new gates
# ----------------------------------------------------------------

# Usage: ECO_BASE_ODB=FILE ECO_ODB=FILE ECO_SPEF=FILE openroad -no_init -exit check_eco_timing.tcl

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set passed   0
set failed   0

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

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

foreach variable {ECO_BASE_ODB ECO_ODB ECO_SPEF} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    result 0 "inputs" "[expr {[info exists ::env($variable)] ? $::env($variable) : "$variable unset"}] not found"
    finish
  }
}

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries    [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {256x64 256x32 256x48} {
  lappend libraries $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    result 0 "libraries" "$library missing"
    finish
  }
  read_liberty $library
}

# ----------------------------------------------------------------
# New gates
# ----------------------------------------------------------------

# Spares whose output is wired in the changed database and open in its base
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $::env(ECO_BASE_ODB)}] || [$base_db getChip] eq "NULL"} {
  result 0 "base database" "$::env(ECO_BASE_ODB) cannot be read"
  finish
}
set base [[$base_db getChip] getBlock]

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [output_net $inst] eq "NULL"} continue
  set before [$base findInst [$inst getName]]
  if {$before eq "NULL" || [output_net $before] eq "NULL"} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  result 0 "new gates" "no spare is wired in $::env(ECO_ODB) that is open in $::env(ECO_BASE_ODB)"
  finish
}
puts "NOTE  [llength $gates] new gates: [join [lsort [lmap inst $gates {$inst getName}]] {, }]"

# ----------------------------------------------------------------
# Slow corner with the constraints' derates
# ----------------------------------------------------------------

read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/avezzano_tmo.sdc
set_propagated_clock [all_clocks]

# Every driver on the reported paths must carry parasitics, so that a
# SPEF of another layout cannot pass.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
  result 0 "parasitics" "annotation report unread: [lindex $annotation 0]"
  finish
}
foreach line [lrange $annotation 1 end] {
  set unannotated([string trim $line]) 1
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      result 0 "$check through $name" "no timed path"
      continue
    }
    set path [lindex $paths 0]
    set bare {}
    foreach point [get_property $path points] {
      set point_name [get_full_name [get_property $point pin]]
      if {[info exists unannotated($point_name)]} {
        lappend bare $point_name
      }
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]

    # A report ends the life of the paths found above, so it comes last.
    report_checks -through $pin -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 3
    if {[llength $bare]} {
      result 0 "$check through $name" "[llength $bare] unannotated drivers on the path, first [lindex $bare 0]"
    } else {
      result [expr {$slack >= 0}] "$check through $name" \
        [format "%.3f ns from %s to %s, slow corner, derates of the constraints" $slack $start $end]
    }
  }
}

finish
