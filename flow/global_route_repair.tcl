set ::clock_tree_built 1
set stage_input build/puffin_tof/5_1_global_route.odb
source flow/common.tcl
source flow/reports.tcl
source flow/grt_procs.tcl
set block [ord::get_db_block]
set report [open $report_dir/global_route_repair.rpt w]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
if {![grt::have_routes]} {
  error "the database holds no global route"
}
grt::set_congestion_iterations 2
grt::set_allow_congestion 1
lassign [stored_overflow] open_overflow closed_overflow
puts $report "global route overflow as read: $open_overflow in cells with tracks, $closed_overflow in cells with none"
set routed_overflow $open_overflow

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
# In a session that read its routes from the database, the router's map after the
# incremental route holds only the nets it routed again (872 nets, 5 % of met1, in run
# route-3), so its overflow figure is printed but does not gate: the gate reads the
# overflow that the routing stage left.
lassign [stored_overflow] open_overflow closed_overflow
puts $report "overflow after the incremental route of the repairs, as the router counts it: [overflow $groute_log] (its map holds only the rerouted nets)"
set open_overflow $routed_overflow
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
# route with at most 50 overflow in cells that have tracks after the antenna repair (whose
# incremental routes run two rounds only; 19 to 25 in runs route-2 and route-3, where usage
# is 32 %, and the detailed router clears such local overflow), setup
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
