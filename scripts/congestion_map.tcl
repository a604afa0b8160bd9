# Congestion map and layout picture of a globally routed database.
# Run as: DATABASE=FILE.odb NAME=NAME openroad -exit -no_init scripts/congestion_map.tcl
# (from the repository root)
# Writes build/puffin_tof/reports/NAME_congestion.csv (the highest usage of met2 to met4 in
# each router cell outside the macros, in percent of its tracks, and its overflow on met1 to
# met4), NAME_layout.png and NAME_congestion.png. It fails on a database without a global
# route.
set database $::env(DATABASE)
set name $::env(NAME)
set build_dir build/puffin_tof
set report_dir $build_dir/reports
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL  $database has no router cells"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [$block getTech]
set usage_layers [lmap layer {met2 met3 met4} {$tech findLayer $layer}]
set overflow_layers [lmap layer {met1 met2 met3 met4} {$tech findLayer $layer}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channel [open $report_dir/${name}_congestion.csv w]
puts $channel "x0,y0,x1,y1,usage_pct,overflow"
set total_usage 0
set total_overflow 0
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set x0 [lindex $grid_x $i]
  set x1 [lindex $grid_x [expr {$i + 1}]]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y0 [lindex $grid_y $j]
    set y1 [lindex $grid_y [expr {$j + 1}]]
    set overflow 0
    foreach layer $overflow_layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set total_usage [expr {$total_usage + $usage}]
      if {$usage > $capacity} {
        set overflow [expr {$overflow + $usage - $capacity}]
      }
    }
    set total_overflow [expr {$total_overflow + $overflow}]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set covered 0
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set covered 1
      }
    }
    if {$covered && $overflow == 0} {
      continue
    }
    set usage 0.0
    foreach layer $usage_layers {
      set capacity [$grid getCapacity $layer $i $j]
      if {$capacity > 0} {
        set usage [expr {max($usage, 100.0 * [$grid getUsage $layer $i $j] / $capacity)}]
      }
    }
    puts $channel [format "%.2f,%.2f,%.2f,%.2f,%.0f,%.0f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
      [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] $usage $overflow]
  }
}
close $channel
if {$total_usage == 0} {
  puts "FAIL  $database holds no global-route usage"
  exit 1
}
puts "router cells: [expr {([llength $grid_x] - 1) * ([llength $grid_y] - 1)}], overflow in the stored map: $total_overflow"

write_def $build_dir/${name}.def
exec klayout -zz -r scripts/layout_picture.py -rd input_def=$build_dir/${name}.def \
  -rd output_png=$report_dir/${name}_layout.png
exec klayout -zz -r scripts/layout_picture.py -rd input_def=$build_dir/${name}.def \
  -rd output_png=$report_dir/${name}_congestion.png -rd heatmap=$report_dir/${name}_congestion.csv
file delete $build_dir/${name}.def
puts "PASS  $report_dir/${name}_congestion.csv, ${name}_layout.png, ${name}_congestion.png"
