# Utilization of the synthesized netlist and of the final layout.
# Run as: openroad -exit -no_init scripts/utilization.tcl (from the repository root)
#
# - starting: synthesized standard cells plus macros over the core area, the plan's
#   definition (Outline), read from the synthesized netlist;
# - final: placed standard cells (fill excluded) plus macros over the core area;
# - cells over free area: placed standard cells (fill excluded) over the core area left
#   once macros and their 10 um halos are taken out.
# A missing database or an empty count fails.
set build_dir build/puffin_tof
set platform $::env(FLOW_HOME)/platforms/sky130hd
set halo 10.0
set failures 0
foreach file [list $build_dir/1_synth.v $build_dir/6_final.odb] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set fill 0.0
  set macros 0.0
  set count 0
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      lappend boxes [$inst getBBox]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill [expr {$fill + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  return [list $cells $taps $fill $macros $count $boxes]
}

# SYNTHESIZED NETLIST, on the final core
read_db $build_dir/6_final.odb
set final_block [ord::get_db_block]
set dbu [$final_block getDbUnitsPerMicron]
set core [$final_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign [areas $final_block] cells taps fill macros count boxes

set synth_db [odb::dbDatabase_create]
odb::read_lef $synth_db $platform/lef/sky130_fd_sc_hd.tlef
odb::read_lef $synth_db $platform/lef/sky130_fd_sc_hd_merged.lef
odb::read_lef $synth_db build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set channel [open $build_dir/1_synth.v]
set netlist [read $channel]
close $channel
set synth_cells 0.0
set synth_macros 0.0
set synth_count 0
foreach {match master} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\S+\s*\(} $netlist] {
  set found ""
  foreach lib [$synth_db getLibs] {
    set candidate [$lib findMaster $master]
    if {$candidate ne "NULL"} {
      set found $candidate
    }
  }
  if {$found eq ""} {
    puts "FAIL  no LEF for $master in the synthesized netlist"
    exit 1
  }
  set area [expr {double([$found getWidth]) * [$found getHeight] / $dbu / $dbu}]
  if {[$found isBlock]} {
    set synth_macros [expr {$synth_macros + $area}]
  } else {
    set synth_cells [expr {$synth_cells + $area}]
    incr synth_count
  }
}

# Area left by macros and halos, within the core
set kept 0.0
foreach box $boxes {
  set x0 [expr {max([$box xMin] / double($dbu) - $halo, [$core xMin] / double($dbu))}]
  set y0 [expr {max([$box yMin] / double($dbu) - $halo, [$core yMin] / double($dbu))}]
  set x1 [expr {min([$box xMax] / double($dbu) + $halo, [$core xMax] / double($dbu))}]
  set y1 [expr {min([$box yMax] / double($dbu) + $halo, [$core yMax] / double($dbu))}]
  set kept [expr {$kept + ($x1 - $x0) * ($y1 - $y0)}]
}
set free [expr {$core_area - $kept}]

puts [format "core area                      %10.0f um2" $core_area]
puts [format "macros with halos              %10.0f um2 (%d macros)" $kept [llength $boxes]]
puts [format "synthesized cells              %10.0f um2 (%d cells), macros %.0f um2" $synth_cells $synth_count $synth_macros]
puts [format "final cells (fill and taps out) %9.0f um2 (%d cells), taps %.0f um2, fill %.0f um2" $cells $count $taps $fill]
puts [format "starting utilization           %10.1f %%  (synthesized cells + macros) / core" \
  [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}]]
puts [format "final utilization              %10.1f %%  (final cells + taps + macros) / core" \
  [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
puts [format "cells over free area           %10.1f %%  (final cells + taps) / (core - macros and halos)" \
  [expr {100.0 * ($cells + $taps) / $free}]]
if {$synth_count == 0 || $count == 0 || $free <= 0} {
  puts "FAIL  empty count"
  exit 1
}
puts "PASS  utilization measured"
