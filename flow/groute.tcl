set stage_input build/puffin_tof/4_place.odb
source flow/common.tcl
set block [ord::get_db_block]

# ROUTING LAYERS
# Signals stay on met1 to met4, met5 belongs to the chip. The adjustments keep met1 and met2
# free for pin access, so the detailed router is not starved near the cells.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# GLOBAL ROUTE
tee -file $report_dir/groute.rpt [list global_route -congestion_iterations 50 \
  -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion -verbose]

write_db $build_dir/5_groute.odb

# CONGESTION MAP
# Each router cell outside the macros gets its highest usage on met2 to met4, in percent of
# its tracks. met1 is left out, since its adjustment keeps most of it for pin access.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers [lmap name {met2 met3 met4} {[$block getTech] findLayer $name}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channel [open $report_dir/groute_congestion.csv w]
puts $channel "x0,y0,x1,y1,usage_pct"
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set x0 [lindex $grid_x $i]
  set x1 [lindex $grid_x [expr {$i + 1}]]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y0 [lindex $grid_y $j]
    set y1 [lindex $grid_y [expr {$j + 1}]]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set covered 0
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set usage 0.0
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      if {$capacity > 0} {
        set usage [expr {max($usage, 100.0 * [$grid getUsage $layer $i $j] / $capacity)}]
      }
    }
    puts $channel [format "%.2f,%.2f,%.2f,%.2f,%.0f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
      [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] $usage]
  }
}
close $channel

# PICTURES
write_def $build_dir/5_groute.def
exec klayout -zz -r scripts/layout_picture.py -rd input_def=$build_dir/5_groute.def \
  -rd output_png=$report_dir/layout.png
exec klayout -zz -r scripts/layout_picture.py -rd input_def=$build_dir/5_groute.def \
  -rd output_png=$report_dir/congestion.png -rd heatmap=$report_dir/groute_congestion.csv

# TIMING WITH GLOBAL-ROUTE PARASITICS
read_sdc constraints/puffin_tof_func.sdc
estimate_parasitics -global_routing
set channel [open $report_dir/groute_timing.rpt w]
foreach corner {ss ff} {
  puts $channel [format "func %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $channel
