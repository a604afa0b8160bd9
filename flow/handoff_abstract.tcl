set design puffin_tof
set build_dir build/$design
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir $build_dir/reports

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die does not start at the origin"
}
set report [open $build_dir/reports/handoff_abstract.rpt w]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# PINS
# Every signal pin must touch one die edge. Its edge decides where the obstruction is cut.
set signal_pins {}
set supply_pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![llength $boxes]} {
    error "pin $name has no shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name [list [$bterm getSigType] $boxes]
    continue
  }
  foreach shape $boxes {
    lassign $shape layer box
    lassign $box x0 y0 x1 y1
    if {$x0 == 0} {
      set edge west
    } elseif {$x1 == $width} {
      set edge east
    } elseif {$y0 == 0} {
      set edge south
    } elseif {$y1 == $height} {
      set edge north
    } else {
      error "pin $name does not touch the die edge"
    }
    dict lappend signal_pins $name [list $layer $box $edge]
  }
}
puts $report "signal pins: [dict size $signal_pins], supply pins: [dict keys $supply_pins]"

# MET5 CONTENTS
# The chip owns met5 outside the supply straps, so any other met5 shape in the block is an error
set strap_boxes {}
dict for {name supply} $supply_pins {
  foreach shape [lindex $supply 1] {
    lassign $shape layer box
    if {$layer ne "met5"} {
      error "supply pin $name has a shape on $layer"
    }
    lappend strap_boxes $box
  }
}

proc inside_strap {x0 y0 x1 y1} {
  global strap_boxes
  foreach box $strap_boxes {
    lassign $box sx0 sy0 sx1 sy1
    if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
      return 1
    }
  }
  return 0
}

set met5_shapes 0
set met5_outside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getName] ne "met5"} {
        continue
      }
      incr met5_shapes
      if {![inside_strap [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        incr met5_outside
      }
    }
  }
}

# Signal routes are read segment by segment, since a wire holds no list of its layers
set decoder [odb::dbWireDecoder]
set signal_met5 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getName] eq "met5"} {
      incr signal_met5
    }
  }
}
incr met5_outside $signal_met5

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "met5"} {
      incr met5_outside
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "met5"} {
          incr met5_outside
        }
      }
    }
  }
}
puts $report "met5 shapes in the supply nets: $met5_shapes, met5 shapes outside the supply pins: $met5_outside"
if {$met5_outside > 0} {
  error "$met5_outside met5 shapes lie outside the supply straps, so met5 cannot be left free"
}

# OBSTRUCTIONS
# li1 to met4 are obstructed over the whole die, less a cut round each signal pin of the
# layer's minimum spacing, so that a chip router reaches the pins without entering the block.
proc cut_strip {strip axis holes} {
  lassign $strip x0 y0 x1 y1
  if {$axis eq "y"} {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  set pieces {}
  foreach hole [lsort -integer -index 0 $holes] {
    lassign $hole from to
    if {$from > $low} {
      lappend pieces [list $low $from]
    }
    set low [expr {max($low, $to)}]
  }
  if {$low < $high} {
    lappend pieces [list $low $high]
  }
  set rects {}
  foreach piece $pieces {
    lassign $piece from to
    if {$axis eq "y"} {
      lappend rects [list $x0 $from $x1 $to]
    } else {
      lappend rects [list $from $y0 $to $y1]
    }
  }
  return $rects
}

set obstructions {}
foreach layer_name {li1 met1 met2 met3 met4} {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set depth [dict create west 0 east 0 south 0 north 0]
  set holes [dict create west {} east {} south {} north {}]
  dict for {name shapes} $signal_pins {
    foreach shape $shapes {
      lassign $shape layer box edge
      if {$layer ne $layer_name} {
        continue
      }
      lassign $box x0 y0 x1 y1
      switch $edge {
        west  { dict set depth west [expr {max([dict get $depth west], $x1)}]
                dict lappend holes west [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]] }
        east  { dict set depth east [expr {max([dict get $depth east], $width - $x0)}]
                dict lappend holes east [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]] }
        south { dict set depth south [expr {max([dict get $depth south], $y1)}]
                dict lappend holes south [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]] }
        north { dict set depth north [expr {max([dict get $depth north], $height - $y0)}]
                dict lappend holes north [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]] }
      }
    }
  }
  set west [dict get $depth west]
  set east [expr {$width - [dict get $depth east]}]
  set south [dict get $depth south]
  set north [expr {$height - [dict get $depth north]}]
  set rects [list [list $west $south $east $north]]
  if {$west > 0} {
    lappend rects {*}[cut_strip [list 0 0 $west $height] y [dict get $holes west]]
  }
  if {$east < $width} {
    lappend rects {*}[cut_strip [list $east 0 $width $height] y [dict get $holes east]]
  }
  if {$south > 0} {
    lappend rects {*}[cut_strip [list $west 0 $east $south] x [dict get $holes south]]
  }
  if {$north < $height} {
    lappend rects {*}[cut_strip [list $west $north $east $height] x [dict get $holes north]]
  }
  dict set obstructions $layer_name $rects
  puts $report "obstruction $layer_name: [llength $rects] rectangles"
}

# ABSTRACT LEF
set lef [open $handoff_dir/$design.lef.tmp w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"
dict for {name shapes} $signal_pins {
  set bterm [$block findBTerm $name]
  set direction [$bterm getIoType]
  set use [expr {$name in {clk ring_clk} ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach shape $shapes {
    lassign $shape layer box
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect $box]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
dict for {name supply} $supply_pins {
  lassign $supply type shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $type ;"
  puts $lef "    PORT"
  puts $lef "      LAYER met5 ;"
  foreach shape [lsort -index {1 1} -integer $shapes] {
    puts $lef "        [rect [lindex $shape 1]]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
puts $lef "  OBS"
dict for {layer rects} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach box $rects {
    puts $lef "      [rect $box]"
  }
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
file rename -force $handoff_dir/$design.lef.tmp $handoff_dir/$design.lef

# NETLIST WITH SUPPLY PINS
# The same physical-only masters are left out as in the netlist without supplies, so
# both list exactly the same instances.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/${design}_pg.v
puts $report "netlist with supply pins, without [llength $physical] physical-only masters: $handoff_dir/${design}_pg.v"
close $report
