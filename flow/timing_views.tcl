set design puffin_tof
set stage $::env(STAGE)
set corner $::env(CORNER)
set build_dir build/$design
set report_dir $build_dir/reports
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# ONE CORNER
# Only this corner's Liberty is loaded. With both loaded, a timing model takes the slow
# clock-to-output into the fast view, which would hide hold misses at the top.
set corners {ss {sky130_fd_sc_hd__ss_100C_1v60 max} ff {sky130_fd_sc_hd__ff_n40C_1v95 min} tt {sky130_fd_sc_hd__tt_025C_1v80 nom}}
lassign [dict get $corners $corner] library rules
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/$library.lib
foreach view [glob build/views/*.lib] {
  read_liberty -corner $corner $view
}
read_db $build_dir/6_$stage.odb
set ::clock_tree_built 1

# EXTRACTION
# The calibre-derived rules of the kit, maximum for the slow corner, minimum for the fast
# one and nominal for the typical one, at which the clock-pin slew is judged
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $build_dir/6_${stage}_$corner.spef

# The SPEF is read again after each SDC, because a load set after the parasitics is
# timed wrongly until they are read again
proc constrain {sdc} {
  global build_dir stage corner
  read_sdc $sdc
  read_spef -corner $corner $build_dir/6_${stage}_$corner.spef
}

# TIMING MODEL AND HAND-OFF SDC
# The model is written from the functional SDC without its driving cells, which would
# otherwise count the clock port's driver into every arc. It comes first, because a
# driving cell once set stays for the session. The hand-off SDC is the functional one as
# read on the final layout, so its port delays name the registers that the mean clock
# arrival picked.
if {$stage eq "final"} {
  set channel [open constraints/puffin_tof_func.sdc]
  set text [read $channel]
  close $channel
  set channel [open $build_dir/model_$corner.sdc w]
  puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
  close $channel
  constrain $build_dir/model_$corner.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
  constrain constraints/puffin_tof_func.sdc
  write_sdc -no_timestamp $build_dir/6_final_$corner.sdc
}

# TIMING
source flow/reports.tcl
set report [open $report_dir/${stage}_timing_$corner.rpt w]
set paths $report_dir/${stage}_paths_$corner.rpt
close [open $paths w]
foreach mode {func shift} {
  constrain constraints/puffin_tof_$mode.sdc
  set line [format "%-5s %s: setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %8.3f ns, setup violations %d, hold violations %d" \
    $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts $report $line
  puts $line
  puts $report "  [report_clock_slew $report_dir/${stage}_clock_slew_${mode}_$corner.rpt 0.150]"
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv_$corner.rpt
close $report

