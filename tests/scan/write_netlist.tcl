# ----------------------------------------------------------------
# write_netlist.tcl    Placed netlist and scan chain lengths
# ----------------------------------------------------------------

# Usage: PLACED_ODB=FILE SCAN_DIR=DIR openroad -no_init -exit write_netlist.tcl
#
# Writes DIR/placed.v, the netlist of the placed, chain-stitched database,
# DIR/chains.txt, one line per chain traced in the database from
# scan_in[i] to scan_out[i]:
#   chain I length L inversions N first INST last INST
# and DIR/chain_order.txt, one line per scan flip-flop in shift order:
#   I POSITION INST
# A chain is followed from each net to the scan input (SCD) of a scan
# flip-flop, through buffers and inverters that repair may have added,
# and ends at the scan_out port. A branch, a cut or a loop is an error.

set odb_file $::env(PLACED_ODB)
set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir

read_db $odb_file
set block [ord::get_db_block]

# Cells that pass a chain on unchanged or inverted.
proc pass_kind {master} {
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return buf }
  if {[regexp {^sg13g2_inv} $master]} { return inv }
  return ""
}

# Scan targets of a net: SCD pins of scan flip-flops and output ports,
# through buffers and inverters. Each is {kind object inversions}.
proc targets {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } else {
      set kind [pass_kind $master]
      if {$kind ne ""} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set inv [expr {$inverted + ($kind eq "inv")}]
            lappend found {*}[targets [$out getNet] $inv]
          }
        }
      }
    }
  }
  return $found
}

# Output ports that a net reaches are kept apart from the flip-flops.
proc trace {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "chain $chain: scan_in\[$chain\] has no net"
  }
  set length 0
  set inverted 0
  set first ""
  set last ""
  set order {}
  set seen [dict create]
  while {1} {
    set flops {}
    set ports {}
    foreach t [targets $net $inverted] {
      lassign $t kind obj inv
      if {$kind eq "flop"} { lappend flops $t } else { lappend ports $t }
    }
    set out_hit {}
    foreach p $ports {
      if {[[lindex $p 1] getName] eq "scan_out\[$chain\]"} { lappend out_hit $p }
    }
    if {[llength $flops] == 0 && [llength $out_hit] == 1} {
      set inverted [lindex [lindex $out_hit 0] 2]
      return [list $length $inverted $first $last $order]
    }
    if {[llength $flops] != 1} {
      error "chain $chain: [llength $flops] scan inputs after $length flip-flops (net [$net getName])"
    }
    lassign [lindex $flops 0] kind inst inverted
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      error "chain $chain: loop at $name after $length flip-flops"
    }
    dict set seen $name 1
    if {$first eq ""} { set first $name }
    set last $name
    lappend order $name
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: $name drives no net from Q"
    }
  }
}

set out   [open [file join $scan_dir chains.txt] w]
set order [open [file join $scan_dir chain_order.txt] w]
set bad 0
for {set chain 0} {$chain < 8} {incr chain} {
  if {[catch {trace $chain} result]} {
    puts "FAIL  $result"
    incr bad
    continue
  }
  lassign $result length inverted first last names
  set pos 0
  foreach name $names {
    puts $order "$chain $pos $name"
    incr pos
  }
  puts $out "chain $chain length $length inversions $inverted first $first last $last"
  puts [format "Chain %d: %d flip-flops, %d inversions" $chain $length $inverted]
}
close $out
close $order

write_verilog [file join $scan_dir placed.v]
puts "Wrote [file join $scan_dir placed.v]"

if {$bad} {
  exit 1
}
