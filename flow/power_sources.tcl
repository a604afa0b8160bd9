read_db build/puffin_tof/3_pdn.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The chip feeds the block at both ends of every met5 strap, on the west and
# east edges. Those points, half a strap width inside each end, are written as
# the [power] table of the sign-off configuration.
set report [open build/puffin_tof/reports/power_sources.toml w]
puts $report "\[power\]"
foreach name {VPWR VGND} {
  set west [dict create]
  set east [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set half [expr {[$box getDY] / 2}]
      set x0 [expr {[$box xMin] + $half}]
      set x1 [expr {[$box xMax] - $half}]
      if {![dict exists $west $y] || $x0 < [dict get $west $y]} {
        dict set west $y $x0
      }
      if {![dict exists $east $y] || $x1 > [dict get $east $y]} {
        dict set east $y $x1
      }
    }
  }
  if {[dict size $west] == 0} {
    error "$name has no met5 strap"
  }
  set points {}
  foreach y [lsort -integer [dict keys $west]] {
    set x0 [expr {[dict get $west $y] / $dbu}]
    set x1 [expr {[dict get $east $y] / $dbu}]
    lappend points [format {["met5", %.3f, %.3f], ["met5", %.3f, %.3f]} $x0 [expr {$y / $dbu}] $x1 [expr {$y / $dbu}]]
  }
  puts $report "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}
close $report
