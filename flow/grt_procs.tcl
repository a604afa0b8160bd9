# Procedures shared by the global-route stages

# Global-route overflow from the congestion table that -verbose prints, -1 if absent
proc overflow {log} {
  if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> total]} {
    return $total
  }
  return -1
}

# Overflow in the router cells of the stored map, split into cells with tracks and cells
# with none. A cell under a macro's long edge that the macro covers almost whole has no
# track, and the macro pin in it counts one overflow whatever the route.
proc stored_overflow {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set open 0
  set closed 0
  foreach name {met1 met2 met3 met4} {
    set layer [[$block getTech] findLayer $name]
    for {set i 0} {$i < [llength [$grid getGridX]] - 1} {incr i} {
      for {set j 0} {$j < [llength [$grid getGridY]] - 1} {incr j} {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        if {$usage > $capacity} {
          if {$capacity > 0} {
            set open [expr {$open + $usage - $capacity}]
          } else {
            set closed [expr {$closed + $usage - $capacity}]
          }
        }
      }
    }
  }
  return [list [expr {int($open)}] [expr {int($closed)}]]
}
