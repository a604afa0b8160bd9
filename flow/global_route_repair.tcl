set ::clock_tree_built 1
set stage_input build/puffin_tof/5_1_global_route.odb
source flow/common.tcl
source flow/reports.tcl
source flow/grt_procs.tcl
source flow/drive_sizing.tcl
set block [ord::get_db_block]
set report [open $report_dir/global_route_repair.rpt w]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
if {![grt::have_routes]} {
  error "the database holds no global route"
}
grt::set_allow_congestion 1

# REPAIR
# The routes come from the database, and the router's map holds none of them. Each
# repeater that repair_design inserts with global-route parasitics starts an incremental
# route, and with long nets split at 1,000 um one pass ran over an hour (route-4), so slew,
# capacitance and wire length are repaired on placement parasitics and the new nets routed
# once. Setup and hold are then repaired with global-route parasitics: repaired on placement
# parasitics, the block read setup -1.36 ns and hold -0.37 ns on the global routes
# (route-4). The wire length and the slew margin of 30 % answer run route-3, where the
# scan-enable net of the event bus ran 2,000 um from one buffer and reached 2.41 ns at ss
# once routed.
estimate_parasitics -global_routing
puts $report "GLOBAL ROUTE, AFTER ANTENNAS"
report_corners $report flow
global_route -start_incremental
estimate_parasitics -placement
repair_design -max_wire_length 1000 -slew_margin 30
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose

# FULL ROUTE
# The guides of the repaired nets from that empty map crossed the macros (about 480 router
# markers inside them, run route-3), so every net is routed again on a new map. It gets up to
# 100 rounds: in route-15, 50 left 44 overflow on met2 to met4, a row of it on met4 at the north
# mouth of the channel between the lower middle macros, and 62 cleared it.
tee -variable groute_log [list global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/global_route_repair_congestion.rpt -allow_congestion -verbose]
puts $report "\nglobal route overflow after the repair: [overflow $groute_log]"
grt::set_congestion_iterations 2

# The new routes get two more antenna passes
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30 -allow_congestion
check_placement -verbose
lassign [stored_overflow] open_overflow closed_overflow
puts $report "global route overflow after antennas, in the stored map: $open_overflow in cells with tracks, $closed_overflow in cells with none"

# HOLD AFTER THE ROUTE
# The full route after a repair moved hold at ff from +0.056 to -0.296 ns in run route-1,
# through the new routes of the clock nets. Hold is therefore repaired once more on the new
# routes. The diodes leave nets marked for new parasitics that only a placement estimate
# clears.
estimate_parasitics -placement
estimate_parasitics -global_routing
puts $report "\nGLOBAL ROUTE, AFTER REPAIR, ROUTE AND ANTENNAS"
report_corners $report flow
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
lassign [stored_overflow] open_overflow closed_overflow
puts $report "global route overflow after the hold repair, in the stored map: $open_overflow in cells with tracks, $closed_overflow in cells with none"
estimate_parasitics -global_routing
puts $report "\nGLOBAL ROUTE, AFTER THE HOLD REPAIR"
report_corners $report flow

# DRIVE SIZING AFTER THE ROUTE
# The slew repair above precedes the full route and its diodes: route-4 left 1,842 pins
# above 1 ns at ss on these routes and 2,513 after the detailed route. Drivers of pins
# above 0.8 ns get the next larger drive, up to three rounds (flow/drive_sizing.tcl);
# tried on the route-4 database, this left 493 pins in 84 s. The drivers of SRAM inputs
# above 0.4 ns follow, since route-5 reached 0.79 ns at addr0[8] of a queue macro against
# the 0.5 ns of the macro's view.
global_route -start_incremental
set sized [upsize_slow_drivers 0.8 3 $report_dir/global_route_repair_slew.rpt]
read_sdc constraints/puffin_tof_flow.sdc
set sram_sized [upsize_sram_input_drivers 0.4 3]
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
lassign [stored_overflow] open_overflow closed_overflow
puts $report "\ndrivers given a larger drive for slew above 0.8 ns at ss: $sized, for SRAM input slew above 0.4 ns: $sram_sized"
puts $report "global route overflow after the drive sizing, in the stored map: $open_overflow in cells with tracks, $closed_overflow in cells with none"
estimate_parasitics -placement
estimate_parasitics -global_routing
puts $report "slew violations after the drive sizing (flow SDC): [sta::max_slew_violation_count]"
puts $report "\nGLOBAL ROUTE, AFTER THE DRIVE SIZING"
report_corners $report flow

# Timing in the sign-off modes, where scan_en and test_mode are held
read_sdc constraints/puffin_tof_func.sdc
estimate_parasitics -global_routing
puts $report "\nSIGN-OFF MODE, GLOBAL-ROUTE PARASITICS"
set func [report_corners $report func]
write_paths $report_dir/global_route_timing_func.rpt

write_db $build_dir/5_global_route.odb

# OVERFLOW IN THE STORED MAP
# Overflow of one in a router cell that a macro edge crosses is listed apart, since up to
# route-10 it came from SRAM pins taken down on met2 in cells that the macro covers by 5.59
# of their 6.9 um. Route-11, with the clock nets above the leaves on met3 and met4, had none,
# and any overflow now stops the flow below.
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set edge_overflow 0
set other_overflow 0
foreach name {met1 met2 met3 met4} {
  set layer [[$block getTech] findLayer $name]
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set excess [expr {int([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
      if {$excess <= 0} {
        continue
      }
      set x0 [lindex $grid_x $i]
      set x1 [lindex $grid_x [expr {$i + 1}]]
      set y0 [lindex $grid_y $j]
      set y1 [lindex $grid_y [expr {$j + 1}]]
      set at_edge 0
      foreach box $macro_boxes {
        set overlaps [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
        set inside [expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}]
        if {$overlaps && !$inside} {
          set at_edge 1
        }
      }
      if {$at_edge && $excess == 1} {
        incr edge_overflow
        puts $report [format "overflow of one at a macro edge: %s, x %.2f to %.2f um, y %.2f to %.2f um" $name \
          [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      } else {
        incr other_overflow $excess
      }
    }
  }
}
puts $report "overflow at the end: $edge_overflow of one each in macro-edge cells, $other_overflow elsewhere"

# Detailed routing takes about an hour on this block, so it starts only from a global
# route with no overflow, and with timing that the ECO
# stage can close on extracted parasitics: setup within 1 ns and 10 ns of TNS at ss, hold
# within 0.1 ns. Route-2 was rejected at -0.654 ns over hundreds of endpoints; after the
# full route here, route-4 missed setup by 0.885 ns on 12 endpoints only (TNS -4.6 ns). The
# database is written first, so that the figures can be read from it either way.
lassign [dict get $func ss] setup_ss hold_ss
lassign [dict get $func ff] setup_ff hold_ff
set tns_ss [sta::total_negative_slack -corner ss -max]
close $report
if {$edge_overflow + $other_overflow > 0 || $setup_ss < -1.0 || $tns_ss < -10.0 || min($hold_ss, $hold_ff) < -0.1} {
  file rename -force $build_dir/5_global_route.odb $build_dir/5_global_route.rejected.odb
  error "no detailed route: overflow $other_overflow, and $edge_overflow in macro-edge cells, setup $setup_ss ns (TNS $tns_ss ns), hold [expr {min($hold_ss, $hold_ff)}] ns"
}
