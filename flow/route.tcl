set ::clock_tree_built 1
set stage_input build/puffin_tof/5_cts.odb
source flow/common.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set report [open $report_dir/route.rpt w]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global-route overflow from the congestion table that -verbose prints, -1 if absent
proc overflow {log} {
  if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> total]} {
    return $total
  }
  return -1
}

# Overflow in router cells that no macro covers by more than half, from the congestion
# report. The top edge of the lower macro row lies 6.45 um into a row of 6.9 um router
# cells, which then have no free track while the pins on that edge count in them. The
# detailed router reaches those pins over the free strip, so that row does not stop it.
proc open_overflow {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set total 0
  set edge 0
  foreach {match overflow x0 y0 x1 y1} [regexp -all -inline \
      {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set covered 0.0
    foreach box $macros {
      set dx [expr {min($x1, [$box xMax] / double($dbu)) - max($x0, [$box xMin] / double($dbu))}]
      set dy [expr {min($y1, [$box yMax] / double($dbu)) - max($y0, [$box yMin] / double($dbu))}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + $dx * $dy}]
      }
    }
    if {$covered > 0.5 * $area} {
      incr edge $overflow
    } else {
      incr total $overflow
    }
  }
  return [list $total $edge]
}

# ROUTING LAYERS
# Signals and clocks stay on met1 to met4, since met5 belongs to the chip. The first
# global route after the tree used a quarter of the derated tracks (met1 30 %, met2 28 %,
# met3 26 %, met4 14 %), so met1 and met2 keep the larger share for pin access in the
# cell rows and met3 and met4 give up little.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# GLOBAL ROUTE
tee -variable groute_log [list global_route -congestion_iterations 15 \
  -congestion_report_file $report_dir/route_congestion.rpt -allow_congestion -verbose]
set first_overflow [overflow $groute_log]
puts $report "global route overflow: $first_overflow"

# REPAIR WITH GLOBAL-ROUTE PARASITICS
estimate_parasitics -global_routing
puts $report "\nGLOBAL ROUTE, BEFORE REPAIR"
report_corners $report flow
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
global_route -start_incremental
detailed_placement
tee -variable groute_log [list global_route -end_incremental -allow_congestion -verbose]
estimate_parasitics -global_routing
puts $report "\nGLOBAL ROUTE, AFTER REPAIR"
report_corners $report flow

# ANTENNAS
# The SRAM inputs carry gate area in the run-time LEF, so nets into the macros are
# repaired too. The margin of 30 % covers the difference between the router's estimate
# and the wires the detailed router draws.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
set groute_overflow [overflow $groute_log]
if {$groute_overflow < 0} {
  set groute_overflow $first_overflow
}
lassign [open_overflow $report_dir/route_congestion.rpt] open_cells edge_cells
puts $report "global route overflow after repair and antennas: $groute_overflow (congestion report: $open_cells in open router cells, $edge_cells in cells under a macro edge)"

# Timing in the sign-off modes, where scan_en and test_mode are held
read_sdc constraints/puffin_tof_func.sdc
estimate_parasitics -global_routing
puts $report "\nSIGN-OFF MODE, GLOBAL-ROUTE PARASITICS"
set func [report_corners $report func]
write_guides $build_dir/route.guide
write_db $build_dir/5_groute.odb

# Detailed routing takes about an hour on this block, so it starts only from a clean
# global route, no overflow outside the macro-edge cells, with setup within 0.3 ns and
# hold within 20 ps of closure
lassign [dict get $func ss] setup_ss hold_ss
lassign [dict get $func ff] setup_ff hold_ff
if {$open_cells != 0 || $setup_ss < -0.3 || min($hold_ss, $hold_ff) < -0.02} {
  close $report
  error "no detailed route: overflow $open_cells in open router cells, setup $setup_ss ns, hold [expr {min($hold_ss, $hold_ff)}] ns"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1

# A diode that the wires still need is added, and its nets are routed again
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/route_antennas_$round.rpt]
  puts $report "antenna check $round: $violations violating nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/route_drc.rpt -verbose 1
}

# REPORTS
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts $report "\nDETAILED ROUTE"
puts $report "router violations: $markers"
puts $report "antenna violations: [check_antennas -report_file $report_dir/route_antennas.rpt]"
tee -quiet -file $report_dir/route_area.rpt {report_design_area}
close $report

write_db $build_dir/6_route.odb
