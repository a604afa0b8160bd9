set ::clock_tree_built 1
set stage_input build/puffin_tof/6_route.odb
source flow/common.tcl
source flow/reports.tcl
source flow/drive_sizing.tcl
source flow/port_clocks.tcl
set block [ord::get_db_block]
set report [open $report_dir/eco.rpt w]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4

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
# The antennas count too, since their repair below runs only in a round
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas_0.rpt]
puts $report "antenna check before the ECO: $antenna_nets violating nets"
if {$antenna_nets > 0} {
  set needed 1
}
if {!$needed} {
  puts $report "\nnothing to repair, the routed database is taken as it is"
  close $report
  write_db $build_dir/6_eco_raw.odb
  exit
}

# DETAILED ROUTE OF THE ECO
# The router's incremental passes take each pin that an old wire ends on inside a window,
# and stop with DRT-1231 when none of that pin's access points lies in the same window. In
# route-11 this hit two RESET_B pins of untouched sdfrbp cells, whose met1 bar the routed
# reset net used as a feed-through: the wire ended on the bar at x = 2221.80 um, a window
# edge, and the access points lay west of it. Before each route, every net with more than
# one wire point on a met1 pin of its own cells loses its wires and is routed anew (500
# nets on route-11's database, most of them reset nets). A second call of detailed_route
# in the same session after DRT-1231 ended with 2,377 markers, so the error stops the stage.
proc pin_feed_nets {block} {
  set names {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }

    # Met1 pin shapes of the net's cells
    set pins {}
    set terminal 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "met1"} {
          lappend pins [list $terminal [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      incr terminal
    }
    if {$pins eq {}} {
      continue
    }

    # Distinct met1 wire points and via bottoms on each pin
    $decoder begin $wire
    set layer ""
    set touches {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set on_layer ""
        continue
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        set on_layer $layer
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set on_layer [[[$decoder getTechVia] getBottomLayer] getName]
      } else {
        continue
      }
      if {$on_layer ne "met1"} {
        continue
      }
      foreach pin $pins {
        lassign $pin terminal xl yl xh yh
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
          dict set touches $terminal "$x $y" 1
        }
      }
    }
    foreach points [dict values $touches] {
      if {[dict size $points] > 1} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

proc eco_detailed_route {report} {
  global report_dir
  set block [ord::get_db_block]
  set names [pin_feed_nets $block]
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts $report "nets routed anew for a feed-through on a met1 pin: [llength $names]"
  detailed_route -droute_end_iter 8 -output_drc $report_dir/eco_drc.rpt -verbose 1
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

# CLOCK-PIN SLEW
# Sign-off allows 150 ps at a register clock pin at tt. In run route-3 the routed wires put
# 61 pins up to 215 ps, none of which was above 0.20 ns at ss in the placement estimate.
# The clock buffer or gate that drives a pin above 0.20 ns at ss (about 0.14 ns at tt) is
# given the next larger drive of its family, before the timing repair sees the new delays.
global_route -start_incremental
constrain func
set upsize {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4
  sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
set scenes [list [sta::find_scene ss]]
sta::worst_slack -max
set slow_drivers {}
set slow_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[plain_name $inst]/[[$iterm getMTerm] getName]"]
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach rise_fall {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $rise_fall $scenes max 0 4])}]
      }
    }
    if {$slew > 0.20} {
      incr slow_pins
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set slow_drivers [$driver getInst] 1
      }
    }
  }
}
set resized 0
foreach driver [dict keys $slow_drivers] {
  set master [[$driver getMaster] getName]
  if {[dict exists $upsize $master]} {
    $driver swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
    incr resized
  }
}
puts $report "clock pins above 0.20 ns at ss: $slow_pins, on [dict size $slow_drivers] drivers, of which $resized were given a larger drive"

# PORT REGISTERS
# Those more than 0.35 ns from the mean clock arrival at ss on the extracted routes move to
# a leaf nearer it (flow/port_clocks.tcl); the global-route stage moved those more than
# 0.2 ns off on its estimates.
puts $report "port registers more than 0.35 ns from the mean clock arrival at ss:"
lassign [balance_port_registers $block $report ss 0.35 150] port_registers port_mean port_moves
puts $report [format "port registers of clk: %d, mean register arrival %.3f ns at ss, moved to a leaf nearer the mean: %d" \
  $port_registers $port_mean $port_moves]

# DRIVE SIZING
# With extracted parasitics, repair_design times each net that it changes with no wire
# (EST-0027): in route-4 it took its 299 slew violations for repaired, and sign-off still
# found 1,046 pins above 1 ns at ss. Drivers of pins above 0.9 ns first get larger drives
# of their own families, which keeps the extracted parasitics of their nets
# (flow/drive_sizing.tcl).
set sized [upsize_slow_drivers 0.9 3 $report_dir/eco_slew.rpt]
set sram_sized [upsize_sram_input_drivers 0.45 3]
set sram_isolated [isolate_sram_inputs 0.45 eco_sram_input]
# the sign-off SDCs' limit again, without reading the parasitics anew
set_max_transition 1.0 [current_design]
puts $report "drivers given a larger drive for slew above 0.9 ns at ss: $sized, for SRAM input slew above 0.45 ns: $sram_sized"
puts $report "SRAM inputs above 0.45 ns at ss on nets with other loads, given a buffer of their own: $sram_isolated"

# SLEW AND CAPACITANCE
# The sizing leaves the drivers that have no larger drive of their family (35 in route-6,
# whose sign-off found 191 pins above 1 ns at ss) and one SRAM output 0.45 fF over its
# capacitance limit, so repair_design buffers what remains. It times its new nets with no
# wire until the extraction (EST-0027), so here it may insert only buffers of drive 8 and
# up, which hold a long wire under the limit: in route-5 its clkbuf_1 drove 790 um to
# 4.22 ns at ss. A repair of slew on the global routes, tried for route-7, ran over 40
# minutes on the full routing map without ending, and was dropped.
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__buf_4
  */sky130_fd_sc_hd__buf_6 */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*
  */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $weak_buffers
puts $report "after repair_design: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count] (its new nets without wires)"

# REPAIR
# Setup is repaired in functional operation by sizing only, and hold in both modes. A
# buffer that repair_design or a setup rebuffer inserts here gets a new net that is timed
# with no wire until sign-off extracts it (EST-0027): in route-5 one such clkbuf_1 drove
# 790 um to 4.22 ns of slew at ss. Slew and capacitance are therefore repaired before the
# detailed route, and here by the drive sizing and the strong buffers above. Hold repair
# still inserts delay cells, whose nets only the extraction after the route judges.
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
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
# The macro edges keep the tracks and via of the routing stage (flow/macro_tracks.tcl)
source flow/macro_tracks.tcl
macro_edge_tracks $block
macro_edge_obstructions $block build/views/sky130_sram_2kbyte_1rw1r_32x512_8_met4_edges.txt
detailed_route_set_default_via M3M4_PR_R
eco_detailed_route $report

# ANTENNAS
# Each repair round costs a detailed route of the whole block (about 11 minutes on 12
# threads), and its new wires can break the rule again: in route-6 one round took 92 nets
# to 14. Up to three rounds are run, and the last check is reported.
for {set round 1} {1} {incr round} {
  set violations [check_antennas -report_file $report_dir/eco_antennas_$round.rpt]
  puts $report "antenna check $round: $violations violating nets"
  if {$violations == 0 || $round > 3} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  eco_detailed_route $report
}

# LATE ROUNDS ON THIS STAGE'S OWN ROUTES
# The buffers of repair_design and the antenna diodes come after the drive sizing above,
# which read the routing stage's parasitics, and the setup repair above timed the new
# nets with no wire. In route-7 sign-off found 16 pins above 1 ns at ss, all on nets that
# this stage had built or loaded with diodes; in route-11 the ECO reported +0.374 ns on
# its estimates and the finish stage's extraction found -0.057 ns. Each round therefore
# extracts the routes at ss and times them in functional operation. It ends the stage
# when setup is at least 0.03 ns and no pin is above 0.95 ns; otherwise it repairs setup
# by sizing on that extraction, sizes the drivers of slow pins, buffers the slow nets
# whose drivers have no larger drive, isolates slow SRAM inputs, legalizes the new and
# resized cells and routes their nets again. Three rounds repair at most, and the fourth
# extraction gives this stage's closing figures.
# The extraction runs in a session of its own on a copy of the database
# (flow/eco_extract.tcl), since the extractor reorders the wires of the database that it
# reads, and the router of a later session reads some of those as non-orthogonal.
proc extract_ss {spef} {
  global build_dir
  write_db $build_dir/6_eco_extract.odb
  exec env DB=$build_dir/6_eco_extract.odb SPEF=$spef openroad -threads [thread_count] -exit -no_init \
    flow/eco_extract.tcl > $build_dir/logs/6_eco_extract.log 2>@1
  file delete $build_dir/6_eco_extract.odb
}
set dbu [$block getDbUnitsPerMicron]

# Placement boxes of the macros with their halo of 10 um from the floorplan, and a little
# more for the row cuts
proc macro_boxes {block margin} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

# A point inside a macro's box moves to the nearest edge of that box that lies in the
# core, where the legalizer would otherwise take it, so that the chain's spacing is known
# before the buffers go in
proc outside_macros {x y boxes core} {
  lassign $core cxl cyl cxh cyh
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
      set moves {}
      foreach move [list [list [expr {$x - $xl}] $xl $y] [list [expr {$xh - $x}] $xh $y] \
          [list [expr {$y - $yl}] $x $yl] [list [expr {$yh - $y}] $x $yh]] {
        lassign $move distance mx my
        if {$mx >= $cxl && $mx <= $cxh && $my >= $cyl && $my <= $cyh} {
          lappend moves $move
        }
      }
      if {$moves ne {}} {
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      }
    }
  }
  return [list $x $y]
}

# LATE BUFFERS
# A slow net whose driver has no larger drive of its family gets a chain of buf_12: the
# last at the centre of the loads, which then drives them, and repeaters on the straight
# line from the driver at most SPAN apart. A driver that is not itself a buffer of drive 8
# or more (an sdfxtp_4, for instance) gets the first buf_12 beside it. In route-12, with a
# span of 300 um and no such rule, four sdfxtp_4 drove 450 um of wire round an SRAM to a
# single buffer, whose input reached 0.74 to 1.03 ns at ss; a buf_12 or buf_16 drove the
# same distance to 0.43 to 0.52 ns. A position inside a macro's box moves to its nearest
# edge, and a repeater within 100 um of the one before it or of the last is left out: in
# route-12 the legalizer moved a repeater 200 um back to 41 um from its buf_16 driver, and
# the worst setup path (-0.022 ns) passed it as a third buffer. Returns the number of nets
# buffered and of repeaters, and writes each chain to the report.
proc late_buffers {names round span report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes $block [expr {12 * $dbu}]]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  set min_gap [expr {100 * $dbu}]
  set buffered 0
  set repeaters 0

  # The drivers are found before any buffer goes in, since a slow input and its slow
  # driver name the same net, which the first chain renames
  set drivers {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [next_drive [$inst getMaster]] ne ""} {
      continue
    }
    dict set drivers [get_full_name $driver] $inst
  }
  dict for {driver_name inst} $drivers {
    set driver [get_pins $driver_name]
    set net [get_nets -of_objects $driver]
    set master [[$inst getMaster] getName]
    set driver_iterm [$inst findITerm [lindex [split [get_full_name $driver] /] end]]
    lassign [$driver_iterm getAvgXY] found driver_x driver_y
    set xs {}
    set ys {}
    foreach iterm [[$driver_iterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        lappend xs $load_x
        lappend ys $load_y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set loads [llength $xs]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double($loads)}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double($loads)}]
    lassign [outside_macros $centre_x $centre_y $boxes $core] target_x target_y

    # Positions from the driver to the centre
    set points {}
    set from_x $driver_x
    set from_y $driver_y
    set distance [expr {abs($target_x - $from_x) + abs($target_y - $from_y)}]
    if {![regexp {__(buf|clkbuf|bufbuf)_(8|12|16)$} $master] && $distance >= $min_gap} {
      lappend points [list $driver_x $driver_y]
    }
    set steps [expr {max(1, int(ceil($distance / double($span))))}]
    for {set step 1} {$step < $steps} {incr step} {
      lassign [outside_macros [expr {$from_x + ($target_x - $from_x) * $step / double($steps)}] \
        [expr {$from_y + ($target_y - $from_y) * $step / double($steps)}] $boxes $core] x y
      lassign [lindex [concat [list [list $from_x $from_y]] $points] end] last_x last_y
      if {abs($x - $last_x) + abs($y - $last_y) < $min_gap ||
          abs($x - $target_x) + abs($y - $target_y) < $min_gap} {
        continue
      }
      lappend points [list $x $y]
    }
    lappend points [list $target_x $target_y]

    # The buffer at the centre goes in first and takes the loads; each further one goes
    # between the driver and the buffer after it
    incr buffered
    set feed [get_full_name $net]
    set placed {}
    for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $points $index] x y
      set prefix eco_slew_${round}_${buffered}_[expr {$index + 1}]_
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net $feed \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_slew_buffer_${round}_${buffered}_[expr {$index + 1}]_ -net_name $prefix
      set buffer_pin [get_pins eco_slew_buffer_${round}_${buffered}_[expr {$index + 1}]_*/A]
      set feed [get_full_name [get_nets -of_objects $buffer_pin]]
      dict set ::late_intended [get_full_name [get_cells -of_objects $buffer_pin]] [list $x $y]
      set placed [linsert $placed 0 [format "(%.0f, %.0f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    }
    incr repeaters [expr {[llength $points] - 1}]
    puts $report [format "  %s (%s, %d loads, %.0f um from the centre of its loads): buf_12 at %s" \
      [get_full_name $driver] $master $loads [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}] \
      [join $placed ", "]]
  }
  return [list $buffered $repeaters]
}

# New and resized cells are legalized with the others locked, and each net whose pins
# changed or whose cells moved or changed loses its wires; returns the number of nets
proc legalize_changes {instances_before nets_before} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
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
  lassign [snapshot] instances_after nets_after
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {$changed || ![dict exists $instances_before $inst_name] ||
          [dict get $instances_before $inst_name] ne [dict get $instances_after $inst_name]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr touched
        break
      }
    }
  }
  return $touched
}

set span [expr {450 * $dbu}]
set ::late_intended {}
for {set round 1} {1} {incr round} {
  extract_ss $build_dir/6_eco_late_ss.spef
  read_sdc constraints/puffin_tof_func.sdc
  read_spef -corner ss $build_dir/6_eco_late_ss.spef
  set late_setup [sta::worst_slack -corner ss -max]
  set slow [slow_pin_names 0.95 $report_dir/eco_slew_late_$round.rpt]
  set_max_transition 1.0 [current_design]
  puts $report [format "late round %d, this stage's routes extracted at ss: func setup %.3f ns, pins above 0.95 ns: %d" \
    $round $late_setup [llength $slow]]
  if {($late_setup >= 0.03 && [llength $slow] == 0) || $round > 3} {
    break
  }
  global_route -start_incremental
  lassign [snapshot] instances_before nets_before
  if {$late_setup < 0.03} {
    repair_timing -setup -setup_margin 0.06 -repair_tns 100 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -verbose
    puts $report [format "  setup repair by sizing: func setup %.3f ns at ss" [sta::worst_slack -corner ss -max]]
  }
  set late_sized [upsize_slow_drivers 0.95 3 $report_dir/eco_slew_late_${round}_sizing.rpt]
  lassign [late_buffers [slow_pin_names 0.95 $report_dir/eco_slew_late_${round}_buffers.rpt] $round $span $report] \
    late_buffered late_repeaters
  set late_isolated [isolate_sram_inputs 0.45 eco_sram_late_$round]
  set_max_transition 1.0 [current_design]
  puts $report "  drivers given a larger drive: $late_sized, nets buffered: $late_buffered, with $late_repeaters repeaters, SRAM inputs given a buffer of their own: $late_isolated"
  set touched [legalize_changes $instances_before $nets_before]
  set moved 0.0
  dict for {name point} $::late_intended {
    lassign $point x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
  }
  set ::late_intended {}
  puts $report [format "  nets routed again: %d; largest move of a late buffer in legalization: %.0f um" $touched [expr {$moved / $dbu}]]
  global_route -end_incremental -allow_congestion -verbose
  eco_detailed_route $report
  puts $report "  antenna check after that route: [check_antennas -report_file $report_dir/eco_antennas_late_$round.rpt] violating nets"
}
global_connect

set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts $report "router violations: $markers"
puts $report "\nAFTER THE ECO (ss: this stage's last extraction; ff: the routing stage's, with no wire on the nets that this stage changed)"
foreach mode {func shift} {
  read_sdc constraints/puffin_tof_$mode.sdc
  read_spef -corner ss $build_dir/6_eco_late_ss.spef
  read_spef -corner ff $build_dir/6_route_ff.spef
  report_corners $report $mode
}
close $report
write_db $build_dir/6_eco_raw.odb
