# ----------------------------------------------------------------
# scan_chains.tcl    Scan chains stitched by placement
# ----------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Scan flip-flops by clock domain
# ----------------------------------------------------------------

set domains {}
set owner   {}
foreach clock {clk_core clk_ring} {
  dict set domains $clock {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict lappend domains $clock $inst
      dict lappend owner [$inst getName] $clock
    }
  }
}

# Every scan flip-flop must belong to exactly one clock.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] &&
      (![dict exists $owner $name] || [llength [dict get $owner $name]] != 1)} {
    utl::error FLW 5 "$name is clocked by '[expr {[dict exists $owner $name] ? [dict get $owner $name] : ""}]', not by exactly one of clk_core and clk_ring"
  }
}

# ----------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------

# Flip-flops are taken in 40 um bands from south to north, west to east
# in one band and east to west in the next, and the band order is cut
# into chains of equal length, so that each chain stays in one region.
proc serpentine {insts} {
  set band  40.0
  set order {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set key [expr {$row % 2 ? -[ord::dbu_to_microns $x] : [ord::dbu_to_microns $x]}]
    lappend order [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $order]] {lindex $item 2}]
}

# A chain must not end on the first stage of a synchronizer, because its
# scan output would then sample a signal of the other clock.
proc first_stage {inst} {
  return [regexp {(sync_meta|rst_meta)} [$inst getName]]
}

# Inputs that the logic leaves unread have no net yet.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

proc stitch {chain insts} {
  set block    [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set enable   [port_net scan_en]

  for {set turn 0} {$turn < [llength $insts] && [first_stage [lindex $insts end]]} {incr turn} {
    set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
  }

  set net [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable
    set net [[$inst findITerm Q] getNet]
  }

  # The scan output was tied low until now.
  set tied [$scan_out getNet]
  $scan_out connect $net
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $tied
  puts [format "Scan chain %d: %d flip-flops, %s to %s" $chain [llength $insts] \
    [[$inst findITerm Q] getName] [$scan_out getName]]
}

# ----------------------------------------------------------------
# Chains 0 to 6 on the core clock, chain 7 on the ring clock
# ----------------------------------------------------------------

set core   [serpentine [dict get $domains clk_core]]
set length [expr {int(ceil([llength $core] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
  stitch $chain [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch 7 [serpentine [dict get $domains clk_ring]]
