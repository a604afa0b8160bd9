set build_dir build/puffin_tof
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

proc plain_name {object} {
  return [regsub -all {\\} [$object getName] {}]
}

proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]
}

foreach file [list $build_dir/4_scan.odb $build_dir/reports/scan_chains.txt] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}
read_db $build_dir/4_scan.odb
set block [ord::get_db_block]

# CLOCKS
# Each clock pin is traced to its port through buffers, inverters and clock gates
proc clock_source {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list [plain_name $inst] 0]
    }
  }
  return [list [plain_name [lindex [$net getBTerms] 0]] [expr {$inversions % 2}]]
}

# Synchronizer first stages, by register or output name
proc first_stage {inst} {
  set names [list [plain_name $inst]]
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend names [plain_name [$output getNet]]
  }
  foreach name $names {
    if {[regexp {(^|\.)stage1_q(\[\d+\])?(_reg)?$} $name] && ![string match u_event_bus.* $name]} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  if {[first_stage $inst]} {
    lappend first_stages $inst
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# CHAINS
# From each scan input, every net must reach exactly one scan input, through
# buffers only, until it reaches the scan output of the same number
proc next_stops {net} {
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

set chain_count 0
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops {}
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set ending "no scan input"
  while {$net ne "NULL"} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set ending "[llength $stops] scan inputs after [llength $flops] flip-flops"
      break
    }
    set stop [lindex $stops 0]
    if {[string match *dbBTerm* $stop]} {
      set ending [$stop getName]
      break
    }
    set inst [$stop getInst]
    if {[lsearch -exact $flops $inst] >= 0} {
      set ending "a loop at [plain_name $inst]"
      break
    }
    lappend flops $inst
    dict lappend on_chain $inst $chain
    set output [$inst findITerm Q]
    set net [expr {[$output getNet] eq "NULL" ? "NULL" : [$output getNet]}]
  }
  set complete [expr {$ending eq "scan_out\[$chain\]"}]
  check {$complete} "chain $chain: scan_in\[$chain\] to $ending, [llength $flops] flip-flops"
  if {[llength $flops] == 0} {
    continue
  }

  set clocks {}
  set falling 0
  set seen_rising 0
  set edge_changes 0
  foreach inst $flops {
    set pin [$inst findITerm CLK]
    set inverted 0
    if {$pin eq "NULL"} {
      set pin [$inst findITerm CLK_N]
      set inverted 1
    }
    lassign [clock_source [$pin getNet]] port inversions
    lappend clocks $port
    if {$inverted != $inversions} {
      incr falling
      if {$seen_rising} {
        incr edge_changes
      }
    } else {
      set seen_rising 1
    }
  }
  set clocks [lsort -unique $clocks]
  set clock($chain) [join $clocks ,]
  check {[llength $clocks] == 1 && $clock($chain) in {clk ring_clk}} "chain $chain on one clock: $clock($chain)"
  check {$edge_changes == 0} "chain $chain: $falling falling-edge flip-flops, all at its head"

  set on_first 0
  foreach inst $flops {
    incr on_first [first_stage $inst]
  }
  check {$on_first == 0 && ![first_stage [lindex $flops end]]} \
    "chain $chain holds no synchronizer first stage ($on_first) and ends on [plain_name [lindex $flops end]]"
  if {$complete} {
    incr chain_count
    set length($chain) [llength $flops]
    set ends($chain) [list [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
  }
}
check {$chain_count == 8} "$chain_count complete chains (8)"

# LENGTHS
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {[info exists length($chain)] && $clock($chain) eq "clk"} {
    lappend core_lengths $length($chain)
  }
}
if {[llength $core_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  check {[llength $core_lengths] == 7 && $longest <= 1.1 * $shortest} \
    "[llength $core_lengths] clk chains of $shortest to $longest flip-flops (7, within 10 %)"
} else {
  check 0 "no complete clk chain"
}
set ring_chains [llength [lsearch -all [lmap chain [array names length] {set clock($chain)}] ring_clk]]
check {$ring_chains == 1} "ring_clk chains: $ring_chains (1)"

# COVERAGE
set missing 0
set repeated 0
foreach inst $scan_flops {
  if {![dict exists $on_chain $inst]} {
    incr missing
  } elseif {[llength [dict get $on_chain $inst]] > 1} {
    incr repeated
  }
}
check {$missing == 0 && $repeated == 0} \
  "[llength $scan_flops] scan flip-flops: $missing on no chain, $repeated on more than one"

# The first stages stay plain, and their outputs feed no chain
set scanned_first 0
set feeding 0
foreach inst $first_stages {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scanned_first
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [llength [next_stops $net]] > 0} {
    incr feeding
  }
}
check {[llength $first_stages] > 0 && $scanned_first == 0 && $feeding == 0} \
  "[llength $first_stages] synchronizer first stages: $scanned_first scan flip-flops, $feeding feeding a chain"

# SHIFT ENABLES
# Every scan enable and every clock gate's test enable is on scan_en or its buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
set wrong_enable 0
set enables 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    continue
  }
  incr enables
  set net [$enable getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable} {
    incr wrong_enable
  }
}
check {$wrong_enable == 0} "$enables scan and test enables, not on scan_en: $wrong_enable"

# CHAIN REPORT
# The flush bench takes its lengths from the report, so it must match the database
set mismatched 0
set listed 0
set channel [open $build_dir/reports/scan_chains.txt]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\d+\s+\d+\s+(\S+)\s+(\S+)$} $line -> chain name count first last]} {
    continue
  }
  incr listed
  if {![info exists length($chain)] || $length($chain) != $count || $clock($chain) ne $name ||
      $ends($chain) ne [list $first $last]} {
    puts "      report line differs: $line"
    incr mismatched
  }
}
close $channel
check {$listed == 8 && $mismatched == 0} "chain report: $listed chains listed, $mismatched differ from the database"

puts "\n$failures failed"
exit [expr {$failures > 0}]
