set stage_input build/puffin_tof/3_pdn.odb
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/place.rpt w]

# SCAN FLIP-FLOPS
# The first stage of each synchronizer stays a plain flip-flop, so that no chain can end
# on it. scan_replace skips instances marked dont_touch.
set sync_first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set q_name [regsub -all {\\} [$q_net getName] {}]
  set inst_name [regsub -all {\\} [$inst getName] {}]
  foreach name [list $q_name $inst_name] {
    if {[regexp {(^|\.)stage1_q(\[\d+\])?(_reg)?$} $name] && ![string match u_event_bus.* $name]} {
      lappend sync_first_stages $inst
      break
    }
  }
}
if {$sync_first_stages eq {}} {
  error "no synchronizer first stage found"
}
foreach inst $sync_first_stages {
  $inst setDoNotTouch 1
}
scan_replace
foreach inst $sync_first_stages {
  $inst setDoNotTouch 0
  puts $report "plain flip-flop kept: [regsub -all {\\} [$inst getName] {}] ([[$inst getMaster] getName])"
}

# Until the chains are stitched, each scan input is looped to the flip-flop's own output,
# which adds no tie cell and leaves the function unchanged while scan_en is low. Stitching
# then only moves SCD pins.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
    continue
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  $scan_in connect [$output getNet]
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
puts $report "scan flip-flops: $scan_flops, plain flip-flops kept: [llength $sync_first_stages]"

# GLOBAL PLACEMENT
# Named port buffers, because the resizer's own choice is a delay cell
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# The high-fanout nets (scan enable, resets) are split by fanout before placement. Without
# that, the first repair inside timing-driven placement spent over 20 minutes reducing the
# parasitics of the 6,500-pin scan enable. The placer then repairs and reweights at 30 and
# 15 % overflow, where the cells are spread.
repair_design -pre_placement
# A density of 0.5 packed the middle band to full routing usage while the front-end strips
# stayed empty, and the global route overflowed in the band; 0.4 spreads the band.
# After the clock tree, global route still overflowed by 300, 185 of it on met3 and 80 on
# met4 in the middle band (x 450 to 750 and 1150 to 1400 um), where placement had packed
# 100 um bins to 55 to 66 % beside the macro rows and left the band's centre west of x 800
# almost empty. The placer is therefore also routability-driven, and reads the layers and
# adjustments that the global route after the tree uses, so that it inflates cells where that
# route would overflow.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_placement -timing_driven -timing_driven_net_reweight_overflow {30 15} -density 0.4 -routability_driven

# EVENT BUS
# The bus registers belong at one third and two thirds of the core width, inside the middle
# band. Wire length alone leaves the two stages anywhere along the bus, so they are moved
# there when the placer has put them more than 100 um off. Each stage keeps its placed
# order from north to south and is spread over four columns 25 um apart, since a single
# column of 136 flip-flops overflowed met2 at the first global route.
proc driving_flop {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set stage2 {}
set stage1 {}
foreach bterm [$block getBTerms] {
  if {[regexp {^evo_(data|side)\[} [$bterm getName]]} {
    set flop [driving_flop [$bterm getNet]]
    lappend stage2 $flop
    lappend stage1 [driving_flop [[$flop findITerm D] getNet]]
  }
}

set core_box [$block getCoreArea]
set band_y0 [$core_box yMin]
set band_y1 [$core_box yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < ([$core_box yMin] + [$core_box yMax]) / 2} {
      set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
      set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
  }
}

puts $report "\nEVENT BUS REGISTERS (um)"
foreach stage {1 2} {
  set flops [set stage$stage]
  set target [expr {[$core_box xMin] + $stage * [$core_box dx] / 3}]
  set xs [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 0}]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  puts $report [format "  stage %d: %d registers, placed x %.1f to %.1f, median %.1f, target %.1f" \
    $stage [llength $flops] [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $xs end] / double($dbu)}] \
    [expr {$median / double($dbu)}] [expr {$target / double($dbu)}]]
  if {abs($median - $target) > 100 * $dbu} {
    set order [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 1]}]]
    set index 0
    foreach entry $order {
      lassign $entry flop y
      set y [expr {min(max($y, $band_y0 + 20 * $dbu), $band_y1 - 20 * $dbu)}]
      set x [expr {round($target + (($index % 4) - 1.5) * 25 * $dbu)}]
      $flop setLocation $x $y
      incr index
    }
    puts $report "  stage $stage moved to x [format %.1f [expr {$target / double($dbu)}]]"
  }
}

# The placer's own repair buffered the bus nets for the registers' first places, which lay
# anywhere from x 70 to 3150 um in run route-4, and the buffers stayed there when the
# registers moved: evo_data[127] ran from stage 2 at x 2165 um west to x 110 um and back
# east to its pin, 7.1 ns at ss. The buffers between the ports' own buffers and the two
# stages therefore go, and repair_design below buffers the nets for the registers' new
# places.
proc bus_buffers {net} {
  set found {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL" ||
        [regexp {^(input|output)\d+$} [$driver getName]] ||
        ![regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
      return $found
    }
    lappend found [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}
set bus_chain {}
foreach bterm [$block getBTerms] {
  if {[regexp {^evo_(data|side)\[} [$bterm getName]]} {
    set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
    lappend bus_chain {*}[bus_buffers [[$port_buffer findITerm A] getNet]]
  }
}
foreach flop [concat $stage1 $stage2] {
  lappend bus_chain {*}[bus_buffers [[$flop findITerm D] getNet]]
}
set bus_chain [lsort -unique $bus_chain]
if {$bus_chain ne {}} {
  remove_buffers {*}$bus_chain
}
puts $report "  placer buffers removed from the bus nets: [llength $bus_chain]"

# SRAM READ REGISTERS
# Each SRAM output feeds a register and no logic, and the read after the falling edge must
# keep 2.0 ns of setup slack at the slow corner. The placer stops at any positive slack and
# left the C0 registers 800 um away behind a chain of its own buffers. Each register moves to
# its pin, outside the halo, and the chain goes, so repair_design buffers the register's
# output instead.
set halo [expr {10 * $dbu}]
set read_registers 0
set chain_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set net [$iterm getNet]
    set flop ""
    while {$flop eq "" && [llength [$net getITerms]] == 2} {
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          set load $term
        }
      }
      set next [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$next findITerm CLK] ne "NULL"} {
        set flop $next
      } elseif {[regexp {__buf_\d+$} [[$next getMaster] getName]]} {
        lappend chain_buffers [$next getName]
        set net [[$next findITerm X] getNet]
      } else {
        break
      }
    }
    if {$flop eq ""} {
      continue
    }
    set width [[$flop getMaster] getWidth]
    if {$x - [$box xMin] < $halo} {
      $flop setLocation [expr {[$box xMin] - $halo - $width - 2 * $dbu}] $y
    } elseif {[$box xMax] - $x < $halo} {
      $flop setLocation [expr {[$box xMax] + $halo + 2 * $dbu}] $y
    } elseif {$y - [$box yMin] < $halo} {
      $flop setLocation $x [expr {[$box yMin] - $halo - 5 * $dbu}]
    } else {
      $flop setLocation $x [expr {[$box yMax] + $halo + 2 * $dbu}]
    }
    incr read_registers
  }
}
if {$chain_buffers ne {}} {
  remove_buffers {*}$chain_buffers
}
puts $report "\nSRAM read registers moved to their pins: $read_registers, buffers removed before them: [llength $chain_buffers]"

# REPAIR AND LEGALIZATION
# Synthesis leaves one tie cell for many constant pins (wmask0, web0, upper address bits), so
# each pin gets its own tie cell beside it
repair_tie_fanout sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/LO
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Timing is reported in functional mode, with scan_en and test_mode held low again
read_sdc constraints/puffin_tof_func.sdc
check_setup -unconstrained_endpoints > $report_dir/place_unconstrained.rpt
if {[file size $report_dir/place_unconstrained.rpt] > 0} {
  error "unconstrained endpoints, see $report_dir/place_unconstrained.rpt"
}
estimate_parasitics -placement

set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind [expr {[$master isBlock] ? "macros" : [$master getType] eq "CORE_WELLTAP" ? "taps" : "cells"}]
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
puts $report [format "\nAREA\n  cells %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.1f %%\n" \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
foreach corner {ss ff} {
  set file $report_dir/place_timing_$corner.rpt
  set summary [format "func %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
  set reads [find_timing_paths -corner $corner -path_delay max -sort_by_slack -group_path_count 1 \
    -from [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]]
  append summary [format ", SRAM reads %.3f ns" [get_property [lindex $reads 0] slack]]
  puts $report $summary
  set channel [open $file w]
  puts $channel $summary
  close $channel
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $file
  report_checks -corner $corner -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $file
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

write_db $build_dir/4_place.odb
