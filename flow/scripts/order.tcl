# ----------------------------------------------------------------
# order.tcl    Name order for lists of timing objects
# ----------------------------------------------------------------

# A timing object's handle names its address, so a list sorted by
# handles changes its order from one run to the next: the post-tree
# branch balance of two runs from the same placement inserted its
# buffers in another order and the databases parted by 1 ps (runs r23
# and r25). Objects are sorted by their full names instead, and each
# name is kept once.
proc by_name {objects} {
  set named [dict create]
  foreach object $objects {
    dict set named [get_full_name $object] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}
