# PORTS COMPARED WITH THE MODEL
# {group direction clock ports}: a few single ports of each group, then the whole group
set port_groups {
  hit   in  clk      {hit0_data[0] hit1_valid hit3_data[7] hit*_data* hit*_valid}
  hit   out clk      {hit0_ready hit3_ready hit*_ready}
  seed  in  clk      {seed_data[0] seed_data[43] seed_valid seed_data*}
  seed  out clk      {seed_ready}
  evi   in  clk      {evi_data[0] evi_data[127] evi_side[7] evi_*}
  evo   out clk      {evo_data[0] evo_data[78] evo_side[7] evo_*}
  trg   out clk      {trg_data[0] trg_data[30] trg_valid trg_*}
  ring  in  ring_clk {ring_in_data[0] ring_in_valid ring_in_*}
  ring  out ring_clk {ring_out_data[7] ring_out_valid ring_out_*}
  scan  in  clk      {scan_in[0] scan_in[6]}
  scan  in  ring_clk {scan_in[7]}
  scan  out clk      {scan_out[0] scan_out[6]}
  scan  out ring_clk {scan_out[7]}
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc zero_port_delays {} {
  global port_groups
  foreach {group direction clock patterns} $port_groups {
    foreach pattern $patterns {
      set ports [get_ports $pattern]
      if {![llength $ports]} {
        error "no port matches $pattern"
      }
      if {$direction eq "in"} {
        set_input_delay 0 -clock $clock $ports
      } else {
        set_output_delay 0 -clock $clock $ports
      }
    }
  }
}

# Worst path of each check from or to a port pattern, with every port delay at 0, in the
# terms of the model: input setup and hold at the port against the clock pin, and the
# latest and earliest clock-to-output. The optional command gets each path end.
proc port_figures {direction pattern {inspect ""}} {
  set ports [get_ports $pattern]
  set figures {}
  foreach {check side} {setup max hold min} {
    if {$direction eq "in"} {
      set path_ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set path_ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $path_ends]} {
      dict set figures $check [list - -]
      continue
    }
    set path_end [lindex $path_ends 0]
    set arrival [$path_end data_arrival_time]
    if {$direction eq "out"} {
      set value $arrival
    } elseif {$side eq "max"} {
      set value [expr {$arrival - [$path_end target_clk_delay] + [$path_end margin]}]
    } else {
      set value [expr {[$path_end target_clk_delay] - $arrival + [$path_end margin]}]
    }
    set note -
    if {$inspect ne ""} {
      set note [$inspect $path_end]
    }
    dict set figures $check [list [ns $value] $note]
  }
  return $figures
}

proc measure_ports {{inspect ""}} {
  global port_groups
  zero_port_delays
  set rows {}
  foreach {group direction clock patterns} $port_groups {
    foreach pattern $patterns {
      lappend rows [list $group $direction $pattern [port_figures $direction $pattern $inspect]]
    }
  }
  return $rows
}
