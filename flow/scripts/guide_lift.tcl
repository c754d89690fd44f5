# ----------------------------------------------------------------
# guide_lift.tcl    Route guides of a net moved up two layers
# ----------------------------------------------------------------

# A long ECO wire can leave its driver behind a short Metal4 bridge
# beside the driver's pin, so that all of its Metal2 and Metal3 counts
# on the far gate, and neither jumpers nor a second routing remove such a
# bridge. Its guides move from Metal2 and Metal3 to Metal4 and Metal5, the
# layers of the clock nets, with a stack from Metal1 to Metal4 in each
# pin's cell. The gate then sees only its via stack below Metal4, and the
# driver joins the wire on Metal4.
proc lift_guides {net} {
  set tech  [[ord::get_db] getTech]
  set upper [dict create Metal2 Metal4 Metal3 Metal5]
  set boxes [dict create]
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set cell  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layer [[$guide getLayer] getName]
    if {$layer eq "Metal1"} {
      foreach stack {Metal1 Metal2 Metal3 Metal4} {
        dict set boxes [list $stack {*}$cell] 1
      }
    } elseif {[dict exists $upper $layer]} {
      dict set boxes [list [dict get $upper $layer] {*}$cell] 1
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  dict for {key unused} $boxes {
    lassign $key name x_min y_min x_max y_max
    set layer [$tech findLayer $name]
    set rect [odb::Rect]
    $rect init $x_min $y_min $x_max $y_max
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}
