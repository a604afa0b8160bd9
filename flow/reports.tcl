proc plain_name {object} {
  return [regsub -all {\\} [$object getName] {}]
}

# Setup and hold at both corners, one line each, into the stage report and the log
proc report_corners {channel mode} {
  set summary {}
  foreach corner [sta::scenes] {
    set line [format "%-5s %s: setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %8.3f ns" $mode $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts $channel $line
    puts $line
    dict set summary $corner [list [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  return $summary
}

proc write_paths {file} {
  set channel [open $file w]
  close $channel
  foreach corner [sta::scenes] {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
  }
}

# CLOCK NETWORK
# Every pin from the clock ports down to the register and macro clock pins, found by
# walking the nets through buffers, inverters and clock gates.
proc clock_network_pins {} {
  set block [ord::get_db_block]
  set pins {}
  set nets {}
  foreach port {clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [plain_name $inst]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]]
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|sdlclkp|dlclkp)_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins [list [plain_name $inst]/[[$output getMTerm] getName] $master]
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Late arrival of the rising clock edge at a pin, in ns; empty where none arrives
proc clock_arrival {name corner {clock {\S+}}} {
  set pin [sta::find_pin $name]
  set arrival ""
  if {$pin eq "NULL"} {
    return $arrival
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
    }
  }
  $paths finish
  return $arrival
}

# Insertion delay and spread over the register clock pins of each clock
proc report_clock_arrivals {channel} {
  sta::worst_slack -max
  set block [ord::get_db_block]
  foreach corner [sta::scenes] {
    set times {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {dlclkp} [$master getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
        foreach clock {clk ring_clk} {
          set time [clock_arrival $pin $corner $clock]
          if {$time ne ""} {
            dict lappend times $clock $time
          }
        }
      }
    }
    dict for {clock values} $times {
      set values [lsort -real $values]
      set count [llength $values]
      set line [format "%-8s %s: %5d registers, insertion delay min %.3f mean %.3f max %.3f ns, 10-90%% %.3f to %.3f ns, spread %.3f ns" \
        $clock $corner $count [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values end] \
        [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count * 9 / 10}]] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
      puts $channel $line
      puts $line
    }
  }
}

# Clock-pin slew at each corner. The file lists every pin, the log the worst of
# each corner and the pins above the limit.
proc report_clock_slew {file limit_ns} {
  sta::worst_slack -max
  set corners [sta::scenes]
  set channel [open $file w]
  puts $channel [format "%-70s %-32s %s" pin cell [join [lmap corner $corners {format "%8s" "$corner (ns)"}]]]
  set worst {}
  set over {}
  foreach corner $corners {
    dict set worst $corner 0.0
    dict set over $corner 0
  }
  set pins [clock_network_pins]
  foreach entry $pins {
    lassign $entry name master
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      continue
    }
    set values {}
    foreach corner $corners {
      set scenes [list [sta::find_scene $corner]]
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach rise_fall {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $rise_fall $scenes max 0 4])}]
        }
      }
      lappend values [format "%8.3f" $slew]
      if {$slew > [dict get $worst $corner]} {
        dict set worst $corner $slew
      }
      if {$slew > $limit_ns} {
        dict incr over $corner
      }
    }
    puts $channel [format "%-70s %-32s %s" $name $master [join $values]]
  }
  close $channel
  set line [format "clock network pins: %d, worst slew %s, above %.3f ns: %s" [llength $pins] \
    [join [lmap corner $corners {format "%s %.3f ns" $corner [dict get $worst $corner]}] ", "] $limit_ns \
    [join [lmap corner $corners {format "%s %d" $corner [dict get $over $corner]}] ", "]]
  puts $line
  return $line
}
