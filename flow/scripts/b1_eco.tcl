# ----------------------------------------------------------------
# b1_eco.tcl    Revision B1 wired from B0's free spares
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

set eco_label  B1
set eco_change 3
source [file join [file dirname [info script]] spare_eco.tcl]

# ----------------------------------------------------------------
# Routing from B0
# ----------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------
# Change 3, link abandon
# ----------------------------------------------------------------

# Both next states of the send port, tx_valid and tx_skid_valid, come
# from one AOI21 that forms ~((fetch_full & ~send_stop) | skid_or_header),
# where skid_or_header is tx_skid_valid | push_header, an inverted NOR2
# of the skid flag and the header term. The fix keeps the skid flag only
# without send_stop, so a MUX2 selected by ~send_stop passes
# skid_or_header, or the header term alone, to the AOI21's B1 input.
set build_done [register_output u_curve_gen.build_done]
foreach side {west east} {
  set skid [register_output u_link_${side}.tx_skid_valid]
  set skid_register [dict get $registers u_link_${side}.tx_skid_valid]
  set next [[$skid_register findITerm D] getNet]
  if {[master_of $next] ne "sg13g2_nor2_1"} {
    utl::error FLW 73 "B1: the $side skid flag's next state comes from [master_of $next], not a NOR2"
  }

  set aoi NULL
  foreach iterm [[[driver_of $next] getInst] getITerms] {
    if {[$iterm isInputSignal] && [master_of [$iterm getNet]] eq "sg13g2_a21oi_1"} {
      set aoi [[driver_of [$iterm getNet]] getInst]
    }
  }
  if {$aoi eq "NULL"} {
    utl::error FLW 74 "B1: the $side skid flag's next state has no AOI21 input"
  }

  # ~send_stop is the NOR2 of build_done and ~enable on A1 or A2
  set stop_n NULL
  foreach pin {A1 A2} {
    set net [[$aoi findITerm $pin] getNet]
    if {[master_of $net] ne "sg13g2_nor2_1"} continue
    foreach input {A B} {
      if {[lindex [root_of [[[[driver_of $net] getInst] findITerm $input] getNet]] 0] eq $build_done} {
        set stop_n $net
      }
    }
  }
  if {$stop_n eq "NULL"} {
    utl::error FLW 75 "B1: no ~send_stop input on [plain [$aoi getName]]"
  }

  # skid_or_header is an odd number of inversions from a NOR2 with the
  # skid flag on one input, whose other input is the header term.
  set skid_or_header [[$aoi findITerm B1] getNet]
  lassign [root_of $skid_or_header {buf inv}] nor inversions
  if {$inversions % 2 != 1 || [master_of $nor] ne "sg13g2_nor2_1"} {
    utl::error FLW 76 "B1: [plain [$skid_or_header getName]] is not an inverted NOR2"
  }
  set inputs [lmap pin {A B} {[[[driver_of $nor] getInst] findITerm $pin] getNet}]
  set position [lsearch -exact [lmap net $inputs {lindex [root_of $net] 0}] $skid]
  if {$position < 0} {
    utl::error FLW 77 "B1: [plain [$nor getName]] does not take the $side skid flag"
  }
  set header [lindex $inputs [expr {1 - $position}]]

  set keep [take mux2_1 [location $aoi]]
  link $keep S  $stop_n
  link $keep A1 $skid_or_header
  link $keep A0 $header
  link $aoi B1 [drive $keep u_link_${side}.skid_kept_or_header]
}

puts [format "B1 change 3: %d spare gates" [dict size $gates]]
dict for {name master} $gates {
  puts [format "B1 change 3 gate  %-32s %s" $name $master]
}

# ----------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------

route_touched
