set stage_input build/puffin_tof/4_scan.odb
source flow/common.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/cts.rpt w]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, balanced against the
# registers only through the Liberty insertion delay. Their clock pins are therefore taken
# off the clock net while the tree is built. Each is then driven by a buffer of its own,
# placed at the pin and fed from the same net as the leaf buffer of the registers that
# launch the macro's address and control or capture its read data.
proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {dlclkp} [$master getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc port_registers {inst port} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[plain_name $inst]/$pin"
    if {[regexp "^(addr|din|csb|web|wmask)$port\(\\\[|$\)" $pin]} {
      lappend inputs [sta::find_pin $name]
    } elseif {[regexp "^dout$port\\\[" $pin]} {
      lappend outputs [sta::find_pin $name]
    }
  }
  set registers {}
  foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                  [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    set found [sta::sta_to_db_inst $cell]
    if {$found ne "NULL" && [is_register $found]} {
      dict set registers $found 1
    }
  }
  return [dict keys $registers]
}

# SRAM INPUT BUFFERS
# A long net into an SRAM input reaches the pin on met3 or met4, and its whole length then
# counts against the pin's gate: in route-4, 19 of the 34 nets that broke an antenna rule
# after the ECO were such nets into din0, addr0 and addr1, up to 40 times the ratio that
# a pin without a diode may have, and the repair's diodes did not clear them. An input pin
# whose driver stands more than 60 um away therefore gets a buffer of its own beside the
# pin, just outside the halo, so that only a short wire reaches the macro.
set sram_buffers 0
set halo [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" ||
        ![regexp {^(addr|din|csb|web|wmask)[01]} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {abs($driver_x - $x) + abs($driver_y - $y) <= 60 * $dbu} {
      continue
    }
    incr sram_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [list [sta::find_pin [pin_name $iterm]]] \
      -buffer_name sram_input_buffer_$sram_buffers -net_name sram_input_$sram_buffers
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set width [[$buffer getMaster] getWidth]
    if {$x - [$box xMin] < $halo} {
      $buffer setLocation [expr {[$box xMin] - $halo - $width - 2 * $dbu}] $y
    } elseif {[$box xMax] - $x < $halo} {
      $buffer setLocation [expr {[$box xMax] + $halo + 2 * $dbu}] $y
    } elseif {$y - [$box yMin] < $halo} {
      $buffer setLocation $x [expr {[$box yMin] - $halo - 5 * $dbu}]
    } else {
      $buffer setLocation $x [expr {[$box yMax] + $halo + 2 * $dbu}]
    }
    $buffer setPlacementStatus PLACED
  }
}
detailed_placement
puts $report "SRAM input pins more than 60 um from their drivers, each given a buffer beside the pin: $sram_buffers"

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {0 1} {
    set iterm [$inst findITerm clk$port]
    dict set macro_clocks $iterm [list [$iterm getNet] [port_registers $inst $port]]
  }
}
dict for {iterm entry} $macro_clocks {
  $iterm disconnect
}

# CLOCK GATES
# The registers of a pairing entry's gate spread over up to 400 um, since the entry's
# logic follows the data, and the tree builder then ends the gate's subtree in leaves of a
# few registers each over such spans, with up to 0.94 ns of slew at ss where route-5 split
# them after the tree. A gate whose registers span more than 150 um (half perimeter) is
# therefore cloned before the tree is built: each copy takes the same clock, enable and
# test-enable nets and drives its share of the registers, halved along the longer side
# until each share spans 150 um or less and its estimated load is under 30 fF. Every gate
# then stands at the centre of its registers with the strongest drive of its family, which
# keeps the gated net short.
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $xs $ys]
}
proc split_shares {iterms limit} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  lassign [pin_span $iterms] dx dy
  if {$dx + $dy <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm [expr {$axis == 1 ? $x : $y}]
  }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_shares $first $limit] [split_shares $second $limit]]
}

# Estimated load of a gate share in fF at ss: register clock pins and a Steiner length
# taken as the half perimeter, longer by a factor for many pins
proc share_load {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_span $iterms] dx dy
  set count [llength $iterms]
  set wire [expr {($dx + $dy) / double($dbu) * max(1.0, 0.35 * sqrt($count + 1))}]
  return [expr {1.7 * $count + 0.215 * $wire}]
}
proc split_gate_shares {iterms limit load_limit} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  lassign [pin_span $iterms] dx dy
  if {$dx + $dy <= $limit && [share_load $iterms] <= $load_limit} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm [expr {$axis == 1 ? $x : $y}]
  }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_gate_shares $first $limit $load_limit] [split_gate_shares $second $limit $load_limit]]
}

set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_limit [expr {150 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set cloned_gates 0
set gate_copies 0
foreach inst $gates {
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  set registers_only 1
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      set registers_only [expr {$registers_only && [is_register [$iterm getInst]]}]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set shares [list $sinks]
  if {$registers_only} {
    set shares [split_gate_shares $sinks $gate_limit 30.0]
  }
  set index 0
  foreach share $shares {
    lassign [pin_span $share] dx dy xs ys
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      $inst setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block $gate_master [$inst getName]_clone_$index]
      set output [odb::dbNet_create $block [$gated getName]_clone_$index]
      $output setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $output
      foreach iterm $share {
        $iterm disconnect
        $iterm connect $output
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr gate_copies
    }
    incr index
  }
  if {[llength $shares] > 1} {
    incr cloned_gates
  }
}
global_connect
detailed_placement
puts $report "clock gates sized to sdlclkp_4 and moved to their registers: [llength $gates], cloned for a span over 150 um: $cloned_gates, copies: $gate_copies"

# CLOCK TRUNKS
# Each clock enters on the south edge. A trunk of buffers no more than 600 um apart takes
# it to the tree's root point, so that no long wire hangs on the port's driver: clk runs
# north up the station gap to the middle of the band between the macro rows, ring_clk to
# the centre of its registers. A clkbuf_16 with 250 um of wire and the next buffer as its
# load already takes 0.3 ns at ss, while 600 um of met3 or met4 adds only about 0.1 pF, so
# route-5's repeaters every 250 um cost 0.9 ns of insertion delay for little slew.
set core [$block getCoreArea]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
      set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
      set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
  }
}

proc build_trunk {port target_x target_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x0 [$pin xCenter]
  set y0 [expr {[[$block getCoreArea] yMin] + 5 * $dbu}]
  set rise [expr {abs($target_y - $y0)}]
  set length [expr {$rise + abs($target_x - $x0)}]
  set stages [expr {int(ceil($length / (600.0 * $dbu))) + 1}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set input $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stages > 1 ? $length * $stage / ($stages - 1) : 0}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($target_y > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($target_x > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $target_y
    }
    set buffer [odb::dbInst_create $block $master ${port}_trunk_$stage]
    set output [odb::dbNet_create $block ${port}_trunk_net_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return [format "%s: %d trunk buffers over %.0f um to (%.0f, %.0f), %d loads" $port $stages \
    [expr {$length / double($dbu)}] [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [llength $loads]]
}

set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts $report [build_trunk clk [$clk_pin xCenter] [expr {($band_y0 + $band_y1) / 2}]]
set xs {}
set ys {}
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
}
puts $report [build_trunk ring_clk [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# CLOCK TREES
# Each gate drives its registers directly: the builder gets no tree below a gate, which in
# route-6 added a clkbuf_16 root and one more level (about 0.87 ns at ss) behind every
# gate, and the gate copies above are split to a load that a sdlclkp_4 drives in about
# 0.2 ns. The builder then balances the gates, as sinks, against the free registers. A
# fanout limit of 10 makes its H-tree branch down to small regions, since each branch end
# otherwise drives 15 cluster buffers over some 400 um, and it caps the register clusters at
# 10 whatever their size is set to. The SDC sets no fanout limit, so this one is lifted
# again once the tree is built. set_cts_config -skip_nets is not used, since its Tcl
# stops on a typo in this version.
set_wire_rc -clock -layer met3
set skipped_nets 0
set mixed_nets 0
set worst_load 0.0
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      if {![is_register [$iterm getInst]]} {
        incr mixed_nets
      }
    }
  }
  if {[llength $sinks] > 0} {
    set worst_load [expr {max($worst_load, [share_load $sinks])}]
  }
  cts::set_skip_clock_nets $gated
  incr skipped_nets
}
set line [format "gated nets left to their gates: %d (%d non-register sinks), worst estimated load %.1f fF" $skipped_nets $mixed_nets $worst_load]
puts $report $line
puts $line
set_max_fanout 10 [current_design]
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 80 \
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16 \
  -macro_clustering_size 12 \
  -macro_clustering_max_diameter 100 \
  -repair_clock_nets \
  -apply_ndr none
set_max_fanout 100000 [current_design]
report_cts -out_file $report_dir/cts_tree.rpt
detailed_placement

# LEAF SPLIT
# The gated subtree of each pairing entry reaches registers spread over some 400 um, and the
# tree builder ends it in four leaf buffers of 7 to 16 registers each, whose nets span up
# to 570 um (half perimeter of their pins). After the route of run route-4 such nets were up
# to 1,200 um long for 330 um, their pins reached 0.47 ns of slew at ss, and 89 of the 92
# drivers of clock pins above 0.20 ns were these leaves. A leaf buffer whose registers span
# more than 120 um is therefore cloned, each copy on the same input net and at the centre
# of its share of the registers, which are halved along the longer side until each share
# spans 120 um or less. Copies stand at the same depth as the buffer, which keeps the
# balance of the tree.
set span_limit [expr {120 * [$block getDbUnitsPerMicron]}]
set split_leaves 0
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != [llength [$net getITerms]] - 1} {
    continue
  }
  set shares [split_shares $sinks $span_limit]
  if {[llength $shares] < 2} {
    continue
  }
  set leaf [$driver getInst]
  set input [[$leaf findITerm A] getNet]
  set index 0
  foreach share $shares {
    lassign [pin_span $share] dx dy xs ys
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      $leaf setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split_$index]
      set output [odb::dbNet_create $block [$net getName]_split_$index]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $output
      foreach iterm $share {
        $iterm disconnect
        $iterm connect $output
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr leaf_copies
    }
    incr index
  }
  incr split_leaves
}
detailed_placement
puts $report "leaf buffers whose registers span more than 120 um, cloned: $split_leaves, copies: $leaf_copies"

# SINK SLEW
# The tree builder hangs a few registers straight on branch nets of up to 700 um, whose far
# ends reach 0.3 ns of slew at ss and up to 0.21 ns at tt, against the 0.15 ns that sign-off
# allows at a clock pin at tt. A buffer every 100 um along the branches lengthened the tree
# by 2.5 ns and left the same pins as slow. Each clock pin above 0.20 ns at ss (about
# 0.13 ns at tt) gets a clkbuf_4 of its own beside it instead.
estimate_parasitics -placement
sta::worst_slack -max
set slow_pins {}
set scenes [list [sta::find_scene ss]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [pin_name $iterm]]
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach rise_fall {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $rise_fall $scenes max 0 4])}]
      }
    }
    if {$slew > 0.20} {
      lappend slow_pins [list $iterm $pin $slew]
    }
  }
}
set index 0
foreach entry $slow_pins {
  lassign $entry iterm pin slew
  incr index
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [list $pin] \
    -buffer_name clock_slew_buffer_$index -net_name clock_slew_$index
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [[$buffer findITerm X] getNet] setSigType CLOCK
}
detailed_placement
puts $report "clock pins above 0.20 ns of slew at ss, each given a buffer of its own: $index"

# MACROS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from a net of the clk
# tree with no clock gate above it, so that a macro is never clocked through an enable. A
# feed longer than 250 um gets repeaters on the way. The net is chosen by the feed length
# plus 1 um for each ps between the predicted arrival at the pin and the mean arrival of
# the registers that launch the macro's address and control or capture its read data, at
# the slow corner. The prediction adds one leaf-buffer delay for the pin's buffer and one
# for each repeater to the net's own arrival.
proc ungated_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc nearest_pin {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  return $nearest
}

proc mean {values} {
  set values [lsearch -all -inline -not $values {}]
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

estimate_parasitics -placement
sta::worst_slack -max
set feeds {}
set leaf_delays {}
set all_arrivals {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [ungated_source $net] ne "clk"} {
    continue
  }
  set load ""
  set sink ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$load eq ""} {
      set load $iterm
    }
    if {$sink eq "" && [is_register [$iterm getInst]]} {
      set sink $iterm
    }
  }
  if {$load eq ""} {
    continue
  }
  set arrival [clock_arrival [pin_name $load] ss]
  if {$arrival ne ""} {
    lappend feeds [list $net $arrival]
  }
  if {$sink ne ""} {
    set driver [[$net getFirstOutput] getInst]
    set before [clock_arrival [pin_name [$driver findITerm A]] ss]
    set after [clock_arrival [pin_name $sink] ss]
    if {$before ne "" && $after ne ""} {
      lappend leaf_delays [expr {$after - $before}]
      lappend all_arrivals $after
    }
  }
}
set stage_delay [mean $leaf_delays]
puts $report [format "\nMACRO CLOCK PINS (%d ungated nets of clk, leaf-buffer delay %.3f ns at ss)" [llength $feeds] $stage_delay]

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set span [expr {250 * $dbu}]
set index 0
dict for {iterm entry} $macro_clocks {
  lassign $entry original registers
  set target [mean [lmap register $registers {clock_arrival "[plain_name $register]/CLK" ss}]]
  if {$target eq ""} {
    set target [mean $all_arrivals]
  }
  lassign [$iterm getAvgXY] found x y

  # The buffer stands just outside the macro edge that carries the pin. Where that edge
  # lies on the core boundary, it stands past the nearer end of the edge instead.
  set box [[$iterm getInst] getBBox]
  set outside [expr {12 * $dbu}]
  set west [expr {[$box xMin] - $outside}]
  set east [expr {[$box xMax] + $outside}]
  set south [expr {[$box yMin] - $outside}]
  set north [expr {[$box yMax] + $outside}]
  set edge_x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set edge_y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  if {$x <= [$box xMin] + $outside || $x >= [$box xMax] - $outside} {
    set places [list [list [expr {$x <= [$box xMin] + $outside ? $west : $east}] $y] \
      [list $edge_x $south] [list $edge_x $north]]
  } else {
    set places [list [list $x [expr {$y <= [$box yMin] + $outside ? $south : $north}]] \
      [list $west $edge_y] [list $east $edge_y]]
  }
  set place ""
  foreach candidate $places {
    lassign $candidate place_x place_y
    if {$place_x < [$core xMin] || $place_x >= [$core xMax] || $place_y < [$core yMin] || $place_y >= [$core yMax]} {
      continue
    }
    set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
    if {$place eq "" || $distance < $place_distance} {
      set place $candidate
      set place_distance $distance
    }
  }
  lassign $place place_x place_y

  set best ""
  foreach feed $feeds {
    lassign $feed net arrival
    lassign [nearest_pin $net $place_x $place_y] distance from_x from_y
    set repeaters [expr {max(0, int(ceil(double($distance) / $span)) - 1)}]
    set predicted [expr {$arrival + (1 + $repeaters) * $stage_delay}]
    set cost [expr {$distance / double($dbu) + 1000.0 * abs($predicted - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $distance $from_x $from_y $repeaters $predicted]
      set best_cost $cost
    }
  }
  lassign $best feed distance from_x from_y repeaters predicted

  # Repeaters stand at equal steps on the straight line from the feed to the buffer
  incr index
  set input $feed
  for {set step 1} {$step <= $repeaters + 1} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set name [expr {$step <= $repeaters ? "macro_clock_repeater_${index}_$step" : "macro_clock_buffer_$index"}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block macro_clock_${index}_$step]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($from_x + $fraction * ($place_x - $from_x))}] \
      [expr {round($from_y + $fraction * ($place_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $iterm connect $input
  dict set macro_clocks $iterm [list $original $registers $target]
  puts $report [format "  %-46s fed from %-36s %4.0f um, %d repeaters, predicted %.3f ns for %.3f ns (%d registers)" \
    [pin_name $iterm] [plain_name $feed] [expr {$distance / double($dbu)}] $repeaters $predicted $target [llength $registers]]
}
global_connect
detailed_placement

# PORT REGISTERS
# The port budgets count from the mean clock arrival at the registers, and sign-off holds
# every port register within 0.5 ns of that mean. In route-5 seven were up to 0.66 ns off
# after the route. Each ungated port register of clk more than 0.15 ns from the mean at ss
# therefore moves to the ungated leaf net, among those driven from within 100 um, whose
# registers are nearest to the mean.
estimate_parasitics -placement
sta::worst_slack -max
set register_arrivals {}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [ungated_source $net] ne "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      set arrival [clock_arrival [pin_name $iterm] ss clk]
      if {$arrival ne ""} {
        lappend register_arrivals $arrival
        if {![dict exists $leaf_nets $net]} {
          lassign [[$net getFirstOutput] getAvgXY] found x y
          dict set leaf_nets $net [list $arrival $x $y]
        }
      }
    }
  }
}
set target [mean $register_arrivals]
# The timer's fan-in search crashed on an output port here, so the port registers are
# found by walking the nets through buffers: those that capture an input port's data or
# launch an output port's.
proc buffered_registers {net direction} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne [string toupper $direction] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
        set next [$inst findITerm [expr {$direction eq "input" ? "X" : "A"}]]
        if {[$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  foreach inst [buffered_registers [$bterm getNet] $direction] {
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set port_registers $inst 1
    }
  }
}
set moves {}
set reach [expr {100 * $dbu}]
foreach inst [dict keys $port_registers] {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || ![dict exists $leaf_nets $net]} {
    continue
  }
  set arrival [clock_arrival [pin_name $clock_pin] ss clk]
  if {$arrival eq "" || abs($arrival - $target) <= 0.15} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  dict for {candidate entry} $leaf_nets {
    lassign $entry candidate_arrival driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($candidate_arrival - $target) + $distance / double($dbu) / 1000.0}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
      set best_arrival $candidate_arrival
    }
  }
  if {$best ne "" && $best ne $net && abs($best_arrival - $target) < abs($arrival - $target) - 0.05} {
    lappend moves [list $clock_pin $best]
  }
}

# The timer is not asked again until every move is made, since it crashed on a query
# between two of them
foreach move $moves {
  lassign $move clock_pin net
  $clock_pin disconnect
  $clock_pin connect $net
}
set moved_registers [llength $moves]
puts $report [format "port registers of clk: %d, mean register arrival %.3f ns at ss, moved to a leaf nearer the mean: %d" \
  [dict size $port_registers] $target $moved_registers]

# TIMING REPAIR
# With the tree built, the SDC is read again, so that port budgets count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/puffin_tof_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts $report "\nAFTER THE TREE"
report_corners $report flow

# The moved clock gates left long enable nets, which are buffered first
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts $report "\nAFTER REPAIR"
report_corners $report flow
write_db $build_dir/5_cts.odb

# REPORTS
# Sign-off modes, with scan_en and test_mode held by case analysis
read_sdc constraints/puffin_tof_func.sdc
estimate_parasitics -placement
puts $report "\nSIGN-OFF MODES"
report_corners $report func
write_paths $report_dir/cts_timing_func.rpt

puts $report "\nCLOCK TREE"
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner >> $report_dir/cts_skew.rpt
  report_clock_skew -hold -scenes $corner >> $report_dir/cts_skew.rpt
  report_clock_latency -scenes $corner >> $report_dir/cts_latency.rpt
}
report_clock_arrivals $report
puts $report [report_clock_slew $report_dir/cts_clock_slew.rpt 0.150]

# Each SRAM clock pin against the mean arrival of its own registers
puts $report "\nSRAM CLOCK ARRIVAL AGAINST ITS REGISTERS (ns)"
sta::worst_slack -max
dict for {iterm entry} $macro_clocks {
  lassign $entry original registers
  set name [pin_name $iterm]
  foreach corner {ss ff} {
    set own [mean [lmap register $registers {clock_arrival "[plain_name $register]/CLK" $corner}]]
    set macro [clock_arrival $name $corner]
    if {$own eq "" || $macro eq ""} {
      puts $report [format "  %-46s %s: no clock arrival on the pin or its %d registers" $name $corner [llength $registers]]
      continue
    }
    puts $report [format "  %-46s %s: %6.3f, its %3d registers %6.3f, difference %+6.3f" \
      $name $corner $macro [llength $registers] $own [expr {$macro - $own}]]
  }
}

read_sdc constraints/puffin_tof_shift.sdc
estimate_parasitics -placement
report_corners $report shift

close $report
tee -quiet -file $report_dir/cts_area.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt
