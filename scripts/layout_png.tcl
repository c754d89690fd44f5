# ----------------------------------------------------------------
# layout_png.tcl    Small picture of a placed or routed layout
# ----------------------------------------------------------------

# Usage: LAYOUT_ODB=FILE LAYOUT_PNG=FILE [LAYOUT_SPARES=1] openroad -no_init -exit layout_png.tcl
# Standard cells are shaded by their density, macros are drawn dark.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set width  800
set scale  [expr {double($width) / [$die dx]}]
set height [expr {int([$die dy] * $scale) + 1}]
set cover  [lrepeat [expr {$width * $height}] 0.0]

# ----------------------------------------------------------------
# Raster
# ----------------------------------------------------------------

# Density is taken over squares of four pixels on a side.
set bin 4
set macro_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0  [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
  set y0  [expr {int(([$die yMax] - [$box yMax]) * $scale)}]
  set x1  [expr {min($width - 1, int(([$box xMax] - [$die xMin]) * $scale))}]
  set y1  [expr {min($height - 1, int(([$die yMax] - [$box yMin]) * $scale))}]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    set index [expr {($y0 / $bin * $bin) * $width + $x0 / $bin * $bin}]
    lset cover $index [expr {[lindex $cover $index] + [$box getDX] * [$box getDY] * $scale * $scale / ($bin * $bin)}]
  }
}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      lset cover [expr {$y * $width + $x}] -1.0
    }
  }
}

# ----------------------------------------------------------------
# Used spare cells
# ----------------------------------------------------------------

# With LAYOUT_SPARES=1, each spare cell whose output has a load, as in a
# metal-only revision, is drawn red with a straight line to each load.
# The spare groups' own tie cells are left out.
set marks [dict create]
proc pixel_of {inst} {
  set box [$inst getBBox]
  return [list [expr {int((([$box xMin] + [$box xMax]) / 2 - [$::die xMin]) * $::scale)}] \
               [expr {int(([$::die yMax] - ([$box yMin] + [$box yMax]) / 2) * $::scale)}]]
}
proc mark {x y} {
  if {$x > 0 && $y > 0 && $x < $::width - 1 && $y < $::height - 1} {
    dict set ::marks [expr {$y * $::width + $x}] 1
  }
}
# With a base database given, only the spares put to use since it are drawn
set used 0
set wired_before {}
if {[info exists ::env(LAYOUT_SPARES_BASE)]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(LAYOUT_SPARES_BASE)
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set wired_before [$inst getName] 1
      }
    }
  }
}
if {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES) eq "1"} {
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    if {[dict exists $wired_before [$inst getName]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
    if {![llength $loads]} continue
    incr used
    lassign [pixel_of $inst] x0 y0
    for {set dy -2} {$dy <= 2} {incr dy} {
      for {set dx -2} {$dx <= 2} {incr dx} {
        mark [expr {$x0 + $dx}] [expr {$y0 + $dy}]
      }
    }
    foreach load $loads {
      lassign [pixel_of $load] x1 y1
      set steps [expr {max(abs($x1 - $x0), abs($y1 - $y0), 1)}]
      for {set i 0} {$i <= $steps} {incr i} {
        mark [expr {$x0 + round(($x1 - $x0) * $i / double($steps))}] \
             [expr {$y0 + round(($y1 - $y0) * $i / double($steps))}]
      }
    }
  }
  puts "Used spare cells drawn: $used"
}

set pixels {}
for {set y 0} {$y < $height} {incr y} {
  append pixels [binary format c 0]
  for {set x 0} {$x < $width} {incr x} {
    if {[dict exists $marks [expr {$y * $width + $x}]]} {
      append pixels [binary format c3 {-36 30 30}]
      continue
    }
    set value [lindex $cover [expr {$y * $width + $x}]]
    if {$value >= 0} {
      set value [lindex $cover [expr {($y / $bin * $bin) * $width + $x / $bin * $bin}]]
    }
    if {$x == 0 || $y == 0 || $x == $width - 1 || $y == $height - 1} {
      append pixels [binary format c3 {0 0 0}]
    } elseif {$value < 0} {
      append pixels [binary format c3 {70 74 88}]
    } else {
      set density [expr {min(1.0, $value)}]
      append pixels [binary format c3 [list [expr {int(255 - 160 * $density)}] \
        [expr {int(255 - 110 * $density)}] [expr {int(255 - 40 * $density)}]]]
    }
  }
}

# ----------------------------------------------------------------
# PNG file
# ----------------------------------------------------------------

proc chunk {kind data} {
  set body $kind$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set file [open $::env(LAYOUT_PNG) wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $pixels 9]]
puts -nonewline $file [chunk IEND ""]
close $file
