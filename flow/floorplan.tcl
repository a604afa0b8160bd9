set stage_input build/puffin_tof/1_synth.v
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/floorplan.rpt w]

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is 3:2 and the core sits 40 um inside it, so (1.5 H - 80) (H - 80) = area / 0.45.
# The height is rounded up to an even micron to keep the width whole.
set utilization 0.45
set aspect 1.5
set margin 40.0
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_height [expr {2.0 * ceil($die_height / 2.0)}]
set die_width [expr {$aspect * $die_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/make_tracks.tcl

set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $report "OUTLINE"
puts $report [format "  standard cells      %10.0f um2 (synthesized netlist)" $cell_area]
puts $report [format "  macros              %10.0f um2 (8 SRAMs)" $macro_area]
puts $report [format "  core at 45%%         %10.0f um2 needed" $core_target]
puts $report [format "  die                 %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "  core                %8.2f %8.2f %8.2f %8.2f um" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "  core area           %10.0f um2" $core_area]
puts $report [format "  utilization         %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# MACROS
# Every SRAM pin edge lies on a multiple of 0.68 um in the macro's own frame, and the pin
# centres 0.19 um above it. An origin at 0.15 um past a multiple of 0.68 um, in x and y, puts
# the centre of every met3 and met4 pin on a met3 track (offset 0.34 um, pitch 0.68 um) in
# R90, R270 and MXR90.
proc pin_grid {position direction} {
  set steps [expr {($position - 0.15) / 0.68}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {0.15 + 0.68 * $steps}]
}

# The global router's cells are 15 met2 pitches (6.9 um). A macro edge that falls just short
# of a cell boundary leaves its pins in a cell with almost no capacity. Each column origin
# is therefore moved by whole met3 pitches, at most one router cell, until both side edges
# of the macro leave as much of their cells free as they can.
set gcell [expr {15 * [lindex [[$block findTrackGrid [[$block getTech] findLayer met2]] getGridPatternX 0] 2] / double($dbu)}]
proc macro_origin {position direction size} {
  global gcell
  set best ""
  set best_free -1.0
  for {set step 0} {$step * 0.68 < $gcell} {incr step} {
    set origin [expr {[pin_grid $position $direction] + ($direction eq "up" ? 0.68 : -0.68) * $step}]
    set low_free [expr {fmod($origin, $gcell)}]
    set high_free [expr {$gcell - fmod($origin + $size, $gcell)}]
    set free [expr {min($low_free, $high_free)}]
    if {$free > $best_free + 1e-6} {
      set best $origin
      set best_free $free
    }
  }
  return $best
}

# The rows face the middle band with one long edge each, and their macros have pins on both
# long edges. After the clock tree, global route overflowed in the router cells along the
# top edge of the lower row, which the macro covered by 3.6 um of 6.9: such a cell keeps half
# its tracks while all the pins on that edge and the wires that pass them count in it. An
# edge that covers under about 1.4 um of its cell leaves the cell nearly whole. A macro is
# exactly 99 router cells tall, so the outer edge then covers the rest of its own cell: 6.0 um
# routed clean at the lower row's south edge, 6.27 um overflowed met2 by 24 at the upper
# row's north edge. Each row therefore moves by whole met3 pitches, within the core and at
# most one router cell, until its band-facing edge covers as close to 0.8 um of its cell as
# it can while its outer edge covers at most 6.0 um.
proc row_origin {position direction size facing} {
  global gcell core_y0 core_y1
  set best ""
  set best_error 0.0
  foreach sign {1 -1} {
    for {set step 0} {$step * 0.68 < $gcell} {incr step} {
      set origin [expr {[pin_grid $position $direction] + $sign * 0.68 * $step}]
      if {$origin < $core_y0 - 1e-6 || $origin + $size > $core_y1 + 1e-6} {
        continue
      }
      if {$facing eq "up"} {
        set covered [expr {fmod($origin + $size, $gcell)}]
        set outer [expr {$gcell - fmod($origin, $gcell)}]
      } else {
        set covered [expr {$gcell - fmod($origin, $gcell)}]
        set outer [expr {fmod($origin + $size, $gcell)}]
      }
      if {$outer > 6.0 + 1e-6} {
        continue
      }
      set error [expr {abs($covered - 0.8)}]
      if {$best eq "" || $error < $best_error - 1e-6} {
        set best $origin
        set best_error $error
      }
    }
  }
  if {$best eq ""} {
    error "no row origin keeps the outer edge under 6.0 um of its router cell"
  }
  return $best
}

foreach inst [$block getInsts] {
  set name [regsub -all {\\} [$inst getName] {}]
  if {[regexp {^station\[(\d)\]\.u_station\.u_constants\.u_macro$} $name -> station]} {
    set macro(C$station) $inst
  } elseif {[regexp {^queue\[(\d)\]\.u_queue\.u_entries\.u_macro$} $name -> station]} {
    set macro(Q$station) $inst
  }
}
set sram [$macro(C0) getMaster]
set macro_width [expr {[$sram getHeight] / double($dbu)}]   ;# rotated
set macro_height [expr {[$sram getWidth] / double($dbu)}]

# Column widths, in um, from the global-route congestion map. C0 and C3 face their din0 and
# dout0 pins west, so the west channel holds the rows for their port 0 registers and buffers.
# The station and capture gaps carried the heaviest vertical traffic from top to bottom at
# 150 and 100 um, while the front-end strip stayed half empty at 520 um.
set west_channel 60.0
set front_end_width 460.0
set station_gap 250.0
set capture_gap 200.0

set column_x(C0) [macro_origin [expr {$core_x0 + $west_channel}] up $macro_width]
set column_x(C1) [macro_origin [expr {$column_x(C0) + $macro_width + $front_end_width}] up $macro_width]
set column_x(Q0) [macro_origin [expr {$column_x(C1) + $macro_width + $station_gap}] up $macro_width]
set column_x(Q1) [macro_origin [expr {$column_x(Q0) + $macro_width + $capture_gap}] up $macro_width]
set top_y [row_origin [expr {$core_y1 - $macro_height}] down $macro_height down]
set bottom_y [row_origin $core_y0 up $macro_height up]

# dout1 faces the front end on the C columns and the capture gap on the Q columns. The
# upper row's west macros are mirrored (MXR90, not R270), so that port 0 faces the band as
# in the other macros of the inner edges. In R270 their port 0 pins lay on the north edge,
# in router cells that the macro covered by 5.59 of 6.9 um, and all 10 global-route
# overflows of route-6 were the met2 edges of capacity 0 there.
set placement {
  C0 C0 MXR90 top    C1 C1 R90 top     Q0 Q0 MXR90 top    Q1 Q1 R90 top
  C3 C0 R270 bottom  C2 C1 R90 bottom  Q2 Q0 R270 bottom  Q3 Q1 R90 bottom
}
puts $report "\nMACROS (lower left, um)"
foreach {label column orient row} $placement {
  set inst $macro($label)
  set x $column_x($column)
  set y [expr {$row eq "top" ? $top_y : $bottom_y}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts $report [format "  %-3s %-44s %-4s %9.2f %9.2f" $label [regsub -all {\\} [$inst getName] {}] $orient $x $y]
}
set on_track 0
set pins 0
foreach label [array names macro] {
  foreach iterm [$macro($label) getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set across [expr {[$rect dx] < [$rect dy] ? [$rect xCenter] : [$rect yCenter]}]
      incr pins
      incr on_track [expr {($across - 340) % 680 == 0}]
    }
  }
}
puts $report "  macro signal pins centred on a met3 track: $on_track of $pins"
foreach {name origin size} [list "column C0" $column_x(C0) $macro_width "column C1" $column_x(C1) $macro_width \
    "column Q0" $column_x(Q0) $macro_width "column Q1" $column_x(Q1) $macro_width \
    "top row" $top_y $macro_height "bottom row" $bottom_y $macro_height] {
  puts $report [format "  %-10s edges leave %.2f and %.2f um of their %.1f um router cells free" $name \
    [expr {fmod($origin, $gcell)}] [expr {$gcell - fmod($origin + $size, $gcell)}] $gcell]
}
puts $report [format "  band-facing edges cover %.2f um (lower row, top edge) and %.2f um (upper row, bottom edge) of their router cells" \
  [expr {fmod($bottom_y + $macro_height, $gcell)}] [expr {$gcell - fmod($top_y, $gcell)}]]
puts $report [format "  outer edges cover %.2f um (lower row, bottom edge) and %.2f um (upper row, top edge) of their router cells" \
  [expr {$gcell - fmod($bottom_y, $gcell)}] [expr {fmod($top_y + $macro_height, $gcell)}]]

set band_y0 [expr {$bottom_y + $macro_height}]
set band_y1 $top_y
set east_x0 [expr {$column_x(Q1) + $macro_width}]
puts $report [format "\n  west channel        %8.2f um" [expr {$column_x(C0) - $core_x0}]]
puts $report [format "  middle band         %8.2f to %8.2f um (%.1f um)" $band_y0 $band_y1 [expr {$band_y1 - $band_y0}]]
puts $report [format "  front-end strip     %8.2f um" [expr {$column_x(C1) - $column_x(C0) - $macro_width}]]
puts $report [format "  station gap         %8.2f um" [expr {$column_x(Q0) - $column_x(C1) - $macro_width}]]
puts $report [format "  capture gap         %8.2f um" [expr {$column_x(Q1) - $column_x(Q0) - $macro_width}]]
puts $report [format "  east strip          %8.2f um" [expr {$core_x1 - $east_x0}]]

# KEEP-OUTS AND TAPS
# Rows are cut round each macro and its halo, and row pieces under 14 um are dropped,
# because they could not hold a tap within the kit's distance.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
set ::env(TAP_CELL_NAME) sky130_fd_sc_hd__tapvpwrvgnd_1
source $platform/tapcell.tcl

# A channel under 60 um between two macros, or between a macro and the core edge, gets a
# soft blockage. The placer then leaves it to buffers, and the pins at its mouth stay
# reachable.
set narrow 60.0
set edges [list $core_x0 [expr {$column_x(C0) - $core_x0}]]
foreach {left right} {C0 C1 C1 Q0 Q0 Q1} {
  lappend edges [expr {$column_x($left) + $macro_width}] [expr {$column_x($right) - $column_x($left) - $macro_width}]
}
lappend edges $east_x0 [expr {$core_x1 - $east_x0}]
puts $report "\nCHANNELS NARROWER THAN $narrow um"
set blocked 0
foreach {x width} $edges {
  if {$width >= 14.0 && $width < $narrow} {
    foreach y [list $bottom_y $top_y] {
      create_blockage -soft -region [list $x $y [expr {$x + $width}] [expr {$y + $macro_height}]]
    }
    puts $report [format "  soft blockage at x %.2f, %.2f um wide, in both rows" $x $width]
    incr blocked
  }
}
if {$blocked == 0} {
  puts $report "  none"
}

# PINS
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      lappend bits [list $pin -1]
    } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $pin -> index]} {
      lappend bits [list $pin $index]
    }
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 1 $bits] {lindex $bit 0}]
}

# Pins are spread evenly from one end of an edge segment to the other, on tracks of their layer.
proc place_edge_pins {pins layer edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set vertical [expr {$edge in {north south}}]
  set origin [expr {($vertical ? [lindex [$tracks getGridPatternX 0] 0] : [lindex [$tracks getGridPatternY 0] 0]) / double($dbu)}]
  set pitch [expr {($vertical ? [lindex [$tracks getGridPatternX 0] 2] : [lindex [$tracks getGridPatternY 0] 2]) / double($dbu)}]
  set size [expr {$vertical ? {0.14 1.0} : {1.0 0.3}}]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + $index * $step}]
    set along [expr {$origin + $pitch * round(($along - $origin) / $pitch)}]
    switch $edge {
      west  {set location [list 0.5 $along]}
      east  {set location [list [expr {[$die xMax] / double($dbu) - 0.5}] $along]}
      south {set location [list $along 0.5]}
      north {set location [list $along [expr {[$die yMax] / double($dbu) - 0.5}]]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West and east pins keep 30 um off the macro rows, north to south as listed
set pin_y0 [expr {$band_y0 + 30.0}]
set pin_y1 [expr {$band_y1 - 30.0}]
set west_pins {}
foreach lane {0 1 evi 2 3} {
  if {$lane eq "evi"} {
    lappend west_pins {*}[bus evi_data] {*}[bus evi_side]
  } else {
    lappend west_pins {*}[bus hit${lane}_data] {*}[bus hit${lane}_valid] {*}[bus hit${lane}_ready]
  }
}
place_edge_pins $west_pins met3 west $pin_y1 $pin_y0

set east_pins [concat [bus evo_data] [bus evo_side] [bus trg_data] [bus trg_valid]]
place_edge_pins $east_pins met3 east $pin_y1 $pin_y0

set north_pins [concat [bus seed_data] [bus seed_valid] [bus seed_ready]]
place_edge_pins $north_pins met2 north [expr {$column_x(Q0) + $macro_width + 15.0}] [expr {$column_x(Q1) - 15.0}]

# The clock enters in the middle of the station gap, south-centre of the die
set south_pins {}
foreach port {ring_in_data ring_in_valid ring_out_data ring_out_valid ring_clk ring_rst_n clk rst_n test_mode scan_en scan_in scan_out} {
  lappend south_pins {*}[bus $port]
}
set gap_x0 [expr {$column_x(C1) + $macro_width + 15.0}]
set gap_x1 [expr {$column_x(Q0) - 15.0}]
place_edge_pins $south_pins met2 south $gap_x0 $gap_x1

close $report
write_db $build_dir/2_floorplan.odb
