set ::clock_tree_built 1
set stage_input build/puffin_tof/5_cts.odb
source flow/common.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set report [open $report_dir/global_route.rpt w]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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

# ROUTING LAYERS
# Signals and clocks stay on met1 to met4, since met5 belongs to the chip. met1 and met2
# keep the larger share for pin access in the cell rows, and met3 and met4 give up little.
# Clock nets take the same layers as signals: held to met3 and met4, the tree's leaf nets
# overflowed those layers in the middle band (359 after 50 rounds, 242 on met3 and 106 on
# met4), and with met1 to met4 the same database routed with 11, all in cells with no track.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# GLOBAL ROUTE
# Usage is about 32 % after the first pass; 8 extra rounds left 107 overflow, 50 left 11,
# all in cells with no track. Every later route of this stage is incremental and keeps 2
# rounds: with the unclearable overflow at macro pins, each of the antenna repair's
# reroutes otherwise ran all 50 rounds (20 reroutes in 40 minutes).
tee -variable groute_log [list global_route -congestion_iterations 50 \
  -congestion_report_file $report_dir/global_route_congestion.rpt -allow_congestion -verbose]
set first_overflow [overflow $groute_log]
puts $report "global route overflow: $first_overflow"
grt::set_congestion_iterations 2

# ANTENNAS
# Repaired ahead of timing, so that timing repair sees the diodes' load: repaired after it
# (run route-2), 23,000 diodes in five rounds took setup from about -0.04 ns to -0.915 ns
# at ss (flow SDC). The SRAM inputs carry gate area in the run-time LEF, so nets into the
# macros are repaired too. The margin of 30 % covers the difference between the router's
# estimate and the wires the detailed router draws. The repairs' own nets are checked
# again after the detailed route (flow/route.tcl).
# Its incremental routes stop with GRT-0232 on any overflow unless congestion is allowed;
# the overflow gate below still holds.
grt::set_allow_congestion 1
estimate_parasitics -global_routing
puts $report "\nGLOBAL ROUTE, BEFORE ANTENNAS AND REPAIR"
report_corners $report flow
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# REPAIR WITH GLOBAL-ROUTE PARASITICS
# Repair comes after the last full route: a full route after it moved timing back from
# hold +0.056 ns to -0.296 ns at ff (flow SDC, run route-1). Its nets are routed
# incrementally.
estimate_parasitics -global_routing
puts $report "\nGLOBAL ROUTE, AFTER ANTENNAS"
report_corners $report flow
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
global_route -start_incremental
detailed_placement
tee -variable groute_log [list global_route -end_incremental -allow_congestion -verbose]
# The stored map may not follow an incremental route, so the router's own total counts too
lassign [stored_overflow] open_overflow closed_overflow
set open_overflow [expr {max($open_overflow, [overflow $groute_log] - $closed_overflow)}]
puts $report "overflow after the incremental route of the repairs: $open_overflow in cells with tracks, $closed_overflow in cells with none"
estimate_parasitics -global_routing
puts $report "\nGLOBAL ROUTE, AFTER ANTENNAS AND REPAIR"
report_corners $report flow

# Timing in the sign-off modes, where scan_en and test_mode are held
read_sdc constraints/puffin_tof_func.sdc
estimate_parasitics -global_routing
puts $report "\nSIGN-OFF MODE, GLOBAL-ROUTE PARASITICS"
set func [report_corners $report func]

write_db $build_dir/5_global_route.odb

# Detailed routing takes about an hour on this block, so it starts only from a global
# route with at most 50 overflow in cells that have tracks (the incremental routes of the
# repairs run two rounds only and left 14 to 25 in run route-2, where usage is 32 %; the
# detailed router clears such local overflow), setup
# within 0.3 ns and hold within 20 ps of closure. Overflow at macro pins in cells with no
# track is reported and listed as open, since no route can clear it. The database is
# written first, so that the figures can be read from it either way.
lassign [dict get $func ss] setup_ss hold_ss
lassign [dict get $func ff] setup_ff hold_ff
close $report
if {$open_overflow > 50 || $setup_ss < -0.3 || min($hold_ss, $hold_ff) < -0.02} {
  file rename -force $build_dir/5_global_route.odb $build_dir/5_global_route.rejected.odb
  error "no detailed route: overflow $open_overflow in cells with tracks, setup $setup_ss ns, hold [expr {min($hold_ss, $hold_ff)}] ns"
}
