# ----------------------------------------------------------------
# post_cts.tcl    Gated branch balance, port budgets, repair
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------

# Each SRAM clock pin joins the nearest leaf net below the net it was
# taken from, among leaves that stay within the kit's fanout of 8.
set block [ord::get_db_block]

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
set sinks [lsort -unique [concat [all_registers -clock clk_core -clock_pins] \
                               [get_pins -hierarchical */A_CLK]]]

set branches [dict create]
foreach pin $sinks {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  while {[llength $driver]} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_slgcp* $master]} {
      dict lappend branches [get_full_name $cell] $pin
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
    set clock_pin [$block findITerm $gate/CLK]
    lassign [$clock_pin getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $gate/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$added -net_name clock_balance_net_$added
    incr added
    estimate_parasitics -placement
    lassign [branch_arrivals $pins] first last
  }
  puts [format "Branch %s: %.3f to %.3f ns against %.3f ns" $gate $first $last $latest]
}
puts "Clock balance buffers added: $added"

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
