# ----------------------------------------------------------------
# b4_eco.tcl    Revision B4 wired from B3's free spares
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

set eco_label  B4
set eco_change 6
source [file join [file dirname [info script]] spare_eco.tcl]

# ----------------------------------------------------------------
# Routing from B3
# ----------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------
# Change 6, receivers that a disable empties
# ----------------------------------------------------------------

# The register's output net and every copy of it behind buffers, with
# the distance from a point to the nearest pin of each
proc buffered_copies {net point} {
  set copies {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set nearest Inf
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set nearest [expr {min($nearest, [distance [location $inst] $point])}]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[output_of $inst] getNet]
      }
    }
    lappend copies [list $net $nearest]
  }
  return $copies
}

# CONTROL's link enables reset to 1 on flip-flops that reset to 0, so
# each holds the inverse of its enable. A mux on that output ahead of
# recv_open's D passes the old next state while the link is enabled and
# the mux's tie-low input while it is disabled. It takes the buffered
# copy of the output that runs nearest to it, because the register's own
# net spans the core and, routed again with the new pin, broke the
# antenna rule.
foreach side {west east} bit {0 1} {
  set enable_register u_config_regs.link_enable\[$bit\]
  set enable_flop [dict get $registers $enable_register]
  if {![regexp {\$_DFFE_PN1P_$} [$enable_flop getName]] ||
      [[$enable_flop getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    utl::error FLW 110 "B4: [plain [$enable_flop getName]] is not a reset-to-1 register on a reset-to-0 flip-flop"
  }

  set open_flop [dict get $registers u_link_${side}.recv_open]
  set next [[$open_flop findITerm D] getNet]
  if {[driver_of $next] eq "NULL"} {
    utl::error FLW 111 "B4: u_link_${side}.recv_open D has no driver"
  }
  set mux [take mux2_1 [location $open_flop]]

  set disabled NULL
  set reach Inf
  foreach copy [buffered_copies [register_output $enable_register] [location $mux]] {
    lassign $copy net nearest
    if {$nearest < $reach} {
      set disabled $net
      set reach $nearest
    }
  }
  puts [format "B4 %s: recv_open %s, next state %s, link disabled on %s, %.1f um from the mux" $side \
    [plain [$open_flop getName]] [plain [$next getName]] [plain [$disabled getName]] \
    [expr {$reach / double([$block getDbUnitsPerMicron])}]]

  set low [[$mux findITerm A1] getNet]
  if {$low eq "NULL" || ![string match spare_*_low_* [$low getName]]} {
    utl::error FLW 112 "B4: [plain [$mux getName]] A1 is not on a tie-low net"
  }
  link $mux S $disabled
  link $mux A0 $next
  link $open_flop D [drive $mux u_link_${side}.recv_open_kept]
}

puts [format "B4 change 6: %d spare gates" [dict size $gates]]
dict for {name master} $gates {
  puts [format "B4 change 6 gate  %-32s %s" $name $master]
}

# ----------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------

route_touched
