# ROUTING BLOCKAGES ALONG THE SRAM PIN EDGES
# The macros stand rotated, so the met4 pins on two of their edges become short horizontal
# stubs (1.06 x 0.38 um) in a strip 0.62 um wide between the macro's edge and its met4
# obstruction. Left free, the detailed router runs vertical met4 wires inside that strip
# to reach the stubs, 0.04 um from the obstruction against a spacing rule of 0.3 um: a
# scratch route stood at 816 violations after five passes, 677 of them at these edges.
# Its via3 landings on met3 broke met3 spacing in the same way (261 of the 677). A met4
# blockage over the strip, open only in a window of 0.35 um round each met4 pin, and a met3
# blockage over the whole strip leave the router to reach each stub straight from outside
# the macro. No signal pin lies on met3 on those edges.
# The blockages are routing guidance only: they are removed before the database is written,
# so that no exported view carries them.
proc add_macro_edge_blockages {{strip 0.62} {clearance 0.35}} {
  set block [ord::get_db_block]
  set met3 [[$block getTech] findLayer met3]
  set met4 [[$block getTech] findLayer met4]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($strip * $dbu)}]
  set clearance [expr {round($clearance * $dbu)}]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach side {west east} {
      if {$side eq "west"} {
        set x1 [$box xMin]
        set x2 [expr {[$box xMin] + $strip}]
      } else {
        set x1 [expr {[$box xMax] - $strip}]
        set x2 [$box xMax]
      }
      lappend obstructions [odb::dbObstruction_create $block $met3 $x1 [$box yMin] $x2 [$box yMax]]
      set windows {}
      foreach iterm [$inst getITerms] {
        foreach pair [$iterm getGeometries] {
          lassign $pair layer shape
          if {[$layer getName] ne "met4" || [$shape xMax] <= $x1 || [$shape xMin] >= $x2} {
            continue
          }
          lappend windows [list [expr {[$shape yMin] - $clearance}] [expr {[$shape yMax] + $clearance}]]
        }
      }
      set y [$box yMin]
      foreach window [lsort -integer -index 0 $windows] {
        lassign $window y1 y2
        if {$y1 > $y} {
          lappend obstructions [odb::dbObstruction_create $block $met4 $x1 $y $x2 $y1]
        }
        set y [expr {max($y, $y2)}]
      }
      if {$y < [$box yMax]} {
        lappend obstructions [odb::dbObstruction_create $block $met4 $x1 $y $x2 [$box yMax]]
      }
    }
  }
  return $obstructions
}

proc remove_blockages {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
