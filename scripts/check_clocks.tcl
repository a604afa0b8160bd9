# Clock arrival at the port registers and the SRAM clock pins, one corner to a session.
# Run as: CORNER=ss|ff|tt [DATABASE=FILE.odb] openroad -exit -no_init scripts/check_clocks.tcl
# (from the repository root; the database defaults to the final one, and its extracted
# parasitics, FILE_CORNER.spef beside it, come from flow/timing_views.tcl).
#
# Sign-off's clock figures count the registers only. This script adds, for each mode:
# - insertion delay, mean and spread of each clock over its registers;
# - each register that launches to an output port or captures from an input port,
#   against the mean arrival that the port budgets count from (the plan, Clocks: 300 ps,
#   the tighter of the specification's two limits for a block with macros);
# - each SRAM clock pin against the mean arrival of the registers that launch its
#   address and control or capture its read data (300 ps);
# - clock-pin slew at the typical corner (150 ps).
# A line starting with FAIL marks a miss; the script exits 1 on any.
set design puffin_tof
set corner $::env(CORNER)
set build_dir build/$design
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set spef [regsub {\.odb$} $database "_$corner.spef"]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95 tt sky130_fd_sc_hd__tt_025C_1v80}
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/[dict get $libraries $corner].lib
foreach view [glob build/views/*.lib] {
  read_liberty -corner $corner $view
}
read_db $database
set ::clock_tree_built 1
source flow/reports.tcl
set block [ord::get_db_block]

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

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : ""}]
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

proc registers_of {cells} {
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [is_register $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# A built tree: each clock port drives a trunk buffer, not the registers themselves
foreach port {clk ring_clk} {
  set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
  check {$loads >= 1 && $loads <= 4} "$port drives $loads pins in $database (a built tree drives a trunk buffer)"
}
check {[file exists $spef]} "extracted parasitics $spef"
if {$failures > 0} {
  exit 1
}

set limit 0.300
set slew_limit 0.150
foreach mode {func shift} {
  read_sdc constraints/${design}_$mode.sdc
  read_spef -corner $corner $spef
  sta::worst_slack -max
  puts "\n$mode at $corner"

  # Arrivals at every register clock pin, by clock
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach clock {clk ring_clk} {
        set time [clock_arrival "[plain_name $inst]/[[$iterm getMTerm] getName]" $corner $clock]
        if {$time ne ""} {
          dict set arrivals $clock $inst $time
        }
      }
    }
  }
  check {[dict size $arrivals] == 2} "propagated arrivals on the registers of [dict size $arrivals] of 2 clocks"
  set means {}
  dict for {clock times} $arrivals {
    set values [lsort -real [dict values $times]]
    dict set means $clock [mean $values]
    puts [format "  %-8s %5d registers: insertion delay min %.3f mean %.3f max %.3f ns, spread %.3f ns" $clock \
      [llength $values] [lindex $values 0] [dict get $means $clock] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }

  # Port registers
  foreach direction {input output} {
    set ports [lsearch -all -inline -not -regexp [lmap port [all_${direction}s] {get_full_name $port}] {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$}]
    set worst 0.0
    set worst_name ""
    set count 0
    foreach port $ports {
      set pins [list [sta::find_pin $port]]
      if {$direction eq "input"} {
        set cells [get_fanout -from [get_ports $port] -flat -endpoints_only -only_cells]
      } else {
        set cells [get_fanin -to [get_ports $port] -flat -startpoints_only -only_cells]
      }
      foreach inst [registers_of $cells] {
        foreach clock {clk ring_clk} {
          if {[dict exists $arrivals $clock $inst]} {
            incr count
            set offset [expr {[dict get $arrivals $clock $inst] - [dict get $means $clock]}]
            if {abs($offset) > abs($worst)} {
              set worst $offset
              set worst_name "[plain_name $inst] ($clock, port $port)"
            }
          }
        }
      }
    }
    check {$count > 0 && abs($worst) <= $limit} [format "%s port registers: %d, furthest from its clock's mean %+.3f ns at %s" \
      $direction $count $worst $worst_name]
  }

  # SRAM clock pins against their own registers
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {0 1} {
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} {
          continue
        }
        if {[regexp "^(addr|din|csb|web|wmask)$port\(\\\[|$\)" $pin]} {
          lappend inputs [sta::find_pin "[plain_name $inst]/$pin"]
        } elseif {[regexp "^dout$port\\\[" $pin]} {
          lappend outputs [sta::find_pin "[plain_name $inst]/$pin"]
        }
      }
      set registers [registers_of [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                                          [get_fanout -from $outputs -flat -endpoints_only -only_cells]]]
      set times {}
      foreach register $registers {
        if {[dict exists $arrivals clk $register]} {
          lappend times [dict get $arrivals clk $register]
        }
      }
      set own [mean $times]
      set macro [clock_arrival "[plain_name $inst]/clk$port" $corner clk]
      if {$own eq "" || $macro eq ""} {
        check 0 "[plain_name $inst]/clk$port: no arrival on the pin or on its [llength $registers] registers"
        continue
      }
      check {abs($macro - $own) <= $limit} [format "%s/clk%d arrives at %.3f ns, its %d registers at %.3f ns: %+.3f ns" \
        [plain_name $inst] $port $macro [llength $registers] $own [expr {$macro - $own}]]
    }
  }

  # SRAM input slew, judged at the slow corner only
  # The SRAM view is characterized for input slews up to 0.04 ns and states 0.5 ns as its
  # default limit, which sign-off does not apply to its pins. Every address, data, mask and
  # control pin is held to 0.5 ns at ss here, so that the macro's setup and hold figures
  # extrapolate no further than that.
  if {$corner eq "ss"} {
    set worst 0.0
    set worst_name ""
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![regexp {^(addr|din|csb|web|wmask)[01]} [[$iterm getMTerm] getName]]} {
          continue
        }
        set name "[plain_name $inst]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        foreach vertex [$pin vertices] {
          foreach rise_fall {rise fall} {
            set slew [$vertex slew_scenes_string $rise_fall [list [sta::find_scene $corner]] max 0 4]
            if {$slew > $worst} {
              set worst $slew
              set worst_name $name
            }
          }
        }
        incr count
      }
    }
    check {$count > 0 && $worst <= 0.5} [format "SRAM input pins: %d, worst slew %.3f ns at %s (limit 0.5 ns)" $count $worst $worst_name]
  }

  # Clock-pin slew, judged at the typical corner only
  set line [report_clock_slew $build_dir/reports/clock_slew_${mode}_$corner.rpt $slew_limit]
  if {$corner eq "tt"} {
    regexp {above [\d.]+ ns: \S+ (\d+)} $line -> over
    check {$over == 0} "clock pins above 150 ps of slew at tt: $over"
  }
}

puts "\n$failures failed"
exit [expr {$failures > 0}]
