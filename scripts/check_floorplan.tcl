set build_dir build/puffin_tof
set failures 0
set passes 0

proc check {condition message} {
  global failures passes
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
    incr passes
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

foreach file [list $build_dir/2_floorplan.odb $build_dir/4_place.odb flow/groute.tcl] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

# OUTLINE AND STARTING UTILIZATION
# The synthesized cells are those of the floorplan database less its taps.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set start_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - 1.5) < 0.005} [format "outline %.1f x %.1f um, aspect %.4f (3:2)" [um [$die dx]] [um [$die dy]] $aspect]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
check {[tcl::mathfunc::min {*}$margins] >= 40.0 && [tcl::mathfunc::max {*}$margins] < 43.0} \
  "core margins [join [lmap margin $margins {format %.2f $margin}] {, }] um (40 um)"
set start_utilization [expr {100.0 * $start_area / $core_area}]
check {abs($start_utilization - 45.0) < 0.5} [format "starting utilization %.2f %% (45 %%)" $start_utilization]

# MACROS
set planned {
  station 0 MXR90 top   1 station 1 R90 top    2 queue 0 MXR90 top   3 queue 1 R90 top    4
  station 3 R270 bottom 1 station 2 R90 bottom 2 queue 2 R270 bottom 3 queue 3 R90 bottom 4
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro([regsub -all {\\} [$inst getName] {}]) $inst
  }
}
check {[llength $macros] == 8} "[llength $macros] SRAM macros"
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {unit station orient row column} $planned {
  set name [expr {$unit eq "station" ? "station\[$station\].u_station.u_constants.u_macro" : "queue\[$station\].u_queue.u_entries.u_macro"}]
  if {![info exists macro($name)]} {
    check 0 "$name exists"
    continue
  }
  set inst $macro($name)
  set box [$inst getBBox]
  set in_row [expr {$row eq "top" ? [$box yMin] > $mid_y : [$box yMax] < $mid_y}]
  check {[$inst getOrient] eq $orient && $in_row && [$inst getPlacementStatus] in {FIRM LOCKED}} \
    "$name [$inst getOrient] [$inst getPlacementStatus] in the $row row (planned $orient, fixed)"
  set column_x($row,$column) [$box xMin]

  # dout1 faces the front end (C) or the capture gap (Q)
  set dout_x 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match {dout1*} [[$iterm getMTerm] getName]]} {
      set dout_x [expr {$dout_x + [[$iterm getBBox] xMin]}]
      incr count
    }
  }
  set facing [expr {$dout_x / $count > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  set wanted [expr {$column in {1 3} ? "east" : "west"}]
  check {$facing eq $wanted} "$name dout1 faces $facing ($wanted)"

  # Each met3 and met4 pin centre lies on a met3 track (0.34 um plus a multiple of 0.68 um)
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set across [expr {[$rect dx] < [$rect dy] ? ([$rect xMin] + [$rect xMax]) / 2 : ([$rect yMin] + [$rect yMax]) / 2}]
      if {($across - 340) % 680 != 0} {
        incr off_track
      }
    }
  }
  check {$off_track == 0} "$name signal pins off the met3 track grid: $off_track"
}
foreach row {top bottom} {
  check {$column_x($row,1) < $column_x($row,2) && $column_x($row,2) < $column_x($row,3) && $column_x($row,3) < $column_x($row,4)} \
    "$row row runs C, C, Q, Q from west to east"
}
foreach column {1 2 3 4} {
  check {$column_x(top,$column) == $column_x(bottom,$column)} "column $column aligned in both rows"
}

# KEEP-OUTS
# A macro either touches a core edge (within one router cell, inside its halo) or leaves at
# least 14 um. Its side edges leave a quarter of their router cells free, unless they lie
# within one router cell of the core boundary. The edge that faces the middle band covers at
# most 1.4 um of its router cell, so that the cell keeps nearly all its tracks beside the
# pins on that edge, and the outer long edge covers at most 6.0 um, which leaves room for
# the pins on it.
set halo 10000
set gcell [expr {15 * [lindex [[$block findTrackGrid [[$block getTech] findLayer met2]] getGridPatternX 0] 2]}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [regsub -all {\\} [$inst getName] {}]
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
                    [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap >= 0 && $gap < 14000 && $gap > $gcell} {
      check 0 "$name leaves a [um $gap] um sliver to the core edge"
    }
  }
  set free {}
  foreach {edge gap value} [list west [expr {[$box xMin] - [$core xMin]}] [expr {[$box xMin] % $gcell}] \
                                 east [expr {[$core xMax] - [$box xMax]}] [expr {$gcell - [$box xMax] % $gcell}]] {
    if {$gap > $gcell} {
      lappend free $value
    }
  }
  check {[llength $free] == 0 || [tcl::mathfunc::min {*}$free] >= $gcell / 4} \
    "$name side edges leave [join [lmap value $free {format %.2f [um $value]}] {, }] um of their router cells free"
  if {[$box yMax] < $mid_y} {
    set covered [expr {[$box yMax] % $gcell}]
    set outer [expr {$gcell - [$box yMin] % $gcell}]
  } else {
    set covered [expr {$gcell - [$box yMin] % $gcell}]
    set outer [expr {[$box yMax] % $gcell}]
  }
  check {$covered <= 1400} "$name band-facing edge covers [format %.2f [um $covered]] um of its router cell (at most 1.4)"
  check {$outer <= 6000} "$name outer edge covers [format %.2f [um $outer]] um of its router cell (at most 6.0)"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $macros {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "standard cells inside the 10 um macro halos: $intruders"
set narrow_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < 14000} {
    incr narrow_rows
  }
}
check {$narrow_rows == 0} "rows narrower than 14 um: $narrow_rows"
# A strap may reach 2 um into the halo to end on a met5 strap
set reach [expr {$halo - 2000}]
set straps_in_halo 0
foreach net [list [$block findNet VPWR] [$block findNet VGND]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getDY] < [$box getDX]} {
        continue
      }
      foreach sram $macros {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
            [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
          incr straps_in_halo
        }
      }
    }
  }
}
check {$straps_in_halo == 0} "met4 straps entering a macro halo: $straps_in_halo"

# PINS
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] < $mid_y} {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}
set capture_x0 [[$macro(queue\[0\].u_queue.u_entries.u_macro) getBBox] xMax]
set capture_x1 [[$macro(queue\[1\].u_queue.u_entries.u_macro) getBBox] xMin]
set rules {
  {^hit\d_}                        west  met3 band
  {^evi_}                          west  met3 band
  {^evo_}                          east  met3 band
  {^trg_}                          east  met3 band
  {^seed_}                         north met2 capture
  {^(clk|rst_n|ring_|scan_|test_)} south met2 any
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  set matched 0
  foreach {pattern want_edge want_layer span} $rules {
    if {![regexp $pattern $name]} {
      continue
    }
    set matched 1
    set inside [expr {$span eq "band" ? $y > $band_y0 && $y < $band_y1 :
                      $span eq "capture" ? $x > $capture_x0 && $x < $capture_x1 : 1}]
    if {$edge ne $want_edge || $layer ne $want_layer || !$inside} {
      puts "      $name on $edge $layer at ([um $x], [um $y])"
      incr misplaced
    }
    set pin_y($name) $y
  }
  if {!$matched} {
    puts "      $name has no edge rule"
    incr misplaced
  }
}
check {$misplaced == 0} "$pins signal pins on their planned edge and layer: [expr {$pins - $misplaced}]"
check {$pin_y(hit0_valid) > $pin_y(hit1_valid) && $pin_y(hit1_valid) > $pin_y(hit2_valid) && $pin_y(hit2_valid) > $pin_y(hit3_valid)} \
  "hit lanes north to south from station 0"

# EVENT BUS
# Stage 2 drives evo through its port buffer and stage 1 drives stage 2. Stage 1 sits near one
# third and stage 2 near two thirds of the core width, inside the band.
proc driving_flop {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set bus(1) {}
set bus(2) {}
foreach bterm [$block getBTerms] {
  if {[regexp {^evo_(data|side)\[} [$bterm getName]]} {
    set flop [driving_flop [$bterm getNet]]
    lappend bus(2) $flop
    lappend bus(1) [driving_flop [[$flop findITerm D] getNet]]
  }
}
foreach stage {1 2} {
  set xs [lsort -integer [lmap flop $bus($stage) {[$flop getBBox] xMin}]]
  set outside 0
  foreach flop $bus($stage) {
    set box [$flop getBBox]
    incr outside [expr {[$box yMin] < $band_y0 || [$box yMax] > $band_y1}]
  }
  set target [expr {[$core xMin] + $stage * [$core dx] / 3}]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  check {[llength $xs] == 136 && abs($median - $target) < 100000 && $outside == 0} \
    [format "event bus stage %d: %d registers, median x %.1f um (target %.1f), %d outside the band" \
      $stage [llength $xs] [um $median] [um $target] $outside]
}

# ROUTING LAYERS
set script [read [open flow/groute.tcl]]
check {[regexp -line {^set_routing_layers -signal met1-met4( |$)} $script]} "global route keeps signals on met1 to met4"
set high_layers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] in {STRIPE RING FOLLOWPIN} &&
            [[$box getTechLayer] getName] ni {met1 met4 met5}} {
          incr high_layers
        }
      }
    }
  } elseif {[llength [$net getSWires]] > 0} {
    incr high_layers
  }
}
check {$high_layers == 0} "supply straps outside met1, met4 and met5, and special signal wires: $high_layers"

# SCAN
# Every flip-flop is a scan flip-flop on scan_en or its buffer tree, except the
# synchronizers' first stages
proc source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set wrong_enable 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
    continue
  }
  incr flops
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    lappend plain $inst
  } elseif {[$enable getNet] eq "NULL" || [source_net [$enable getNet]] ne $scan_enable} {
    incr wrong_enable
  }
}
set stray 0
foreach inst $plain {
  set q_name [regsub -all {\\} [[[$inst findITerm Q] getNet] getName] {}]
  if {![regexp {(^|\.)stage1_q(\[\d+\])?$} $q_name] || [string match u_event_bus.* $q_name]} {
    puts "      plain flip-flop [$inst getName] on $q_name"
    incr stray
  }
}
check {$stray == 0 && [llength $plain] > 0} "$flops flip-flops, [llength $plain] plain, all of them synchronizer first stages"
check {$wrong_enable == 0} "scan flip-flops whose SCE is not on scan_en or its buffer tree: $wrong_enable"

puts "\n$passes passed, $failures failed"
exit [expr {$failures > 0}]
