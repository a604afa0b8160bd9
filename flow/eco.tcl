set ::clock_tree_built 1
set stage_input build/puffin_tof/6_route.odb
source flow/common.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set report [open $report_dir/eco.rpt w]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met1-met4

# SIGN-OFF MODES WITH EXTRACTED PARASITICS
# Each corner's SPEF comes from the routed layout in a session of its own. It is read
# after the SDC, because a load set after the parasitics is timed wrongly until they are
# read again. A round is needed for any setup miss, for hold slack under 20 ps, or for a
# slew or capacitance violation, in either mode.
proc constrain {mode} {
  global build_dir
  read_sdc constraints/puffin_tof_$mode.sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_route_$corner.spef
  }
}

puts $report "BEFORE THE ECO"
set needed 0
foreach mode {func shift} {
  constrain $mode
  dict for {corner slacks} [report_corners $report $mode] {
    lassign $slacks setup hold
    if {$setup < 0.0 || $hold < 0.02} {
      set needed 1
    }
  }
  set slew_violations [sta::max_slew_violation_count]
  set cap_violations [sta::max_capacitance_violation_count]
  puts $report "$mode: max slew violations $slew_violations, max capacitance violations $cap_violations"
  if {$slew_violations > 0 || $cap_violations > 0} {
    set needed 1
  }
}
if {!$needed} {
  puts $report "\nnothing to repair, the routed database is taken as it is"
  close $report
  write_db $build_dir/6_eco.odb
  exit
}

# SNAPSHOT
proc snapshot {} {
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return [list $instances $nets]
}
lassign [snapshot] instances_before nets_before

# REPAIR
# Setup, slew and capacitance are repaired in functional operation, hold in both modes
global_route -start_incremental
constrain func
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
read_sdc constraints/puffin_tof_shift.sdc
repair_timing -hold -hold_margin 0.05 -verbose

# repair_timing can leave a few hold endpoints (RSZ-0064). Each gets a delay cell in front
# of its pin.
set index 0
foreach mode {func shift} {
  read_sdc constraints/puffin_tof_$mode.sdc
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    incr index
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_$index
  }
}
puts $report "delay cells added at remaining hold endpoints: $index"

# Only new and resized cells move in legalization, the others stay locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] &&
      [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed, or whose cells moved or were resized, loses its wires and is
# routed again
lassign [snapshot] instances_after nets_after
set moved {}
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts $report "cells new, resized or moved: [dict size $moved], nets routed again: $touched"
global_route -end_incremental -allow_congestion -verbose

# DETAILED ROUTE
detailed_route -droute_end_iter 8 \
  -output_drc $report_dir/eco_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/eco_antennas_$round.rpt]
  puts $report "antenna check $round: $violations violating nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route -droute_end_iter 8 \
    -output_drc $report_dir/eco_drc.rpt -verbose 1
}
global_connect

set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts $report "router violations: $markers"
puts $report "\nAFTER THE ECO (extracted parasitics, estimates on the changed nets)"
foreach mode {func shift} {
  read_sdc constraints/puffin_tof_$mode.sdc
  report_corners $report $mode
}
close $report

write_db $build_dir/6_eco.odb
