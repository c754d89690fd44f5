# ----------------------------------------------------------------
# b2_eco.tcl    Revision B2 wired from B1's free spares
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

set eco_label  B2
set eco_change 4
source [file join [file dirname [info script]] spare_eco.tcl]

# Functional loads of a net, looking through buffers. A scan input
# belongs to the chain, not to the logic.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[loads_of [[output_of $inst] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Clock port behind a clock net, through buffers and inverters only, so
# that a gated branch has none
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver_of $net]
    if {$source eq "NULL"} break
    set kind [[[$source getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $kind]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------
# Routing from B1
# ----------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------
# Change 4, core-ready synchronizer
# ----------------------------------------------------------------

# The bridge's core-ready flag is the reset synchronizer's rst_sync, or
# the core reset itself in scan mode. Synthesis folds that mux into one
# AOI21, ~((rst_sync & ~scan_mode) | (rst_core & scan_mode)), whose
# output is the only form of ~core_ready that the state machine reads.
set ready [register_output u_ring_bridge.u_core_reset_sync.rst_sync]
set ready_loads [loads_of $ready]
if {[llength $ready_loads] != 1} {
  utl::error FLW 90 "B2: rst_sync of the core reset synchronizer has [llength $ready_loads] loads, not one"
}
set aoi [[lindex $ready_loads 0] getInst]
if {[[$aoi getMaster] getName] ne "sg13g2_a21oi_1" || [[[lindex $ready_loads 0] getMTerm] getName] ne "A1"} {
  utl::error FLW 91 "B2: rst_sync reaches [[$aoi getMaster] getName] [plain [$aoi getName]], not an AOI21's A1"
}
set not_ready [[output_of $aoi] getNet]
set state_inputs {}
foreach iterm [$not_ready getITerms] {
  if {[$iterm isInputSignal]} {
    lappend state_inputs $iterm
  }
}
puts [format "B2 ~core_ready on %s from %s, %d inputs" [plain [$not_ready getName]] [plain [$aoi getName]] [llength $state_inputs]]

# The two flip-flops are the nearest free spares already clocked from the
# free ring clock, so that the tree keeps its sinks. They take the
# bridge's ring reset from its acknowledge synchronizer.
set ring_reset [[[dict get $registers u_ring_bridge.u_ack_sync.sync_meta] findITerm RESET_B] getNet]
set point [location $aoi]
proc on_ring_clock {inst} {
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock ne "NULL" && [clock_port $clock] eq "clk_ring"}]
}
set first  [take sdfrbpq_1 $point on_ring_clock]
set second [take sdfrbpq_1 $point on_ring_clock]
set flops  [list $first $second]

set in_inverter  [take inv_1 $point]
set out_inverter [take inv_1 $point]

link $in_inverter A $not_ready
set core_ready [drive $in_inverter u_ring_bridge.core_ready]
foreach flop $flops {
  link $flop RESET_B $ring_reset
}
link $first D $core_ready
link $second D [drive $first u_ring_bridge.u_core_ready_sync.sync_meta]
link $out_inverter A [drive $second u_ring_bridge.core_ok]
set not_ok [drive $out_inverter u_ring_bridge.core_ok_n]
foreach iterm $state_inputs {
  link [$iterm getInst] [[$iterm getMTerm] getName] $not_ok
}

puts [format "B2 change 4: %d spare gates" [dict size $gates]]
dict for {name master} $gates {
  puts [format "B2 change 4 gate  %-32s %s" $name $master]
}

# ----------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------

route_touched
