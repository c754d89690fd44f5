# ----------------------------------------------------------------
# cts.tcl    Clock gates to their loads, SRAM clocks held out
# ----------------------------------------------------------------

# Placement leaves the clock gates beside their enable logic, up to
# 700 um from the registers they clock. Each gate is moved to the centre
# of its loads, stage gates first, so that the pixel gate is centred on
# their new places. Detailed placement then legalizes them.
set block [ord::get_db_block]

set leaf_gates  {}
set upper_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set drives_gate 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match sg13g2_slgcp* [[[$load getInst] getMaster] getName]] && [$load getInst] ne $inst} {
      set drives_gate 1
    }
  }
  if {$drives_gate} { lappend upper_gates $inst } else { lappend leaf_gates $inst }
}

foreach inst [concat $leaf_gates $upper_gates] {
  set output [$inst findITerm GCLK]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} continue
    lassign [$load getAvgXY] found x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / $count - [$master getWidth] / 2}]
  set y [expr {$sum_y / $count - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "Moved [llength $leaf_gates] leaf clock gates and [llength $upper_gates] upper ones to their loads"

detailed_placement

# ----------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------

# The tree builder gives the SRAMs a tree of their own and pads it with
# chains of delay buffers to the register tree's latency, which came out
# 0.4 ns late on extracted wires. A pin with a register of its own clock
# within 150 um is held out of the tree and hung on the nearest leaf
# afterwards (post_cts.tcl). The LUT banks' clock reaches only flags in
# the hub, so they stay in the tree.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest 1e12
  foreach load [[$pin getNet] getITerms] {
    if {![regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} continue
    lassign [$load getAvgXY] found x y
    set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$nearest > 150000} continue
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins held out of the tree: [llength $::sram_clocks]"

