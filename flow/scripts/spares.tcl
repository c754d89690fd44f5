# ----------------------------------------------------------------
# spares.tcl    Spare cell clusters and the B0 spare groups
# ----------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------
# Cell placement and tied inputs
# ----------------------------------------------------------------

# Cells of a group are laid out in rows of about 30 um around their
# point, and detailed placement moves them onto free sites.
proc spare_cells {group masters x y clock} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set width [ord::microns_to_dbu 30]
  set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows  [expr {int(ceil([llength $masters] / 8.0))}]
  set left  [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - 2 * $width)}]
  set row_y [expr {min(max($y - $rows * $pitch / 2, [$core yMin]), [$core yMax] - ($rows + 1) * $pitch)}]
  set cursor $left
  set insts {}
  set index 0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master "spare_${group}_[regsub {^sg13g2_} $name {}]_$index"]
    if {$cursor + [$master getWidth] > $left + $width} {
      set cursor $left
      incr row_y $pitch
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    incr index
    lappend insts $inst
  }

  # Every input is tied low, a tie cell for each eight pins, so that a
  # flip-flop is held in reset and no spare output switches.
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
      } else {
        lappend pins $iterm
      }
    }
  }
  set tielo [[ord::get_db] findMaster sg13g2_tielo]
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set tie [odb::dbInst_create $block $tielo "spare_${group}_tie_[expr {$first / 8}]"]
    $tie setLocation [expr {$left + $width}] $row_y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "spare_${group}_low_[expr {$first / 8}]"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins $first [expr {$first + 7}]] {
      $iterm connect $net
    }
  }
  return $insts
}

# ----------------------------------------------------------------
# Free points in the cell rows
# ----------------------------------------------------------------

# Rows are cut around every macro halo, so a point on a row is clear of
# macros and halos.
proc nearest_free {x y xmin ymin xmax ymax} {
  set best {}
  set best_distance Inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set lx [expr {max([$box xMin], $xmin)}]
    set hx [expr {min([$box xMax], $xmax)}]
    set ly [expr {max([$box yMin], $ymin)}]
    set hy [expr {min([$box yMax], $ymax)}]
    if {$lx >= $hx || $ly >= $hy} {
      continue
    }
    set px [expr {min(max($x, $lx), $hx)}]
    set py [expr {min(max($y, $ly), $hy)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# ----------------------------------------------------------------
# Flip-flops and their clock nets
# ----------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" &&
      [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$clock_pin getNet]]
  }
}
if {![llength $flops]} {
  utl::error FLW 31 "Spare cells: no clocked flip-flop found"
}

proc nearest_clock {flops x y} {
  set best_distance Inf
  foreach flop $flops {
    lassign $flop fx fy net
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# ----------------------------------------------------------------
# Grid of clusters
# ----------------------------------------------------------------

# A cluster serves a window of at most 176 um on a side, so that a
# flip-flop in the window is within 125 um of its centre, leaving 25 um
# for detailed placement and for clusters moved off a macro.
set window  176.0
set columns [expr {int(ceil([ord::dbu_to_microns [$core dx]] / $window))}]
set lines   [expr {int(ceil([ord::dbu_to_microns [$core dy]] / $window))}]
set step_x  [expr {[$core dx] / double($columns)}]
set step_y  [expr {[$core dy] / double($lines)}]

set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set xmin [expr {int([$core xMin] + $column * $step_x)}]
    set ymin [expr {int([$core yMin] + $line * $step_y)}]
    set xmax [expr {int($xmin + $step_x)}]
    set ymax [expr {int($ymin + $step_y)}]
    set point [nearest_free [expr {($xmin + $xmax) / 2}] [expr {($ymin + $ymax) / 2}] $xmin $ymin $xmax $ymax]
    if {[llength $point]} {
      lappend sites [list $column $line {*}$point]
    }
  }
}

# Spares are sized to 2.6% of the instances placed now, so that they
# stay above 2% once the clock tree, repair buffers and their own tie
# cells are added.
set kinds   {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1}
set total   [llength [$block getInsts]]
set repeats [expr {int(ceil(0.026 * $total / ([llength $kinds] * [llength $sites])))}]

set masters {}
foreach kind $kinds {
  lappend masters {*}[lrepeat $repeats $kind]
}

set created 0
foreach site $sites {
  lassign $site column line x y
  incr created [llength [spare_cells "grid_${column}_${line}" $masters $x $y [nearest_clock $flops $x $y]]]
}
utl::info FLW 32 "Spare cells: [llength $sites] clusters of $repeats of each of [llength $kinds] kinds, $created cells"

# ----------------------------------------------------------------
# Overlay skip group beside the increment enable
# ----------------------------------------------------------------

proc driver {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  utl::error FLW 33 "Spare cells: no driver of $net_name"
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The registered overlay bit must load and hold with its pixel during
# a stall, so its flip-flops take the statistics unit's gated clock.
set anchors [list [driver u_zone_stats.count_enable]]
set gated [$block findNet u_zone_stats.gclk]
if {$gated eq "NULL"} {
  utl::error FLW 34 "Spare cells: the gated clock u_zone_stats.gclk is missing"
}

lassign [centre $anchors] x y
set point [nearest_free $x $y [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# The window-ID registers have no load in A0, so the placer leaves them
# anywhere. They are moved beside the increment enable, where B0 selects
# the overlay bit from them, and detailed placement legalizes them.
foreach bit {0 1 2 3} {
  set net [$block findNet "u_zone_stats.tally_window\\\[$bit\\\]"]
  if {$net ne "NULL"} {
    set register [driver [$net getName]]
    $register setLocation {*}$point
  }
}

set masters [concat [lrepeat 16 sg13g2_mux2_1] [lrepeat 2 sg13g2_sdfrbpq_1] \
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1]
spare_cells overlay $masters {*}$point $gated

# ----------------------------------------------------------------
# Late-set flag group beside status read-data bit 15
# ----------------------------------------------------------------

# The set-complete pulse can arrive while the register bank's gate is
# closed, so this flip-flop takes the free-running core clock.
set free [[$block findBTerm clk_core] getNet]

lassign [centre [list [driver "acc_rdata\\\[15\\\]"]]] x y
set point [nearest_free $x $y [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set masters {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1}
spare_cells late_set $masters {*}$point $free
