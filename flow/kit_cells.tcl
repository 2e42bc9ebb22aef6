# CELL PROCEDURES OF THE KIT-UPDATE ECO
# Shared by the finish (flow/kit_finish.tcl) and the closing stage
# (flow/kit_close.tcl).

# Pin shapes of a master, layer and box per pin, for comparing two masters.
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shapes]
}

# Whether two masters can take each other's place with the routes kept:
# the same size and the same pin shapes.
proc same_footprint {a b} {
  return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight] &&
                [master_shapes $a] eq [master_shapes $b]}]
}
