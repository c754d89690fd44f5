# ----------------------------------------------------------------
# b3_eco.tcl    Revision B3 wired from B2's free spares
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

set eco_label  B3
set eco_change 5
source [file join [file dirname [info script]] spare_eco.tcl]

proc only_load {net master pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $master &&
        [[$iterm getMTerm] getName] eq $pin} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 100 "B3: [plain [$net getName]] has [llength $found] loads on $master $pin, not one"
  }
  return [$found getInst]
}

proc expect_master {inst master what} {
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 101 "B3: $what is [[$inst getMaster] getName] [plain [$inst getName]], not $master"
  }
}

# ----------------------------------------------------------------
# Routing from B2
# ----------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------
# Change 5, send ports that read tx_ready in one flip-flop
# ----------------------------------------------------------------

# Synthesis forms ~tx_open = tx_valid & ~tx_ready in one NOR2B, and every
# load of the port (the tx_data enables, the skid's next state and the
# NAND2 that gives tx_valid's next state) hangs on its output, directly
# or through its inverter. An inverter of tx_valid on the NOR2B's A input
# turns that output into tx_valid, so the port loads only while it is
# empty. tx_valid alone then reads tx_ready, through a mux that gives the
# inverse of its next state on both inputs of its NAND2.
foreach side {east west} port {xe_tx_ready xw_tx_ready} {
  set valid [register_output u_link_${side}.tx_valid]
  set closed_gate [only_load $valid sg13g2_nor2b_1 B_N]
  set ready [[$closed_gate findITerm A] getNet]
  if {[lindex [root_of $ready] 0] ne [[$block findBTerm $port] getNet]} {
    utl::error FLW 102 "B3: [plain [$closed_gate getName]] A is not $port"
  }

  set next_gate [[driver_of [[[dict get $registers u_link_${side}.tx_valid] findITerm D] getNet]] getInst]
  expect_master $next_gate sg13g2_nand2_1 "the driver of u_link_${side}.tx_valid D"
  lassign [root_of [[$next_gate findITerm B] getNet] {buf inv}] open inversions
  if {$open ne [[output_of $closed_gate] getNet] || $inversions != 1} {
    utl::error FLW 103 "B3: [plain [$next_gate getName]] B is not the inverse of [plain [$closed_gate getName]]"
  }
  set waiting_n [[$next_gate findITerm A] getNet]

  set skid_gate [[driver_of [[[dict get $registers u_link_${side}.tx_skid_valid] findITerm D] getNet]] getInst]
  expect_master $skid_gate sg13g2_nor2_1 "the driver of u_link_${side}.tx_skid_valid D"
  if {[[$skid_gate findITerm B] getNet] ne $waiting_n} {
    utl::error FLW 104 "B3: [plain [$skid_gate getName]] B is not [plain [$waiting_n getName]]"
  }
  puts [format "B3 %s: NOR2B %s, NAND2 %s, tx_ready on %s, waiting word on %s" $side \
    [plain [$closed_gate getName]] [plain [$next_gate getName]] [plain [$ready getName]] [plain [$waiting_n getName]]]

  set inverter [take inv_1 [location $closed_gate]]
  link $inverter A $valid
  link $closed_gate A [drive $inverter u_link_${side}.tx_empty]

  set mux [take mux2_1 [location $next_gate]]
  link $mux S $valid
  link $mux A0 $waiting_n
  link $mux A1 $ready
  set next_n [drive $mux u_link_${side}.tx_valid_next_n]
  link $next_gate A $next_n
  link $next_gate B $next_n
}

puts [format "B3 change 5: %d spare gates" [dict size $gates]]
dict for {name master} $gates {
  puts [format "B3 change 5 gate  %-32s %s" $name $master]
}

# ----------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------

route_touched
