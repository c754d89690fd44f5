# ----------------------------------------------------------------
# check_placed.tcl    Constraints, macros and supplies when placed
# ----------------------------------------------------------------

# Usage: PLACED_ODB=FILE [PLACED_SDC=FILE] openroad -no_init -exit check_placed.tcl
# The database is read with the flow's libraries and the functional
# constraints as written, so that every name in them is looked up again.

set odb_file $::env(PLACED_ODB)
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

# ----------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {256x64 256x32 256x48} {
  read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $odb_file

# A bad input may name other constraints
set sdc_file $flow_dir/constraints/avezzano_tmo.sdc
if {[info exists ::env(PLACED_SDC)] && $::env(PLACED_SDC) ne ""} {
  set sdc_file $::env(PLACED_SDC)
}

# OpenSTA only warns when a name matches nothing. Each lookup is counted
# here while the constraints are read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [format {
    set found [original_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename original_$command $command
}
result [expr {![llength $unmatched]}] "names" \
  [expr {[llength $unmatched] ? [join $unmatched "; "] : "every constraint matches an object"}]

# ----------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------

with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set problems [regexp -all -line {^Warning:} $report]
result [expr {$problems == 0}] "check_setup" \
  [expr {$problems ? "[string trim $report]" : "no unconstrained endpoint, unclocked register or loop"}]

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend bad "$name not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "$name off the manufacturing grid"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
result [expr {![llength $bad]}] "macros" \
  [expr {[llength $bad] ? [join $bad "; "] : "[llength $macros] macros placed inside the core, on grid, apart"}]

# ----------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $open]}] "supply pins" \
  [expr {[llength $open] ? "[llength $open] unconnected, first [lrange $open 0 4]" : "every supply pin is on a net"}]

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result $ok "grid $net" [expr {$ok ? "connected from its pins to every cell" : $message}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
