# ----------------------------------------------------------------
# b0_eco.tcl    Revision B0 wired from A0's spare cells
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] guide_lift.tcl]

set block [ord::get_db_block]

# Variant b0 carries both changes, b0_flag the late-set flag alone.
if {![info exists ::env(B0_CHANGES)]} {
  utl::error FLW 40 "B0: B0_CHANGES is not set"
}
set changes [lsort -unique $::env(B0_CHANGES)]
if {![llength $changes] || [llength [lsearch -all -inline -not -regexp $changes {^[12]$}]]} {
  utl::error FLW 41 "B0: B0_CHANGES must list changes 1 and 2, not '$::env(B0_CHANGES)'"
}
puts "B0 changes: $changes"

# ----------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc location {object} {
  if {[string match "*dbInst*" $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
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

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Registers keep their RTL names, with the cell kind that synthesis
# appends after a dollar sign. Tie cells take the same name with a
# number, so only cells with an output Q count.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] eq "NULL"} continue
  if {[regexp {^(.+?)\$_[A-Z0-9_]+$} [plain [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 42 "B0: register $name not found"
  }
  return [dict get $::registers $name]
}

proc register_output {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 43 "B0: register $name has no output net"
  }
  return $net
}

# Source of a signal behind the placement and repair buffers
proc root_of {net} {
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

# A signal and every buffered copy of it
proc copies_of {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set copy [[output_of [$iterm getInst]] getNet]
      if {$copy ne "NULL"} {
        lappend copies {*}[copies_of $copy]
      }
    }
  }
  return $copies
}

# Whether a signal or any buffered copy of it loads a mux
proc loads_mux {net} {
  foreach copy [copies_of $net] {
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# New loads join the copy of the signal that has a pin nearest to them,
# among copies whose driver has room under the kit's fanout of 8: two
# added reset loads took a buffer of the core reset to 10 (r24 database).
proc nearest_copy {net point} {
  set best NULL
  set best_distance Inf
  foreach copy [copies_of [root_of $net]] {
    set loads [llength [lsearch -all -inline -not [lmap iterm [$copy getITerms] {$iterm isInputSignal}] 0]]
    if {$loads >= 8} continue
    foreach iterm [$copy getITerms] {
      set d [distance [location [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best_distance $d
        set best $copy
      }
    }
  }
  return $best
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return "undriven"
    }
    set inst [$source getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return "cell [plain [$inst getName]]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "unconnected"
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

proc free_clock {inst} {
  return [expr {[clock_root [$inst findITerm CLK]] eq "port clk_core"}]
}

set used {}

# The nearest free spare of a kind in the groups that match a pattern
proc take {groups kind point {condition ""}} {
  set best NULL
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_(${groups})_${kind}_\[0-9\]+\$" [$inst getName]]} continue
    if {$inst in $::used || ![is_free $inst]} continue
    if {$condition ne "" && ![$condition $inst]} continue
    set d [distance [location $inst] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 44 "B0: no free $kind spare in $groups"
  }
  lappend ::used $best
  return $best
}

# The flag's set path runs 820 um from the links and missed setup by
# 0.148 ns from a spare flip-flop whose clock came 0.235 ns before that
# of its neighbour in the same group (r24 database). Of the free-running
# spare flip-flops within 40 um of the nearest one, the flag takes the
# one whose clock arrives latest.
proc take_latest {groups kind point} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_(${groups})_${kind}_\[0-9\]+\$" [$inst getName]]} continue
    if {$inst in $::used || ![is_free $inst] || ![free_clock $inst]} continue
    lappend candidates [list $inst [distance [location $inst] $point]]
  }
  if {![llength $candidates]} {
    utl::error FLW 59 "B0: no free-running $kind spare in $groups"
  }
  set candidates [lsort -real -index 1 $candidates]
  set reach [expr {[lindex $candidates 0 1] + [ord::microns_to_dbu 40]}]
  set best NULL
  set best_arrival -Inf
  foreach entry $candidates {
    lassign $entry inst d
    if {$d > $reach} break
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival > $best_arrival} {
      set best_arrival $arrival
      set best $inst
    }
  }
  puts [format "B0 latest clock: %s at %.3f ns" [$best getName] $best_arrival]
  lappend ::used $best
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

proc link {change inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  if {[string match spare_* [$inst getName]]} {
    dict set ::gates $change [$inst getName] [[$inst getMaster] getName]
  }
  puts [format "B0 change %d  %-32s %-6s %s" $change [$inst getName] $pin [plain [$net getName]]]
}

proc drive {change inst name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 45 "B0: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  link $change $inst [[[output_of $inst] getMTerm] getName] $net
  return $net
}

# A spare's own wire of more than 500 um broke the antenna rule at the
# far gate (status_late_set: a cumulative ratio of 320 against 200 on
# Metal4) and took up to 2 ns of rise on the late-set path (r22
# database). Such a wire is cut in three by two spare inverters at a
# third and two thirds of the way to its loads, which keeps the
# polarity and leaves about 280 um for each gate to drive.
#
# With a reach, the last relay is taken nearest the point that far from
# the loads on the way, rather than at its even share: spare groups lie
# about 150 um apart, and a last relay a group short of its share left
# 290 um to a single gate, which broke the antenna rule there.
proc relay {change net point name {limit 500} {count 2} {reach 0}} {
  set start [location [[driver_of $net] getInst]]
  set length [expr {abs([lindex $point 0] - [lindex $start 0]) + abs([lindex $point 1] - [lindex $start 1])}]
  if {$length <= [ord::microns_to_dbu $limit]} {
    return $net
  }
  for {set step 1} {$step <= $count} {incr step} {
    set at [list [expr {[lindex $start 0] + ([lindex $point 0] - [lindex $start 0]) * $step / ($count + 1)}] \
                 [expr {[lindex $start 1] + ([lindex $point 1] - [lindex $start 1]) * $step / ($count + 1)}]]
    if {$step == $count && $reach > 0 && $length / ($count + 1) > [ord::microns_to_dbu $reach]} {
      set share [expr {1.0 - double([ord::microns_to_dbu $reach]) / $length}]
      set at [list [expr {[lindex $start 0] + round(([lindex $point 0] - [lindex $start 0]) * $share)}] \
                   [expr {[lindex $start 1] + round(([lindex $point 1] - [lindex $start 1]) * $share)}]]
    }
    set inverter [take $::grid inv_1 $at]
    link $change $inverter A $net
    set net [drive $change $inverter ${name}_relay_$step]
  }
  return $net
}

# ----------------------------------------------------------------
# Routing from A0
# ----------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------
# Change 1, overlay skip
# ----------------------------------------------------------------

# The forward walk stops at registers and macros, so a load that
# reaches the unit clock gate within a few levels serves the unit
# enable rather than the bin counters.
proc reaches {start target depth} {
  set front [list $start]
  set seen [dict create]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach inst $front {
      if {$inst eq $target} {
        return 1
      }
      if {[dict exists $seen $inst] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
      dict set seen $inst 1
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set front $next
  }
  return 0
}

set grid grid_\[0-9\]+_\[0-9\]+

if {1 in $changes} {
  set window_registers [lmap bit {0 1 2 3} {register "u_zone_stats.tally_window\[$bit\]"}]
  set window [lmap bit {0 1 2 3} {register_output "u_zone_stats.tally_window\[$bit\]"}]
  set overlay {}
  for {set entry 0} {$entry < 16} {incr entry} {
    lappend overlay [register "u_config_regs.meta_active\[[expr {8 * $entry + 2}]\]"]
  }
  set enable [register_output u_zone_stats.count_enable]
  set unit_gate [[driver_of [$block findNet u_zone_stats.gclk]] getInst]

  # Increment enable loads: the bin counters move to the new enable,
  # while the unit clock gate and the scan chain keep count_enable.
  set increments {}
  foreach iterm [$enable getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[reaches [$iterm getInst] $unit_gate 6]} continue
    lappend increments $iterm
  }
  if {![llength $increments]} {
    utl::error FLW 46 "B0: no increment load on [$enable getName]"
  }

  set tie_high [[[lindex $window_registers 0] findITerm RESET_B] getNet]
  if {[[[driver_of $tie_high] getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_tiehi]} {
    utl::error FLW 47 "B0: the window-ID registers' reset pin is not tied high"
  }

  # The metadata registers lie in the register bank, far from the tally
  # stage, so the whole selection is placed beside them: level 0 at each
  # pair of registers, each later level between the two muxes that it
  # takes. Each window bit crosses inverted from a spare inverter beside
  # its register, so that the window registers' own nets gain one short
  # stub each; rerouted to four far mux selects, tally_window[1] broke
  # the antenna rule (ratio 209 against 200, r24 database). With an
  # inverted select each mux takes its lower entry on A1.
  #
  # In A0 a window register's only load is on the scan path, often a hold
  # buffer that sits up to 120 um away. A stub added to that net and the
  # net rerouted with it still broke the rule at the hold buffer's small
  # gate (tally_window[1], ratio 202.5 against 200, on the final A0
  # database), so where the only load is a hold buffer the bit is tapped
  # at that buffer's output, which carries the same value, and the
  # register's own net stays as A0 routed it.
  set window_n {}
  foreach bit {0 1 2 3} {
    set tap [lindex $window $bit]
    set loads [lsearch -all -inline -not [lmap iterm [$tap getITerms] {expr {[$iterm isInputSignal] ? $iterm : 0}}] 0]
    if {[llength $loads] == 1 && [string match sg13g2_dlygate* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set tap [[output_of [[lindex $loads 0] getInst]] getNet]
      puts "B0 window bit $bit tapped after [[[lindex $loads 0] getInst] getName]"
    }
    set inverter [take "overlay|$grid" inv_1 [location [[driver_of $tap] getInst]]]
    link 1 $inverter A $tap
    lappend window_n [drive 1 $inverter u_zone_stats.tally_window_${bit}_n]
  }

  set level {}
  set muxes {}
  foreach {even odd} $overlay {
    set mux [take $grid mux2_1 [centre [list [location $even] [location $odd]]]]
    link 1 $mux A0 [[$odd findITerm Q] getNet]
    link 1 $mux A1 [[$even findITerm Q] getNet]
    lappend level [list [drive 1 $mux "u_zone_stats.overlay_level0_[llength $level]"] $mux]
  }
  lappend muxes [lmap entry $level {lindex $entry 1}]

  for {set bit 1} {$bit < 4} {incr bit} {
    set next {}
    foreach {low high} $level {
      set mux [take $grid mux2_1 [centre [list [location [lindex $low 1]] [location [lindex $high 1]]]]]
      link 1 $mux A0 [lindex $high 0]
      link 1 $mux A1 [lindex $low 0]
      lappend next [list [drive 1 $mux "u_zone_stats.overlay_level${bit}_[llength $next]"] $mux]
    }
    set level $next
    lappend muxes [lmap entry $level {lindex $entry 1}]
  }

  # The select of bit 1 loads four muxes and is cut by a relay beyond
  # 500 um, those of bits 2 and 3 load two muxes and one and are cut
  # beyond 300 um, as is the selection's result on its way to the skip
  # register.
  foreach bit {0 1 2 3} {
    set loads [lindex $muxes $bit]
    set select [lindex $window_n $bit]
    if {[llength $loads] <= 4} {
      set select [relay 1 $select [centre [lmap mux $loads {location $mux}]] \
                    u_zone_stats.tally_window_${bit}_n [expr {[llength $loads] <= 2 ? 300 : 500}]]
    }
    foreach mux $loads {
      link 1 $mux S $select
    }
  }

  set join [take overlay mux2_1 [centre [lmap iterm $increments {location [$iterm getInst]}]]]
  set skip [take overlay sdfrbpq_1 [location $join]]
  set root [clock_root [$skip findITerm CLK]]
  if {$root ne "cell [plain [$unit_gate getName]]"} {
    utl::error FLW 48 "B0: [$skip getName] is clocked from $root, not from the unit clock gate"
  }

  # The skip register has no reset in the RTL, so its reset pin takes
  # the tie-high of the window-ID registers.
  link 1 $skip D [relay 1 [lindex $level 0 0] [location $skip] u_zone_stats.overlay_level3_0 300]
  link 1 $skip RESET_B $tie_high
  set count_skip [drive 1 $skip u_zone_stats.count_skip]

  # A1 stays on its tie-low, so the mux passes count_enable only while
  # the pixel is not an overlay pixel.
  link 1 $join A0 $enable
  link 1 $join S $count_skip
  set increment [drive 1 $join u_zone_stats.count_increment]
  foreach iterm $increments {
    link 1 [$iterm getInst] [[$iterm getMTerm] getName] $increment
  }
}

# ----------------------------------------------------------------
# Change 2, late-set flag
# ----------------------------------------------------------------

if {2 in $changes} {
  # Core reset, as seen by the access sequencer, must come from the
  # core reset synchronizer.
  set reset [root_of [[[register "u_config_regs.access_state\[0\]"] findITerm RESET_B] getNet]]
  set synchronized [register_output u_reset_sync_core.rst_sync]
  set reset_source [[driver_of $reset] getInst]
  if {[lsearch -exact [lmap iterm [$reset_source getITerms] {$iterm getNet}] $synchronized] < 0} {
    utl::error FLW 50 "B0: reset net [$reset getName] does not come from the core reset synchronizer"
  }

  # Frame start is tapped on a branch of its buffer tree that reaches
  # no mux. The muxes copy the metadata, and the trunk above them also
  # drives the register bank's clock gate, so an added load on the trunk
  # costs setup on the gate's enable.
  set meta [register "u_config_regs.meta_active\[0\]"]
  set load [[driver_of [[$meta findITerm D] getNet]] getInst]
  if {![string match sg13g2_mux2_* [[$load getMaster] getName]] ||
      [[$load findITerm A0] getNet] ne [[$meta findITerm Q] getNet]} {
    utl::error FLW 52 "B0: the active metadata copy does not load through a mux"
  }
  set build_done [register_output u_curve_gen.build_done]
  set build_done_point [location [[driver_of $build_done] getInst]]

  # The branch nearest the root in buffers comes first, since it carries
  # the frame start earliest, then the one nearest build_done.
  set frame_start NULL
  set best {Inf Inf}
  set frame_start_root [root_of [[$load findITerm S] getNet]]
  foreach copy [copies_of $frame_start_root] {
    if {$copy eq $frame_start_root || [loads_mux $copy]} continue
    set depth 0
    for {set net $copy} {$net ne $frame_start_root} {set net [[[[driver_of $net] getInst] findITerm A] getNet]} {
      incr depth
    }
    set rank [list $depth [distance [location [[driver_of $copy] getInst]] $build_done_point]]
    if {[lindex $rank 0] < [lindex $best 0] ||
        ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
      set best $rank
      set frame_start $copy
    }
  }
  if {$frame_start eq "NULL"} {
    utl::error FLW 55 "B0: no frame-start branch without a mux load"
  }
  set frame_start_point [location [[driver_of $frame_start] getInst]]

  # Frame started since the last build. Both links take the same frame
  # start and build_done, so one register serves both. Free-running
  # spare flip-flops lie only in the west half of the core, and the
  # flag and this register take the pair nearest the frame start.
  set opened [take $grid sdfrbpq_1 $frame_start_point free_clock]
  set flag [take_latest $grid sdfrbpq_1 $frame_start_point]
  set frame_open [drive 2 $opened u_link_east.frame_open]

  set held [take $grid mux2_1 $build_done_point]
  link 2 $held S $build_done
  link 2 $held A0 $frame_open
  set frame_held [drive 2 $held u_link_east.frame_held]

  # The frame start loads only a data pin: a held frame selects itself.
  set start [take $grid mux2_1 $frame_start_point]
  link 2 $start S $frame_held
  link 2 $start A1 $frame_held
  link 2 $start A0 $frame_start
  set frame_open_next [drive 2 $start u_link_east.frame_open_next]
  link 2 $opened D $frame_open_next
  link 2 $opened RESET_B [nearest_copy $reset [location $opened]]

  # Completing sets. Bit 0 of each link's set count toggles on the
  # set's last word through an XNOR with ~recv_last, which is tapped at
  # the gate that forms it, ahead of its buffers. The inverter beside
  # each tap drives the long wire toward the flag.
  set completing {}
  foreach side {west east} {
    set counter [register "u_link_${side}.sets_completed\[0\]"]
    set toggle [[driver_of [[$counter findITerm D] getNet]] getInst]
    set kind [[$toggle getMaster] getName]
    set count [[$counter findITerm Q] getNet]
    set inputs [lmap pin {A B} {[$toggle findITerm $pin] getNet}]
    if {![string match sg13g2_xnor2_* $kind] || [lsearch -exact $inputs $count] < 0} {
      utl::error FLW 51 "B0: bit 0 of the $side set count is not toggled by an XNOR with its own output ($kind)"
    }
    set last_n [root_of [lindex $inputs [expr {1 - [lsearch -exact $inputs $count]}]]]
    set inverter [take $grid inv_1 [location [[driver_of $last_n] getInst]]]
    link 2 $inverter A $last_n
    lappend completing [drive 2 $inverter "u_link_${side}.set_completing"]
  }

  # Either link completing a set. The NOR2 lies between the taps, and
  # an inverter beside it drives the long wire to the flag, because the
  # NOR2's own rising edge took 2 ns over that wire.
  set either [take $grid nor2_1 [centre [lmap net $completing {location [[driver_of $net] getInst]}]]]
  link 2 $either A [lindex $completing 0]
  link 2 $either B [lindex $completing 1]
  set none [drive 2 $either u_config_regs.set_completing_n]
  set repeater [take $grid inv_1 [location $either]]
  link 2 $repeater A $none
  set completing_any [drive 2 $repeater u_config_regs.set_completing_any]

  # Clear on a STATUS read: access state EXECUTE (2'b01), STATUS
  # selected, command not a write. The select is the one net that the
  # read gates of STATUS bits 0, 3 and 4 share with their sources.
  set select {}
  foreach source {u_curve_gen.curves_valid u_curve_gen.build_busy holdoff} {
    set partners {}
    foreach iterm [[register_output $source] getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne [$iterm getNet]} {
          lappend partners [$other getNet]
        }
      }
    }
    set select [expr {$source eq "u_curve_gen.curves_valid" ? [lsort -unique $partners] :
                      [lmap net $select {expr {$net in $partners ? $net : [continue]}}]}]
  }
  if {[llength $select] != 1} {
    utl::error FLW 53 "B0: STATUS select not found ([llength $select] candidates)"
  }
  set select [lindex $select 0]

  set rdata [[driver_of [$block findNet "acc_rdata\\\[15\\\]"]] getInst]
  set execute [take $grid mux2_1 [location [register "u_config_regs.access_state\[0\]"]]]
  link 2 $execute S [register_output "u_config_regs.access_state\[1\]"]
  link 2 $execute A0 [register_output "u_config_regs.access_state\[0\]"]
  set access_execute [drive 2 $execute u_config_regs.access_execute]

  # The select arrives 6.57 ns into the cycle (slow corner), so the
  # register terms are merged ahead of it: a read in EXECUTE is EXECUTE
  # with the command not a write, from a mux whose A1 stays tied low.
  set reading [take $grid mux2_1 [location $execute]]
  link 2 $reading S [register_output u_config_regs.tbl_we]
  link 2 $reading A0 $access_execute
  set execute_read [drive 2 $reading u_config_regs.execute_read]

  # The select is tapped at its sink nearest the flag. Tapped beside the
  # read-data register, 190 um east of its wire, it took 37 fF more and
  # reached the NAND2 0.37 ns later, and the clear then ran back west
  # over that length (variant b0, r27 database: setup -0.105 ns). The
  # NAND2's output stays short: one inverter beside it drives the wire
  # toward the flag and another the wire toward the read gate.
  set tap_point {}
  set tap_distance Inf
  foreach iterm [$select getITerms] {
    if {![$iterm isInputSignal]} continue
    set d [distance [location [$iterm getInst]] [location $flag]]
    if {$d < $tap_distance} {
      set tap_distance $d
      set tap_point [location [$iterm getInst]]
    }
  }
  set status_read [take $grid nand2_1 $tap_point]
  link 2 $status_read A $execute_read
  link 2 $status_read B $select
  set late_clear_n [drive 2 $status_read u_config_regs.late_clear_n]
  set west [take $grid inv_1 [location $status_read]]
  link 2 $west A $late_clear_n
  set late_clear [drive 2 $west u_config_regs.late_clear]
  set east [take $grid inv_1 [location $status_read]]
  link 2 $east A $late_clear_n
  set late_clear_read [drive 2 $east u_config_regs.late_clear_read]

  # Late set, then the flag: set wins over clear. The flag's next state
  # is late_held | (set_completing_any & frame_open_next), formed as
  # set_completing_any ? (late_held | frame_open_next) : late_held, so
  # that the set, which arrives last, passes one mux instead of two: with
  # two, the set path missed setup by 0.048 and 0.149 ns in the two
  # variants on the final A0 database. The clear passes two muxes as
  # well: late_held | frame_open_next is formed as late_clear ?
  # frame_open_next : (status_late_set | frame_open_next), whose OR
  # takes the flag's own early output. With late_held ahead of that OR,
  # the clear passed three muxes and missed setup by 0.105 and 0.212 ns.
  # Each OR is a mux whose A1 is held high by the nearest tie-high cell.
  set tie_high_cell NULL
  set tie_high_distance Inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
    set d [distance [location $inst] [location $flag]]
    if {$d < $tie_high_distance} {
      set tie_high_distance $d
      set tie_high_cell $inst
    }
  }
  if {$tie_high_cell eq "NULL"} {
    utl::error FLW 60 "B0: no tie-high cell"
  }
  set flag_high [[output_of $tie_high_cell] getNet]

  set status_or_open [take $grid mux2_1 [location $flag]]
  set keep [take $grid mux2_1 [location $flag]]
  set either [take $grid mux2_1 [location $flag]]
  set next [take $grid mux2_1 [location $flag]]
  set status_late_set [drive 2 $flag u_config_regs.status_late_set]
  set clear_near [relay 2 $late_clear [location $keep] u_config_regs.late_clear]
  link 2 $status_or_open S $status_late_set
  link 2 $status_or_open A0 $frame_open_next
  link 2 $status_or_open A1 $flag_high
  set flag_or_open [drive 2 $status_or_open u_config_regs.late_flag_or_open]
  link 2 $keep S $clear_near
  link 2 $keep A0 $status_late_set
  set late_held [drive 2 $keep u_config_regs.late_held]
  link 2 $either S $clear_near
  link 2 $either A1 $frame_open_next
  link 2 $either A0 $flag_or_open
  set held_or_open [drive 2 $either u_config_regs.late_held_or_open]
  link 2 $next S [relay 2 $completing_any [location $next] u_config_regs.set_completing_any]
  link 2 $next A0 $late_held
  link 2 $next A1 $held_or_open
  link 2 $flag D [drive 2 $next u_config_regs.late_next]
  link 2 $flag RESET_B [nearest_copy $reset [location $flag]]

  # Read-data bit 15. Every other read term of bit 15 is low while
  # STATUS is read, so the flag is ORed in ahead of the register.
  #
  # The flag's 850 um crossing to the read gate, cut in three, still broke
  # the antenna rule at the far relay on the final A0 database
  # (status_late_set_relay_2), so it is cut in five by four relays, which
  # keeps the polarity, and the read gate is an AND2 of it and the clear.
  # The clear's own 290 um wire to that gate broke the antenna rule there
  # after two routings (variant b0, r27 database), so beyond 200 um it is
  # relayed as well. The flag's last relay was once taken a group short
  # of its share, 290 um from the gate, with the same result (b0_flag),
  # so it is taken within reach of 100 um of it.
  set read [take late_set and2_1 [location $rdata]]
  set merge [take late_set or2_1 [location $rdata]]
  link 2 $read A [relay 2 $status_late_set [location $read] u_config_regs.status_late_set 500 4 100]
  link 2 $read B [relay 2 $late_clear_read [location $read] u_config_regs.late_clear_read 200]
  link 2 $merge A [[$rdata findITerm D] getNet]
  link 2 $merge B [drive 2 $read u_config_regs.late_read]
  link 2 $rdata D [drive 2 $merge u_config_regs.read_word_15]
}

dict for {change cells} $gates {
  puts [format "B0 change %d: %d spare gates" $change [dict size $cells]]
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
  set report $::env(REPORTS_DIR)/b0_route_drc.rpt
  file delete $report
  detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1
  if {![file exists $report]} {
    utl::error FLW 56 "B0: detailed routing wrote no violation report"
  }
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $violations
}

proc antenna_nets {} {
  set report $::env(REPORTS_DIR)/b0_antennas.log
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

set destroyed [destroy_wires [dict values $touched]]
puts "B0 nets to route again: [dict size $touched], $destroyed with wires"
global_route -end_incremental
set violations [route]
lassign [antenna_nets] antennas names

# A diode would be an added cell, so antennas are mended only by
# jumpers to an upper layer, then by routing the failing nets again
# around the finished wiring, and last on Metal4 and Metal5.
if {$antennas > 0} {
  puts "B0 antennas after routing: $antennas ([join $names {, }]), inserting jumpers"
  repair_antennas -jumper_only
  set violations [route]
  lassign [antenna_nets] antennas names
}
if {$antennas > 0} {
  puts "B0 antennas after jumpers: $antennas ([join $names {, }]), routing them again"
  destroy_wires [lmap name $names {$block findNet $name}]
  set violations [route]
  lassign [antenna_nets] antennas names
}
if {$antennas > 0} {
  puts "B0 antennas after routing again: $antennas ([join $names {, }]), lifting their guides to Metal4 and Metal5"
  foreach name $names {
    lift_guides [$block findNet $name]
  }
  destroy_wires [lmap name $names {$block findNet $name}]
  set violations [route]
  lassign [antenna_nets] antennas names
}

global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

puts "B0 routing: $violations violations, $antennas antenna nets"
if {$violations > 0} {
  utl::error FLW 57 "B0: $violations routing violations"
}
if {$antennas > 0} {
  utl::error FLW 54 "B0: $antennas nets break the antenna rule: [join $names {, }]"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 58 "B0: nets left unrouted"
}
