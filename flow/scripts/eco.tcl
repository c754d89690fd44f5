# ----------------------------------------------------------------
# eco.tcl    Timing repair on the routed database
# ----------------------------------------------------------------

# The second pass repeats the sizing on the rerouted database of the
# first, without the clock steps, because the reroute moved setup by up
# to 0.21 ns from the first pass's estimate (run r22).
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] order.tcl]
if {$eco_pass == 1} {
  load_design 6_final.odb 6_final.sdc
} else {
  load_design 6_1_fill.odb 6_1_fill.sdc
}

# ----------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------

# Parasitics at each corner's extreme, from eco_extract.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

# The scan_mode tree is dont_touch, which also kept its buffers off the
# supply nets in run r20 (grid and IR checks). It is released here, and
# the global connection at the end of the ECO ties them.
unset_dont_touch [get_cells -quiet scan_mode_buffer_*]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

if {$eco_pass == 1} {

  # ----------------------------------------------------------------
  # Clock trim
  # ----------------------------------------------------------------

  # The tree is balanced on estimated wires. On the extracted ones the
  # LUT bank clocks still came 0.76 ns before the latest register of
  # clk_core (run r14), against the skew limit of 0.6 ns. Each leaf's
  # sinks that arrive earlier than the latest sink less the skew goal get
  # a chain of buffers beside them, one for each 0.1 ns they lack, at
  # most four.
  set skew_goal    0.55
  set buffer_delay 0.10
  set clock_sinks [by_name [concat [all_registers -clock clk_core -clock_pins] \
                                    [get_pins -hierarchical */A_CLK]]]
  set arrivals [dict create]
  set latest 0.0
  foreach pin $clock_sinks {
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_core"} continue
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals $pin $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set target [expr {$latest - $skew_goal}]
  # Early sinks of one net within 60 um of the first of them form a group.
  set early_groups [dict create]
  set seeds [dict create]
  dict for {pin arrival} $arrivals {
    if {$arrival >= $target} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set group ""
    dict for {name seed} $seeds {
      lassign $seed seed_net seed_x seed_y
      if {$seed_net eq $net && abs($x - $seed_x) + abs($y - $seed_y) <= 60000} {
        set group $name
        break
      }
    }
    if {$group eq ""} {
      set group "$net [dict size $seeds]"
      dict set seeds $group [list $net $x $y]
    }
    dict lappend early_groups $group [list $pin $arrival]
  }
  # A later clock takes its delay from every path that the group launches
  # (run r18: the LUT bank read paths lost 0.3 ns and missed setup by
  # 0.116 ns), so the chain stops where the worst of them would fall below
  # the setup margin and 0.05 ns more for the route.
  proc launch_slack {pins} {
    set worst 1e9
    foreach pin $pins {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        set slack [get_property $output slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
      }
    }
    return $worst
  }

  set trim 0
  set bounded 0
  dict for {group entries} $early_groups {
    set pins     [lmap entry $entries {lindex $entry 0}]
    set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set count    [expr {min(4, int(ceil(($target - $earliest) / $buffer_delay)))}]
    set room     [expr {int(floor(([launch_slack $pins] - $::env(SETUP_SLACK_MARGIN) - 0.05) / $buffer_delay))}]
    if {$room < $count} {
      set count [expr {max(0, $room)}]
      incr bounded
    }
    if {$count == 0} continue
    set cell     [expr {[llength $pins] > 2 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] \
                       [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name clock_trim_$trim -net_name clock_trim_net_$trim
      incr trim
    }
    puts [format "Clock trim %s: %d sinks from %.3f ns, %d x %s" [lindex $group 0] [llength $pins] $earliest $count $cell]
  }
  puts [format "Clock trim: latest sink %.3f ns, target %.3f ns, %d buffers for %d groups, %d bounded by launch slack" \
          $latest $target $trim [dict size $early_groups] $bounded]

  # A register still driven from far away kept 164 ps of clock-pin slew
  # at the typical corner, against 150 ps (run r15). A sink with more than
  # 0.18 ns at the slow corner gets a buffer of its own beside it, where
  # the buffer's delay keeps it within the skew goal. Such a buffer took
  # 0.28 ns on a loaded leaf, not the 0.10 ns of a trim buffer, and cost
  # a LUT bank read path its setup (run r21).
  set isolate_delay 0.30
  set isolated 0
  foreach pin $clock_sinks {
    if {![dict exists $arrivals $pin]} continue
    if {[get_property $pin slew_max_rise] <= 0.18} continue
    if {[dict get $arrivals $pin] + 0.15 > $latest} continue
    if {[launch_slack [list $pin]] < $::env(SETUP_SLACK_MARGIN) + 0.05 + $isolate_delay} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_isolate_$isolated -net_name clock_isolate_net_$isolated
    incr isolated
  }
  puts "Clock sinks given a buffer of their own for slew: $isolated"
}

# ----------------------------------------------------------------
# Setup
# ----------------------------------------------------------------

# Weak gates left on long wires by the route took up to 1.4 ns with
# 1.7 ns of output slew on near-critical paths, which the sizing below
# did not reach, because the reroute made them worse only after it
# (run r22: the table read-back and the interpolation sum missed by
# 0.012 and 0.084 ns). A gate whose output slew exceeds 0.6 ns on a path
# with less than 0.4 ns of slack first moves to the next drive strength
# of its kind. A gate that has none, such as the two NAND3s of the
# register read-back that took 1.36 and 1.33 ns to drive 123 and 100 fF
# (run r26: -0.0046 ns at acc_rdata[5]), gets a buffer beside its
# output that drives the whole net.
set weak_sized 0
set weak_buffered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(clkbuf|delaybuf|clock_)} [$inst getName]]} continue
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} [$master getName] -> stem drive]} continue
  if {[string match sg13g2_slgcp* [$master getName]] || [string match *fill* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin   [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew  [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.6} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= 0.4} continue
    set sized 0
    foreach next {2 4 8} {
      if {$next <= $drive} continue
      set candidate [[ord::get_db] findMaster $stem$next]
      if {$candidate ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $stem$next] < 0} {
        $inst swapMaster $candidate
        incr weak_sized
        set sized 1
        break
      }
    }
    if {!$sized && ![string match sg13g2_buf_* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco${eco_pass}_weak_$weak_buffered -net_name eco${eco_pass}_weak_net_$weak_buffered
      puts [format "Weak driver [$inst getName] ([$master getName]) at %.3f ns of slew, %.3f ns of slack: buffer beside its output" $slew $slack]
      incr weak_buffered
    }
  }
}
puts "Weak drivers on slow nets moved up a drive strength: $weak_sized, given a buffer: $weak_buffered"
report_worst_slack -max

# Setup is repaired by sizing and pin swaps only, and slew and
# capacitance not at all: in runs r11 and r17, buffers added on the
# routed database cost up to 1.2 ns of setup once their wires were
# drawn again, and a LUT bank address reached 2.3 ns of slew.
# The route then costs some of what sizing gained (run r20: +0.05 ns
# before it, -0.094 ns at the sign-off), so sizing aims at 0.15 ns.
repair_timing -setup -setup_margin 0.15 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -verbose
report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# ----------------------------------------------------------------
# Capacitance
# ----------------------------------------------------------------

# Repair before routing keeps a margin on estimated wires, and still
# left a capture register driving 305.4 fF against its 300 fF (run
# r21). A cell over its limit on the extracted wires moves to the next
# drive strength of its kind, and an SRAM output gets a buffer beside
# its pin.
# The ECO's extraction put one LUT bank output under the macro's 64 fF
# that the sign-off then read at 65.33 fF (run r26). An SRAM output that
# drives more than 58 fF here, 0.9 of its limit, gets a buffer beside its
# pin where its path has 0.3 ns of setup slack to pay for it.
set sram_buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set net [get_nets -of_objects $pin]
    set load 0.0
    foreach corner $::env(CORNERS) {
      with_output_to_variable net_report [list report_net -corner $corner -digits 4 [get_full_name $net]]
      if {[regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_report -> corner_load]} {
        set load [expr {max($load, $corner_load)}]
      }
    }
    if {$load <= 0.058} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < 0.3} {
      puts [format "Capacitance: [get_full_name $pin] drives %.1f fF with %s ns of slack, left" [expr {$load * 1000}] $slack]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco${eco_pass}_sram_output_$sram_buffered -net_name eco${eco_pass}_sram_output_net_$sram_buffered
    puts [format "Capacitance: buffer beside [get_full_name $pin], which drove %.1f fF" [expr {$load * 1000}]]
    incr sram_buffered
  }
}

set cap_report $::env(REPORTS_DIR)/eco_max_cap.rpt
report_check_types -max_capacitance -violators > $cap_report
set cap_file [open $cap_report]
set cap_lines [split [read $cap_file] "\n"]
close $cap_file
set cap_fixed 0
set cap_open  0
foreach line $cap_lines {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    puts "Capacitance: no instance $inst_name"
    incr cap_open
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$iterm getNet] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_output_$cap_fixed -net_name eco_output_net_$cap_fixed
    incr cap_fixed
    continue
  }
  set stronger ""
  if {[regexp {^(.*_)([0-9]+)$} [$master getName] -> stem drive]} {
    foreach next {2 4 8 16} {
      if {$next <= $drive} continue
      set candidate [[ord::get_db] findMaster $stem$next]
      if {$candidate ne "NULL"} {
        set stronger $candidate
        break
      }
    }
  }
  if {$stronger eq ""} {
    puts "Capacitance: no stronger cell for $inst_name ([$master getName])"
    incr cap_open
    continue
  }
  $inst swapMaster $stronger
  incr cap_fixed
}
puts "Capacitance: $cap_fixed drivers mended, $cap_open left"

# ----------------------------------------------------------------
# Slew
# ----------------------------------------------------------------

# Two LUT bank data inputs reached 0.80 ns of slew against the macro's
# 0.595 ns on the extracted wires, and two capture registers 192 ps of
# clock-pin slew at the typical corner against 150 ps, where the clock
# could not spare the delay of a buffer of their own (run r23). The
# driver of every standard-cell pin over its slew limit, and the leaf
# buffer of every register with more than 0.18 ns of clock-pin slew at
# the slow corner, move to the next drive strength of their kind; SRAM
# inputs get a buffer beside the pin (below).
proc stronger_master {master} {
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} [$master getName] -> stem drive]} { return "" }
  foreach next {2 4 8 16} {
    if {$next <= $drive} continue
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $stem$next] < 0} {
      return $candidate
    }
  }
  return ""
}

set slew_report $::env(REPORTS_DIR)/eco_max_slew.rpt
report_check_types -max_slew -violators > $slew_report
set slew_file [open $slew_report]
set slew_lines [split [read $slew_file] "\n"]
close $slew_file
set slew_drivers {}
foreach line $slew_lines {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} { lappend slew_drivers [$driver getInst] }
}

# One drive step took the LUT bank data input from 0.83 to 0.5958 ns,
# still over the macro's 0.5952 ns at the slow corner, and two such pins
# stayed over 0.38 ns at the fast corner, whose limit is 0.64 times the
# slow one (run r24: a buf_8 drove 500 um of wire to two banks). Every
# SRAM signal input with more than 0.50 ns at the slow corner, over or
# under its limit, gets a buffer beside the pin on the macro's edge, so
# that the long wire ends at a buffer input.
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.50} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco${eco_pass}_sram_input_$macro_buffers \
      -net_name eco${eco_pass}_sram_input_net_$macro_buffers
    puts "Slew: buffer beside [$inst getName]/[[$iterm getMTerm] getName] at [format %.3f $slew] ns"
    incr macro_buffers
  }
}
puts "Slew: $macro_buffers buffers beside SRAM inputs"
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 0.18} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    lappend slew_drivers [$driver getInst]
  }
}
set slew_fixed 0
set slew_open  0
foreach inst [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slew_drivers] {
  set stronger [stronger_master [$inst getMaster]]
  if {$stronger eq ""} {
    puts "Slew: no stronger cell for [$inst getName] ([[$inst getMaster] getName])"
    incr slew_open
    continue
  }
  $inst swapMaster $stronger
  incr slew_fixed
}
puts "Slew: $slew_fixed drivers moved up a drive strength, $slew_open left"

# ----------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------

# The metal inside an SRAM counts toward the antenna ratio of its input
# gates, and check_antennas does not see it. A driver that joins the net
# only above the pin's layer leaves that metal and the lower wires to the
# gate alone, so every SRAM signal input, and every gate that an SRAM
# output drives, gets a diode beside it. Both passes look again, because
# their buffers beside SRAM pins move a pin to a new net. Clock pins are
# left out, since their nets reach the pin as a via stack from Metal4.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width  [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set halo         [ord::microns_to_dbu $::env(MACRO_HALO)]

proc diode_near {iterm reach} {
  lassign [$iterm getAvgXY] found x y
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} { return 1 }
  }
  return 0
}

proc add_diode {iterm x y kind} {
  global block diode_master diode_width diode_height eco_pass diodes
  set inst [odb::dbInst_create $block $diode_master eco${eco_pass}_diode_${kind}_[dict get $diodes $kind]]
  $inst setLocation [expr {$x - $diode_width / 2}] [expr {$y - $diode_height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  dict incr diodes $kind
}

set diodes [dict create input 0 gate 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      if {[diode_near $iterm [expr {$halo + [ord::microns_to_dbu 30]}]]} continue
      # Beside the pin, just outside the halo of the macro edge that holds it
      lassign [$iterm getAvgXY] found x y
      set outside [expr {$halo + $diode_height}]
      set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set x [expr {[$box xMin] - $outside}] }
        1 { set x [expr {[$box xMax] + $outside}] }
        2 { set y [expr {[$box yMin] - $outside}] }
        3 { set y [expr {[$box yMax] + $outside}] }
      }
      add_diode $iterm $x $y input
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        if {[diode_near $load [ord::microns_to_dbu 20]]} continue
        lassign [$load getAvgXY] found x y
        add_diode $load $x $y gate
      }
    }
  }
}
puts "Antenna diodes added: [dict get $diodes input] beside SRAM inputs, [dict get $diodes gate] beside gates driven by SRAM outputs"

detailed_placement
check_placement -verbose

# Every net on a new, moved or resized cell loses its wires, so that the
# router draws it again from the incremental guides.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "ECO nets to route again: $touched"
global_route -end_incremental

# ----------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -or_seed $::env(OR_SEED) -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
