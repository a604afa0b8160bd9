set design puffin_tof
set view $::env(CHECK)
set build_dir build/$design
set handoff_dir $build_dir/handoff
set report_dir $build_dir/reports
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95 tt sky130_fd_sc_hd__tt_025C_1v80}
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc finish {} {
  global failures view
  if {$failures > 0} {
    puts "read-back $view: $failures failed"
    exit 1
  }
  puts "read-back $view: every item passed"
  exit 0
}

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL  missing $path"
    exit 1
  }
  return $path
}

# The messages of a command, which fails as it would alone. OpenROAD prints through its
# logger, which only its own tee can catch.
proc capture {name command} {
  upvar 1 $name text
  if {[info commands ::tee] ne ""} {
    set expanded [uplevel 1 [list subst $command]]
    set code [catch {tee -quiet -variable text $expanded} result]
  } else {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
  }
  if {$code} {
    puts $text
    error $result
  }
  return $result
}

# Both tools' warnings and errors, "[WARNING ORD-2011]" from OpenROAD and "Warning 101:" from OpenSTA
proc quiet {text} {
  return [expr {![regexp -nocase {(^|\n)\s*\[?(warning|error)\M} $text]}]
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# PORTS OF THE NETLIST
# {name direction}, one bit to an entry, from the module header of the final netlist
proc netlist_ports {path} {
  set channel [open $path]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w]+)\s*;} $line -> direction range high low name]} {
      if {$range eq ""} {
        lappend ports [list $name $direction]
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend ports [list "$name\[$bit\]" $direction]
        }
      }
    } elseif {[regexp {^\s*(wire|[a-z0-9_]+\s+[\\\w])} $line] && [llength $ports]} {
      break
    }
  }
  close $channel
  if {![llength $ports]} {
    error "no ports in $path"
  }
  return $ports
}

# Ports that the interface leaves without timing: seed bits 63 to 44 are ignored and
# trigger bit 31 is tied to 0. The test pins are held by case analysis in both modes.
proc untimed {name} {
  if {[regexp {^seed_data\[(\d+)\]$} $name -> bit] && $bit >= 44} {
    return 1
  }
  return [expr {$name in {trg_data[31] scan_en test_mode clk ring_clk VPWR VGND}}]
}

proc port_clock {name} {
  return [expr {[regexp {^(ring_|scan_in\[7\]|scan_out\[7\])} $name] ? "ring_clk" : "clk"}]
}

switch $view {

  lef {
    # ABSTRACT
    set lef [need [setting LEF $handoff_dir/$design.lef]]
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    check {$master ne "NULL"} "$lef holds $design"
    if {$master eq "NULL"} {
      finish
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    check {[$master getType] eq "BLOCK"} "class [$master getType]"
    check {$width == 3210 * $dbu && $height == 2140 * $dbu} "size [expr {$width / $dbu}] x [expr {$height / $dbu}] um (3210 x 2140 by the floorplan)"

    # Pins by edge and layer, and the middle band between the macro rows
    set band_low [expr {(42.31 + 683.1) * $dbu}]
    set band_high [expr {1413.87 * $dbu}]
    set plan {
      {^(hit|evi_)} west met3 band
      {^evo_} east met3 band
      {^trg_} east met3 any
      {^seed_} north met2 any
      {.} south met2 any
    }
    set expected [netlist_ports [need [setting NETLIST $build_dir/6_final.v]]]
    set misplaced {}
    set missing {}
    set wrong_direction {}
    set hit_rows {}
    foreach port $expected {
      lassign $port name direction
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        lappend missing $name
        continue
      }
      if {[string toupper $direction] ne [$mterm getIoType]} {
        lappend wrong_direction $name
      }
      foreach {pattern edge layer place} $plan {
        if {[regexp $pattern $name]} {
          break
        }
      }
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes $box
        }
      }
      if {[llength $shapes] != 1} {
        lappend misplaced "$name ([llength $shapes] shapes)"
        continue
      }
      set box [lindex $shapes 0]
      switch $edge {
        west  { set on_edge [expr {[$box xMin] == 0}] }
        east  { set on_edge [expr {[$box xMax] == $width}] }
        south { set on_edge [expr {[$box yMin] == 0}] }
        north { set on_edge [expr {[$box yMax] == $height}] }
      }
      set in_band [expr {$place ne "band" || ([$box yMin] >= $band_low && [$box yMax] <= $band_high)}]
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer || !$in_band} {
        lappend misplaced "$name ([[$box getTechLayer] getName] at [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}])"
      }
      if {[regexp {^hit(\d)_} $name -> station]} {
        dict lappend hit_rows $station [$box yMin]
      }
    }
    check {![llength $missing]} "every netlist port has a pin ([llength $expected] ports; missing: [lrange $missing 0 9])"
    check {![llength $wrong_direction]} "pin directions match the netlist ([lrange $wrong_direction 0 9])"
    check {![llength $misplaced]} "every pin on its planned edge and layer ([lrange $misplaced 0 9])"
    set order 1
    for {set station 0} {$station < 3} {incr station} {
      if {[tcl::mathfunc::min {*}[dict get $hit_rows $station]] <= [tcl::mathfunc::max {*}[dict get $hit_rows [expr {$station + 1}]]]} {
        set order 0
      }
    }
    check {$order} "hit lanes from station 0 northmost to station 3"
    set clock_use {}
    foreach name {clk ring_clk} {
      set mterm [$master findMTerm $name]
      if {$mterm ne "NULL"} {
        lappend clock_use [$mterm getSigType]
      }
    }
    check {$clock_use eq {CLOCK CLOCK}} "clk and ring_clk are clock pins ($clock_use)"
    set extra [expr {[llength [$master getMTerms]] - [llength $expected] - 2}]
    check {$extra == 0} "no pins beyond the netlist ports and the two supplies ($extra extra)"

    # Supplies: met5 straps across the block
    foreach {name use} {VPWR POWER VGND GROUND} {
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        check 0 "supply pin $name"
        continue
      }
      set straps 0
      set bad 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr straps
          if {[[$box getTechLayer] getName] ne "met5" || [$box getDX] < 0.95 * $width || [$box getDY] > [$box getDX]} {
            incr bad
          }
        }
      }
      check {[$mterm getSigType] eq $use && $straps > 1 && $bad == 0} "$name: [$mterm getSigType], $straps met5 straps, $bad not across the block on met5"
    }

    # Obstructions: li1 to met4 cover the block but for the pin cuts, met5 carries none
    set area {}
    set over_pins 0
    foreach obstruction [$master getObstructions] {
      set layer [[$obstruction getTechLayer] getName]
      dict incr area $layer [expr {wide([$obstruction getDX]) * [$obstruction getDY]}]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] < [$obstruction xMax] && [$box xMax] > [$obstruction xMin]
                && [$box yMin] < [$obstruction yMax] && [$box yMax] > [$obstruction yMin]} {
              incr over_pins
            }
          }
        }
      }
    }
    set die_area [expr {wide($width) * $height}]
    foreach layer {li1 met1 met2 met3 met4} {
      set share [expr {[dict exists $area $layer] ? double([dict get $area $layer]) / $die_area : 0.0}]
      check {$share > 0.999 && $share <= 1.0} [format "%s obstructed over %.4f%% of the block" $layer [expr {100 * $share}]]
    }
    check {![dict exists $area met5]} "met5 carries no obstruction"
    check {$over_pins == 0} "no obstruction overlaps a pin of its layer ($over_pins)"

    # Placement in an empty top
    set top [open $report_dir/read_back_top.v w]
    puts $top "module integration_top ();\n  $design u_block ();\nendmodule"
    close $top
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_verilog $report_dir/read_back_top.v
    link_design integration_top
    initialize_floorplan -die_area {0 0 3600 2600} -core_area {100 100 3500 2500} -site unithd
    set inst [[ord::get_db_block] findInst u_block]
    $inst setOrigin [expr {200 * $dbu}] [expr {200 * $dbu}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    check {[$box xMin] == 200 * $dbu && [$box yMin] == 200 * $dbu && [$box getDX] == $width && [$box getDY] == $height} \
      "placed at (200, 200) um in an empty top, [expr {[$box getDX] / $dbu}] x [expr {[$box getDY] / $dbu}] um"
    set blocked 0
    foreach row [[ord::get_db_block] getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        incr blocked
      }
    }
    cut_rows -halo_width_x 10 -halo_width_y 10
    set cut 0
    foreach row [[ord::get_db_block] getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + 10 * $dbu && [$row_box xMax] > [$box xMin] - 10 * $dbu
          && [$row_box yMin] < [$box yMax] + 10 * $dbu && [$row_box yMax] > [$box yMin] - 10 * $dbu} {
        incr cut
      }
    }
    check {$blocked > 0 && $cut == 0} "rows cut round the block with a 10 um halo ($blocked rows crossed it, $cut left)"
    finish
  }

  netlist {
    # NETLISTS
    set netlist [need [setting NETLIST $build_dir/6_final.v]]
    set supplies [setting SUPPLIES 0]
    read_liberty $cell_lib_dir/[dict get $libraries tt].lib
    read_liberty [need build/views/$sram.lib]
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef build/views/$sram.lef
    capture messages {read_verilog $netlist}
    if {[catch {capture link_messages {link_design puffin_tof}} failure]} {
      check 0 "link $netlist: $failure"
      finish
    }
    check {[quiet "$messages$link_messages"]} "$netlist read and linked without warnings"
    set block [ord::get_db_block]
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr macros
      } else {
        incr cells
      }
    }
    set channel [open [need $report_dir/finish.rpt]]
    regexp {standard cells without fill and taps: (\d+)} [read $channel] -> expected_cells
    close $channel
    check {$cells == $expected_cells && $macros == 8} "$cells standard cells ($expected_cells in the final database), $macros SRAMs"
    set ports [llength [$block getBTerms]]
    set expected_ports [llength [netlist_ports [need $build_dir/6_final.v]]]
    if {$supplies} {
      set open_supplies 0
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          set type [[$iterm getMTerm] getSigType]
          if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VPWR VGND}} {
              incr open_supplies
            }
          }
        }
      }
      check {$open_supplies == 0} "every supply pin on VPWR or VGND ($open_supplies not)"
      check {[$block findBTerm VPWR] ne "NULL" && [$block findBTerm VGND] ne "NULL" && $ports == $expected_ports + 2} "VPWR and VGND are ports ($ports ports)"
    } else {
      check {[$block findBTerm VPWR] eq "NULL" && $ports == $expected_ports} "no supply ports ($ports ports)"
    }
    finish
  }

  liberty {
    # TIMING MODEL
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set liberty [need [setting LIBERTY $handoff_dir/${design}_${mode}_$corner.lib]]
    set block_figures [need $report_dir/handoff_ports_${mode}_$corner.txt]
    set tolerance 0.005
    set output_allowance 0.100
    if {[catch {capture messages {read_liberty $liberty}} failure]} {
      check 0 "read $liberty: $failure"
      finish
    }
    check {[quiet $messages]} "$liberty read without warnings"
    check {[llength [get_lib_cells -quiet */$design]] == 1} "$liberty holds $design"

    # A top that wires every port straight to the block, as the chip will
    set ports [netlist_ports [need $build_dir/6_final.v]]
    set buses {}
    foreach port $ports {
      lassign $port name direction
      regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
      if {$bit eq ""} {
        dict set buses $base [list $direction {}]
      } else {
        dict set buses $base [list $direction [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]]
      }
    }
    set top [open $report_dir/read_back_top_${mode}_$corner.v w]
    puts $top "module integration_top ([join [dict keys $buses] {, }]);"
    dict for {base info} $buses {
      lassign $info direction high
      puts $top "  $direction [expr {$high eq {} ? {} : "\[$high:0\] "}]$base;"
    }
    set connections {}
    foreach base [dict keys $buses] {
      lappend connections ".$base\($base\)"
    }
    puts $top "  $design u_block ([join $connections {, }]);\nendmodule"
    close $top
    read_verilog $report_dir/read_back_top_${mode}_$corner.v
    link_design integration_top

    set periods {func {clk 12.475 ring_clk 100.0} shift {clk 50.0 ring_clk 50.0}}
    dict for {clock period} [dict get $periods $mode] {
      create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_load 0.010 [all_outputs]

    # Every timed port has both checks in the model
    source flow/handoff_ports.tcl
    set no_arc {}
    foreach port $ports {
      lassign $port name direction
      if {[untimed $name]} {
        continue
      }
      if {$direction eq "input"} {
        set_input_delay 0 -clock [port_clock $name] [get_ports $name]
      } else {
        set_output_delay 0 -clock [port_clock $name] [get_ports $name]
      }
    }
    foreach port $ports {
      lassign $port name direction
      if {[untimed $name]} {
        continue
      }
      set figures [port_figures [expr {$direction eq "input" ? "in" : "out"}] $name]
      foreach kind {setup hold} {
        # Resets carry no hold arc, since hold is false from an asynchronous input
        if {$kind eq "hold" && $name in {rst_n ring_rst_n}} {
          continue
        }
        if {[lindex [dict get $figures $kind] 0] eq "-"} {
          lappend no_arc "$name $kind"
        }
      }
    }
    check {![llength $no_arc]} "every timed port has its arcs ([llength $no_arc] missing: [lrange $no_arc 0 7])"

    # The model against the block's own STA, port by port
    set channel [open $block_figures]
    gets $channel
    set rows {}
    while {[gets $channel line] >= 0} {
      lappend rows $line
    }
    close $channel
    zero_port_delays
    set record [open $report_dir/read_back_ports_[file rootname [file tail $liberty]].txt w]
    puts $record [format "%-5s %-20s %-5s %8s %8s %8s %8s %8s %4s" group ports check model block diff derated diff sram]
    set worst_input 0.0
    set late_output -1e9
    set early_output 1e9
    set unmatched {}
    set measured {}
    foreach line $rows {
      if {[llength $line] != 7} {
        error "$block_figures: cannot read '$line'"
      }
      lassign $line group direction pattern label derated plain sram
      if {![dict exists $measured $pattern]} {
        dict set measured $pattern [port_figures $direction $pattern]
      }
      set kind [dict get {setup setup hold hold max setup min hold} $label]
      set model [lindex [dict get $measured $pattern $kind] 0]
      if {$model eq "-" || $plain eq "-"} {
        if {$model ne $plain} {
          lappend unmatched "$pattern $label"
        }
        puts $record [format "%-5s %-20s %-5s %8s %8s %8s %8s %8s %4s" $group $pattern $label $model $plain - $derated - $sram]
        continue
      }
      set difference [expr {$model - $plain}]
      set derated_difference [expr {$model - $derated}]
      puts $record [format "%-5s %-20s %-5s %8.3f %8.3f %+8.3f %8.3f %+8.3f %4s" $group $pattern $label $model $plain $difference $derated $derated_difference $sram]
      # The model keeps the latest clock-to-output only and puts the port's own wire load
      # into its pin capacitance, so it may be late on outputs but never early on the latest.
      # The earliest is compared for the record alone.
      if {$direction eq "in"} {
        set worst_input [expr {max($worst_input, abs($difference))}]
      } elseif {$label eq "max"} {
        set late_output [expr {max($late_output, $difference)}]
        set early_output [expr {min($early_output, $difference)}]
      }
    }
    close $record
    check {![llength $unmatched]} "model and block time the same checks ([lrange $unmatched 0 7])"
    check {$worst_input <= $tolerance} [format "input setup and hold within %.3f ns of the block without derates (worst %.3f ns)" $tolerance $worst_input]
    check {$early_output >= -$tolerance && $late_output <= $output_allowance} [format "latest clock-to-output from %.3f to %.3f ns of the block without derates (allowed -%.3f to %.3f ns)" $early_output $late_output $tolerance $output_allowance]
    finish
  }

  sdc {
    # HAND-OFF SDC ON THE NETLIST AND SPEF
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set sdc [need [setting SDC $handoff_dir/${design}_${mode}_$corner.sdc]]
    set spef [need [setting SPEF $build_dir/6_final_$corner.spef]]
    define_corners $corner
    read_liberty -corner $corner $cell_lib_dir/[dict get $libraries $corner].lib
    read_liberty -corner $corner [need build/views/$sram.lib]
    read_verilog [need $build_dir/6_final.v]
    link_design $design
    if {[catch {capture messages {read_spef -corner $corner $spef}} failure]} {
      check 0 "read $spef: $failure"
      finish
    }
    check {[quiet $messages]} "$spef read without warnings"
    # A driver without parasitics is allowed only on a net without loads, such as an
    # unused Q_N, an SRAM read bit left open or an ignored seed bit
    capture annotation {report_parasitic_annotation -report_unannotated}
    set listed 0
    set loaded {}
    foreach line [split $annotation \n] {
      if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
      }
      incr listed
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        lappend loaded "$name (not found)"
        continue
      }
      # An output port's net carries the port's name in this netlist
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
          + [llength [get_ports -quiet -filter "direction==output" [get_full_name $net]]] > 0} {
        lappend loaded $name
      }
    }
    check {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] && $unannotated == $listed} \
      "unannotated drivers listed in full ($listed)"
    check {![llength $loaded]} "every driver with a load annotated from $spef ([llength $loaded] not: [lrange $loaded 0 7])"
    if {[catch {capture messages {read_sdc $sdc}} failure]} {
      check 0 "read $sdc: $failure"
      finish
    }
    check {[quiet $messages]} "$sdc read without warnings"
    set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts "$mode $corner: setup WNS $setup ns, hold WNS $hold ns"
    set flow_report [need $report_dir/final_timing_$corner.rpt]
    set channel [open $flow_report]
    set text [read $channel]
    close $channel
    if {[regexp "$mode\\s+$corner: setup WNS\\s+(\\S+) ns TNS\\s+\\S+ ns, hold WNS\\s+(\\S+) ns" $text -> flow_setup flow_hold]} {
      check {abs($setup - $flow_setup) <= 0.002 && abs($hold - $flow_hold) <= 0.002} "slack as in the flow's own STA of the final layout ($flow_setup, $flow_hold ns)"
    } else {
      check 0 "no $mode $corner line in $flow_report"
    }
    check {$setup >= 0 && $hold >= 0} "setup and hold met with the hand-off SDC"
    finish
  }

  default {
    error "CHECK must be lef, netlist, liberty or sdc"
  }
}
