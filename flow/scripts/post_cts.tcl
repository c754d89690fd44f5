# ----------------------------------------------------------------
# post_cts.tcl    Gated branch balance, port budgets, repair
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
set block  [ord::get_db_block]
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
# Repair
# ----------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
