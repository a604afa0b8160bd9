set stage_input build/puffin_tof/4_place.odb
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [regsub -all {\\} [$object getName] {}]
}

proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]
}

# CLOCK OF EACH SCAN FLIP-FLOP
# The clock pin is traced back through buffers, inverters and clock gates to its
# port. An odd number of inversions, or a CLK_N pin, makes a falling-edge flip-flop.
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [list [plain_name [lindex $bterms 0]] 0]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [plain_name $net] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set result [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $inst]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      lassign [clock_source [[$inst findITerm A] getNet]] port inversions
      set result [list $port [expr {$inversions + 1}]]
    } else {
      error "clock net [plain_name $net] is driven by [plain_name $inst] ($master)"
    }
  }
  set clock_of($net) $result
  return $result
}

set scan_flops {}
set falling_edge {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set inverted 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set inverted 1
  }
  lassign [clock_source [$clock_pin getNet]] port inversions
  set box [$inst getBBox]
  lappend scan_flops [list $inst $port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {($inversions + $inverted) % 2} {
    dict set falling_edge $inst 1
  }
}

# The chains leave out the synchronizers' first stages, which placement keeps as
# plain flip-flops. A first stage that became a scan flip-flop stops the stage.
foreach entry $scan_flops {
  set inst [lindex $entry 0]
  set q_net [[$inst findITerm Q] getNet]
  foreach name [list [plain_name $inst] [expr {$q_net eq "NULL" ? "" : [plain_name $q_net]}]] {
    if {[regexp {(^|\.)stage1_q(\[\d+\])?(_reg)?$} $name] && ![string match u_event_bus.* $name]} {
      error "synchronizer first stage $name is a scan flip-flop"
    }
  }
}

# CHAINS BY LOCATION
# The ring_clk domain is chain 7. The clk flip-flops are cut into seven columns of
# equal count from west to east, chains 0 to 6. Each column is walked north in its
# western half and back south in its eastern half, so that both ends of a chain lie
# near the scan pins on the south edge. Within a half, the flip-flops are taken in
# horizontal bands, alternately eastward and westward. A band height of
# sqrt(3 * area / count) balances the band crossings against the steps inside a band.
proc bands {flops northward} {
  set xs [lmap flop $flops {lindex $flop 2}]
  set ys [lmap flop $flops {lindex $flop 3}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  set count [expr {max(int(round($height / sqrt(3.0 * $width * $height / [llength $flops]))), 1)}]
  set pitch [expr {double($height) / $count}]
  for {set band 0} {$band < $count} {incr band} {
    set members($band) {}
  }
  foreach flop $flops {
    set band [expr {min(int(([lindex $flop 3] - $y0) / $pitch), $count - 1)}]
    if {!$northward} {
      set band [expr {$count - 1 - $band}]
    }
    lappend members($band) $flop
  }

  # A northward walk ends its last band eastward, where the southward walk starts
  set order {}
  for {set band 0} {$band < $count} {incr band} {
    set eastward [expr {$northward ? ($count - 1 - $band) % 2 == 0 : $band % 2 == 0}]
    set sorted [lsort -integer -index 2 [expr {$eastward ? "-increasing" : "-decreasing"}] $members($band)]
    lappend order {*}[lmap flop $sorted {lindex $flop 0}]
  }
  return $order
}

proc serpentine {flops} {
  set sorted [lsort -integer -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  if {$half == 0} {
    return [lmap flop $sorted {lindex $flop 0}]
  }
  return [concat [bands [lrange $sorted 0 $half-1] 1] [bands [lrange $sorted $half end] 0]]
}

set core_flops [lsort -integer -index 2 [lsearch -all -inline -index 1 $scan_flops clk]]
set ring_flops [lsearch -all -inline -index 1 $scan_flops ring_clk]
set other [expr {[llength $scan_flops] - [llength $core_flops] - [llength $ring_flops]}]
if {$other > 0} {
  error "$other scan flip-flops are clocked from neither clk nor ring_clk"
}

set core_chains 7
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {([llength $core_flops] * ($chain + 1)) / $core_chains}]
  set chain_flops($chain) [serpentine [lrange $core_flops $start $end-1]]
  set chain_clock($chain) clk
  set start $end
}
set chain_flops(7) [serpentine $ring_flops]
set chain_clock(7) ring_clk

# Falling-edge flip-flops go to the head of their chain, so that the chain changes
# edge at most once and only from falling to rising.
for {set chain 0} {$chain < 8} {incr chain} {
  set head {}
  set tail {}
  foreach inst $chain_flops($chain) {
    if {[dict exists $falling_edge $inst]} {
      lappend head $inst
    } else {
      lappend tail $inst
    }
  }
  set chain_flops($chain) [concat $head $tail]
  set chain_falling($chain) [llength $head]
}

# STITCHING
# Each scan input takes the Q net of the flip-flop before it. A flip-flop whose Q is
# unused (only Q_N taken) gets a new net on Q, so the chains never invert.
proc output_net {inst chain position} {
  global block
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block scan_chain_${chain}_q_$position]
  }
  return [$output getNet]
}

proc new_buffer {master name bterm} {
  global block
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set database [ord::get_db]
set input_master [$database findMaster sky130_fd_sc_hd__buf_4]
set output_master [$database findMaster sky130_fd_sc_hd__buf_2]
set tie_candidates {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops $chain_flops($chain)

  # Scan input port buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
  }
  set buffer [new_buffer $input_master scan_in_buffer_$chain $scan_in]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous

  set position 0
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst $chain $position]
    incr position
  }

  # The RTL ties scan_out low. The tie's path is cut at the port buffer, which is
  # kept, and whatever drives nothing afterwards is removed.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$out_net getITerms]] == 1} {
    set port_buffer [$driver getInst]
    set upstream [[$port_buffer findITerm A] getNet]
    lappend tie_candidates [$upstream getFirstOutput]
    [$port_buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      if {[llength [$out_net getITerms]] > 1} {
        error "the tie of scan_out\[$chain\] drives other pins"
      }
      lappend tie_candidates $driver
      $driver disconnect
    }
    set port_buffer [new_buffer $output_master scan_out_buffer_$chain $scan_out]
    [$port_buffer findITerm X] connect $out_net
  }
  [$port_buffer findITerm A] connect $previous
}

set removed {}
while {[llength $tie_candidates] > 0} {
  set output [lindex $tie_candidates 0]
  set tie_candidates [lrange $tie_candidates 1 end]
  if {$output eq "NULL"} {
    continue
  }
  set inst [$output getInst]
  if {[lsearch -exact $removed [plain_name $inst]] >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![is_buffer $inst] && ![string match *__conb_* $master]} {
    error "the tie path of scan_out reaches [plain_name $inst] ($master)"
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      lappend tie_candidates [$net getFirstOutput]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend removed [plain_name $inst]
  odb::dbInst_destroy $inst
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# CHAIN CHECK
# Each chain is walked from its scan input through buffers only: every net must
# reach exactly one scan input or the chain's scan output. Every scan flip-flop
# must then lie on exactly one chain, on the clock of its chain.
proc next_stop {net} {
  set stops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend stops $iterm
      } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $stops
}

set failures {}
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set walked {}
  while {1} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      set names [lmap stop $stops {expr {[string match *dbBTerm* $stop] ? [$stop getName] : [plain_name [$stop getInst]]}}]
      lappend failures "chain $chain reaches [llength $stops] scan inputs after [llength $walked] flip-flops: $names"
      break
    }
    set stop [lindex $stops 0]
    if {[string match *dbBTerm* $stop]} {
      if {[$stop getName] ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends on [$stop getName]"
      }
      break
    }
    set inst [$stop getInst]
    if {[dict exists $visited $inst]} {
      lappend failures "chain $chain meets [plain_name $inst] a second time"
      break
    }
    dict set visited $inst $chain
    lappend walked $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$walked ne $chain_flops($chain)} {
    lappend failures "chain $chain as walked differs from its plan"
  }
}
foreach entry $scan_flops {
  lassign $entry inst port
  if {![dict exists $visited $inst]} {
    lappend failures "[plain_name $inst] is on no chain"
  } elseif {$chain_clock([dict get $visited $inst]) ne $port} {
    lappend failures "[plain_name $inst] ($port) is on chain [dict get $visited $inst]"
  }
}

# Shift needs every scan enable and clock gate test enable on scan_en
proc enable_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && ([$enable getNet] eq "NULL" || [enable_source [$enable getNet]] ne $scan_enable)} {
    lappend failures "SCE of [plain_name $inst] is not on scan_en"
  }
}

# REPORTS
set report [open $report_dir/scan_chains.txt w]
set order [open $report_dir/scan_chains_order.txt w]
puts $report [format "%-5s %-8s %6s %7s %9s  %s %s" chain clock length falling wire_um first last]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops $chain_flops($chain)
  set wire 0
  set previous ""
  set position 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    puts $order "$chain $position [plain_name $inst]"
    incr position
  }
  puts $report [format "%-5d %-8s %6d %7d %9.0f  %s %s" $chain $chain_clock($chain) [llength $flops] \
    $chain_falling($chain) [expr {$wire / double($dbu)}] [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}
close $order
puts $report "\nscan flip-flops: [llength $scan_flops], on chains: [dict size $visited], falling-edge: [dict size $falling_edge]"
puts $report "cells removed from the scan_out ties: [llength $removed]"
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

if {[llength $failures] > 0} {
  error "[llength $failures] chain faults, first: [lindex $failures 0]"
}

# Shift timing with ideal clocks; hold in shift is repaired with the clock tree
read_sdc constraints/puffin_tof_shift.sdc
estimate_parasitics -placement
set channel [open $report_dir/scan_timing.rpt w]
foreach corner {ss ff} {
  puts $channel [format "shift %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/scan_drv.rpt

write_db $build_dir/4_scan.odb
