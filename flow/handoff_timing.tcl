set design puffin_tof
set corner $::env(CORNER)
set build_dir build/$design
set handoff_dir $build_dir/handoff
set report_dir $build_dir/reports
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
file mkdir $handoff_dir $report_dir

# ONE CORNER
# Only this corner's Liberty is loaded. With several, the model of the fast corner would
# take the slow clock-to-output, which hides hold misses at the top.
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95 tt sky130_fd_sc_hd__tt_025C_1v80}
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/[dict get $libraries $corner].lib
foreach view [glob build/views/*.lib] {
  read_liberty -corner $corner $view
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set spef $build_dir/6_final_$corner.spef
if {![file exists $spef]} {
  error "no extracted parasitics $spef"
}

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The SPEF is read again after each SDC, because a load set after the parasitics is
# timed wrongly until they are read again
proc constrain {sdc {parasitics 1}} {
  global spef corner
  if {[catch {tee -quiet -variable messages [list read_sdc $sdc]} failure]} {
    puts $messages
    error "$sdc: $failure"
  }
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*not found} $messages]} {
    error "$sdc names an object that does not exist"
  }
  if {$parasitics} {
    read_spef -corner $corner $spef
  }
}

source flow/handoff_ports.tcl

proc on_sram {path_end} {
  set paths [list [$path_end path]]
  set clock_path [$path_end target_clk_path]
  if {$clock_path ne "NULL"} {
    lappend paths $clock_path
  }
  foreach path $paths {
    foreach pin [$path pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        return yes
      }
    }
  }
  return no
}

# MODELS, ONE PER MODE
# Each model is written from its mode's SDC without driving cells, which would otherwise
# count the clock port's driver into every arc. Models come first, because a driving cell
# once set stays for the session. Port delays count from the clock ports here, not from
# the mean arrival, which the model leaves to the chip: write_timing_model sets the port
# delays aside in any case.
foreach mode {func shift} {
  set text [slurp constraints/${design}_$mode.sdc]
  set text [regsub -all -line {^set_driving_cell .*$} $text {}]
  set replaced [regsub -all -line {^set (core|ring) \[at_mean_arrival (\w+)\]$} $text {set \1 {-clock \2}} text]
  if {$replaced != 2} {
    error "constraints/${design}_$mode.sdc: expected 2 port references to the mean clock arrival, found $replaced"
  }
  set channel [open $report_dir/handoff_model_${mode}_$corner.sdc w]
  puts $channel $text
  puts $channel "set_propagated_clock \[all_clocks\]"
  close $channel
  constrain $report_dir/handoff_model_${mode}_$corner.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name ${design}_${mode}_$corner -cell_name $design \
    $handoff_dir/${design}_${mode}_$corner.lib

  # Clock insertion delay to the registers, midway between early and late
  if {$mode eq "func"} {
    set channel [open $report_dir/handoff_clocks_$corner.txt w]
    puts $channel [format "%-9s %-6s %9s %9s %9s %9s" clock corner registers min mean max]
    foreach clock {clk ring_clk} {
      lassign [::clock_arrival::measure $clock] name pins means
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      puts $channel [format "%-9s %-6s %9d %9s %9s %9s" $clock $corner [llength $times] \
        [ns [tcl::mathfunc::min {*}$times]] [ns [dict get $means $corner]] [ns [tcl::mathfunc::max {*}$times]]]
    }
    close $channel
  }

  # The model carries no derate, so the block is measured with the SDC's derates and without
  set signoff [measure_ports on_sram]
  unset_timing_derate
  set plain [measure_ports]
  set channel [open $report_dir/handoff_ports_${mode}_$corner.txt w]
  puts $channel [format "%-5s %-4s %-20s %-5s %9s %9s %4s" group dir ports check derated plain sram]
  foreach row $signoff other $plain {
    lassign $row group direction pattern figures
    foreach check {setup hold} label [expr {$direction eq "in" ? {setup hold} : {max min}}] {
      lassign [dict get $figures $check] derated sram
      set value [lindex [dict get [lindex $other 3] $check] 0]
      puts $channel [format "%-5s %-4s %-20s %-5s %9s %9s %4s" $group $direction $pattern $label $derated $value $sram]
    }
  }
  close $channel
}

# HAND-OFF SDC
# The mode's SDC as read on the final layout, so that its port delays name the register
# that the mean clock arrival picked at this corner
foreach mode {func shift} {
  constrain constraints/${design}_$mode.sdc 0
  write_sdc -no_timestamp $handoff_dir/${design}_${mode}_$corner.sdc
}
