set ::clock_tree_built 1
set stage_input build/puffin_tof/5_global_route.odb
source flow/common.tcl
source flow/macro_edges.tcl
set block [ord::get_db_block]
set report [open $report_dir/route.rpt w]
set_routing_layers -signal met1-met4 -clock met1-met4
if {![grt::have_routes]} {
  error "the database holds no global route"
}

# DETAILED ROUTE
set blockages [add_macro_edge_blockages]
puts $report "routing blockages along the SRAM pin edges: [llength $blockages]"
# The router's count stops falling after about five passes on this block (a scratch route
# of an earlier global route: 52,697 after the first, 816 after the fifth, 788 after the
# 15th, 855 after the 19th, at 8 to 12 minutes for each of the first four and 1 to 8 for
# each later one), so the passes are capped at 12, and at 8 after an antenna repair.
detailed_route -droute_end_iter 12 \
  -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1

# A diode that the wires still need is added, and its nets are routed again
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/route_antennas_$round.rpt]
  puts $report "antenna check $round: $violations violating nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route -droute_end_iter 8 \
    -output_drc $report_dir/route_drc.rpt -verbose 1
}

remove_blockages $blockages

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
