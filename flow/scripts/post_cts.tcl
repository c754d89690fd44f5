# ----------------------------------------------------------------
# post_cts.tcl    Gated branch balance, port budgets, repair
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------

# Each SRAM clock pin joins the nearest leaf net below the net it was
# taken from, among leaves that stay within the kit's fanout of 8.
set block [ord::get_db_block]
source [file join [file dirname [info script]] order.tcl]

proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set leaf 0
    foreach load [$current getITerms] {
      if {![$load isInputSignal] && ![$load isClocked]} continue
      set master [[$load getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)} [$master getName]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $current }
  }
  return $leaves
}

foreach entry $::sram_clocks {
  lassign $entry inst_name net_name
  set pin [[$block findInst $inst_name] findITerm A_CLK]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 3 "Clock net $net_name of $inst_name is gone after the tree"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf [clock_leaves $net] {
    if {[llength [$leaf getITerms]] > 8} continue
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 2 "No clock leaf for $inst_name below $net_name"
  }
  $pin connect $best
  puts [format "SRAM clock %s on %s, %.1f um from its driver" $inst_name [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------
# Tree buffer places
# ----------------------------------------------------------------

# The tree builder left some branch buffers of clk_core 300 um from
# their loads, each on the other's cluster (run r12: the west link and
# curve-store registers reached 2.85 ns against a mean of 2.21 ns, a
# port skew miss). Each tree buffer, deepest first, moves to the point
# of least wire to its driver and loads, the median of their pins in x
# and in y, where that saves over 40 um.
proc tree_depth {inst} {
  set depth 0
  while {$depth < 64} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} break
    incr depth
  }
  return $depth
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc pin_wire {x y points} {
  set sum 0
  foreach point $points {
    lassign $point px py
    incr sum [expr {abs($px - $x) + abs($py - $y)}]
  }
  return $sum
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {[$inst isFixed]} continue
  lappend tree_buffers [list $inst [tree_depth $inst]]
}
set moved 0
foreach entry [lsort -integer -decreasing -index 1 $tree_buffers] {
  set inst [lindex $entry 0]
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
    if {[$iterm isInputSignal]}  { set input $iterm }
  }
  if {$output eq "" || $input eq "" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  set points {}
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend points [list $x $y]
  }
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    lappend points [list $x $y]
  }
  if {[llength $points] < 2} continue
  lassign [$output getAvgXY] found old_x old_y
  set new_x [median [lmap point $points {lindex $point 0}]]
  set new_y [median [lmap point $points {lindex $point 1}]]
  set saving [expr {[pin_wire $old_x $old_y $points] - [pin_wire $new_x $new_y $points]}]
  if {$saving < 40000} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $new_x - $old_x}] [expr {$y + $new_y - $old_y}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Clock tree buffers moved to their loads: $moved"

# ----------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------

# Small gated trees drove some registers straight from a branch buffer
# up to 600 um away, with up to 474 ps of clock-pin slew (run r12). A
# sink more than 120 um from its driver joins the nearest leaf of the
# same gate or root whose driver is within half that distance and that
# keeps the kit's fanout of 8.
proc tree_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} break
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $net
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {![regexp {^sg13g2_s?df} [$master getName]] && ![$master isBlock]} continue
    lassign [$load getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > 120000} { lappend far_sinks [list $load $distance] }
  }
}
set rejoined 0
set leaves_of [dict create]
foreach entry [lsort -integer -decreasing -index 1 $far_sinks] {
  lassign $entry load distance
  set net [$load getNet]
  if {[load_count $net] < 2} continue
  set root [tree_root $net]
  if {![dict exists $leaves_of [$root getName]]} {
    dict set leaves_of [$root getName] [clock_leaves $root]
  }
  lassign [$load getAvgXY] found x y
  set best ""
  set best_distance [expr {$distance / 2}]
  foreach leaf [dict get $leaves_of [$root getName]] {
    if {$leaf eq $net || [load_count $leaf] >= 8} continue
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$leaf_distance < $best_distance} {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} continue
  $load disconnect
  $load connect $best
  incr rejoined
}
puts "Far clock sinks: [llength $far_sinks], joined to a nearer leaf: $rejoined"

# ----------------------------------------------------------------
# Scan mode tree
# ----------------------------------------------------------------

# scan_mode is held by case analysis in the flow, so neither port
# buffering nor repair ever drove it: the port reached 282 pins across
# the die, antenna diodes included, with 2.8 ns of slew at the slow
# corner (run r14). Its loads
# are split by halving the longer side until eight or fewer remain in a
# group, each group gets a buffer at its centre, and the buffers are
# grouped again until the port drives eight or fewer.
proc load_groups {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set items  [lsort -integer -index $index $items]
  set half   [expr {[llength $items] / 2}]
  return [concat [load_groups [lrange $items 0 [expr {$half - 1}]] $limit] \
                 [load_groups [lrange $items $half end] $limit]]
}

estimate_parasitics -placement
set tree_loads {}
foreach pin [get_pins -of_objects [get_nets scan_mode] -filter "direction==input"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend tree_loads [list $pin $x $y]
}
set scan_buffers 0
set level 0
while {[llength $tree_loads] > 8} {
  set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
  set next_loads {}
  foreach group [load_groups $tree_loads 8] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set name scan_mode_buffer_$scan_buffers
    insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 0}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name scan_mode_net_$scan_buffers
    lappend next_loads [list [get_pins $name/A] $x $y]
    incr scan_buffers
  }
  set tree_loads $next_loads
  incr level
}
# Repair must not take the tree apart again, since it sees only a
# constant behind the case analysis.
if {$scan_buffers} {
  set_dont_touch [get_cells scan_mode_buffer_*]
}
puts "Scan mode tree: $scan_buffers buffers on $level levels"

detailed_placement

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# The budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------
# Early gated branches
# ----------------------------------------------------------------

# The tree builder balances gated branches only coarsely, and leaves
# the statistics and curve builder gates up to 0.7 ns ahead of the
# latest stage register. Buffers in front of such a gate's clock input
# delay its whole branch until it lies within the skew goal of the
# latest sink, without passing that sink.
set skew_goal 0.45
set sinks [by_name [concat [all_registers -clock clk_core -clock_pins] \
                           [get_pins -hierarchical */A_CLK]]]

set branches [dict create]
set gate_clocks [dict create]
foreach pin $sinks {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  while {[llength $driver]} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_slgcp* $master]} {
      dict lappend branches [get_full_name $cell] $pin
      foreach gate_pin [get_pins -of_objects $cell] {
        if {[string match */CLK [get_full_name $gate_pin]]} {
          dict set gate_clocks [get_full_name $cell] $gate_pin
        }
      }
      break
    }
    if {![regexp {^sg13g2_(buf|inv)} $master]} break
    set input  [get_pins -of_objects $cell -filter "direction==input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
  }
}

proc branch_arrivals {pins} {
  set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [list [lindex $times 0] [lindex $times end]]
}

set latest [lindex [branch_arrivals $sinks] 1]
set added  0
dict for {gate pins} $branches {
  lassign [branch_arrivals $pins] first last
  while {$first < $latest - $skew_goal && $last + 0.15 < $latest && $added < 40} {
    set gate_clock [dict get $gate_clocks $gate]
    lassign [[sta::sta_to_db_pin $gate_clock] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $gate_clock \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$added -net_name clock_balance_net_$added
    incr added
    estimate_parasitics -placement
    lassign [branch_arrivals $pins] first last
  }
  puts [format "Branch %s: %.3f to %.3f ns against %.3f ns" $gate $first $last $latest]
}
puts "Clock balance buffers added: $added"

# The LUT banks hang on the pixel gate's branch, whose latest registers
# keep the branch from being delayed as a whole, and came 0.89 ns before
# the latest register (run r12). An SRAM clock pin earlier than the skew
# goal gets buffers of its own in front of it.
set sram_added 0
foreach pin [get_pins -hierarchical */A_CLK] {
  set count 0
  while {[get_property $pin arrival_max_rise] < $latest - $skew_goal && $count < 4} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_sram_$sram_added -net_name clock_balance_sram_net_$sram_added
    incr count
    incr sram_added
    estimate_parasitics -placement
  }
  if {$count} {
    puts [format "SRAM clock %s: %d buffers, now %.3f ns" [get_full_name $pin] $count \
      [get_property $pin arrival_max_rise]]
  }
}
puts "SRAM clock balance buffers added: $sram_added"

# ----------------------------------------------------------------
# SRAM read lead
# ----------------------------------------------------------------

# An SRAM takes about 5.4 ns of the 7.518 ns period from its clock to
# its outputs, so its read path cannot also carry a late SRAM clock:
# LUT bank 1 was clocked 0.10 ns after its capture registers and missed
# setup by 0.006 ns (run r21). Every register that captures read data
# is clocked at least the read lead after its SRAM, as far as the paths
# that it launches allow, and 0.15 ns short of the latest sink: one
# LUT capture leaf led up to it on estimated wires came 0.15 ns past
# every other sink once extracted and raised the ECO's trim target for
# the whole tree (run r22). A gate
# whose registers all capture read data is delayed as a whole, other
# capture registers by buffers on their own leaf.
set read_lead   0.30
set lead_buffer 0.12
set lead_room   0.15

# The LUT and curve banks' outputs go straight to capture registers,
# while the statistics banks' go through the increment and had 0.76 ns
# to spare (run r21). Capture registers are found by following each
# SRAM output through the logic after it, at most eight cells deep.
proc read_captures {sram_inst} {
  set captures {}
  set visited [dict create]
  set pending {}
  foreach iterm [$sram_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst   [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $visited [$inst getName]]} continue
      dict set visited [$inst getName] 1
      if {[regexp {^sg13g2_s?df} [$master getName]]} {
        lappend captures $inst
      } elseif {$depth < 8} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $captures
}

set required [dict create]
set pin_of   [dict create]
foreach sram_clock [get_pins -hierarchical */A_CLK] {
  if {![regexp {(lut|curve)_bank} [get_full_name $sram_clock]]} continue
  set need [expr {[get_property $sram_clock arrival_max_rise] + $read_lead}]
  foreach inst [read_captures [[sta::sta_to_db_pin $sram_clock] getInst]] {
    set pin  [get_pins [$inst getName]/CLK]
    set name [get_full_name $pin]
    dict set pin_of $name $pin
    if {![dict exists $required $name] || [dict get $required $name] < $need} {
      dict set required $name $need
    }
  }
}

set lead_groups [dict create]
dict for {gate pins} $branches {
  set all_capture 1
  foreach pin $pins {
    if {![dict exists $required [get_full_name $pin]]} { set all_capture 0 }
  }
  if {$all_capture} {
    dict set lead_groups "gate $gate" [list [dict get $gate_clocks $gate] $pins]
  }
}
set gated [dict create]
dict for {key group} $lead_groups {
  foreach pin [lindex $group 1] { dict set gated [get_full_name $pin] 1 }
}
dict for {name need} $required {
  if {[dict exists $gated $name]} continue
  set pin [dict get $pin_of $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $lead_groups "net $net"]} {
    set pins [lindex [dict get $lead_groups "net $net"] 1]
  } else {
    set pins {}
  }
  lappend pins $pin
  dict set lead_groups "net $net" [list $pins $pins]
}

proc capture_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

set lead_added 0
for {set round 0} {$round < 6} {incr round} {
  set inserted 0
  dict for {key group} $lead_groups {
    lassign $group points pins
    set short 0.0
    set last  0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set short [expr {max($short, [dict get $required [get_full_name $pin]] - $arrival)}]
      set last  [expr {max($last, $arrival)}]
    }
    if {$short <= 0.0 || $last + $lead_buffer > $latest - $lead_room} continue
    if {[capture_slack $pins] < $::env(SETUP_SLACK_MARGIN) + $lead_buffer} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign [[sta::sta_to_db_pin $point] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $points]
    set cell  [expr {$count > 2 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins $points \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
      -buffer_name clock_lead_$lead_added -net_name clock_lead_net_$lead_added
    incr lead_added
    incr inserted
  }
  if {!$inserted} break
  estimate_parasitics -placement
}

set short_groups 0
dict for {key group} $lead_groups {
  set short 0.0
  foreach pin [lindex $group 1] {
    set short [expr {max($short, [dict get $required [get_full_name $pin]] - [get_property $pin arrival_max_rise])}]
  }
  if {$short > 0.0} {
    incr short_groups
    puts [format "Read lead short by %.3f ns at %s" $short $key]
  }
}
puts "SRAM read lead: [dict size $required] capture registers in [dict size $lead_groups] groups, $lead_added buffers, $short_groups groups short"

# ----------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------

# Inside a branch some leaves still arrive well ahead of the rest, and
# the ECO had to trim 341 groups of sinks on the extracted wires (run
# r21). The sinks of a leaf that arrive more than the leaf goal before
# the latest sink get a chain of buffers beside them, one for each
# 0.1 ns they lack and at most four, within the setup slack of the
# paths that they launch.
set leaf_goal    0.40
set leaf_buffer  0.10
set early_leaves [dict create]
foreach pin [by_name [concat [all_registers -clock clk_core -clock_pins] \
                               [get_pins -hierarchical */A_CLK]]] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_core"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $latest - $leaf_goal} continue
  dict lappend early_leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
}

set leaf_added 0
dict for {net entries} $early_leaves {
  set pins     [lmap entry $entries {lindex $entry 0}]
  set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set count    [expr {min(4, int(ceil(($latest - $leaf_goal - $earliest) / $leaf_buffer)))}]
  set room     [expr {int(floor(([capture_slack $pins] - $::env(SETUP_SLACK_MARGIN)) / $leaf_buffer))}]
  set count    [expr {max(0, min($count, $room))}]
  if {$count == 0} continue
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] \
                     [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
  set cell [expr {[llength $pins] > 2 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clock_leaf_$leaf_added -net_name clock_leaf_net_$leaf_added
    incr leaf_added
  }
}
estimate_parasitics -placement
puts "Early leaves: [dict size $early_leaves] below [format %.3f [expr {$latest - $leaf_goal}]] ns, $leaf_added buffers"

# ----------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------

# The tree builder drove 16 leaf buffers from the ring gate's root
# buffer, against the kit's fanout limit of 8 (run r09). Such loads are
# split in x order into groups of 8, each behind a buffer of its own.
set split 0
foreach db_net [$block getNets] {
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![regexp {^(clkbuf|delaybuf|clock_balance)} [$driver_inst getName]] &&
      ![string match sg13g2_slgcp* [[$driver_inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 2 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins [lmap load $group {get_pins [[lindex $load 0] getName]/[lindex $load 1]}]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group]}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    incr split
  }
}
puts "Clock fanout buffers added: $split"
estimate_parasitics -placement

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
