set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out build/views
file mkdir $out

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# LEF WITH GATE AREAS
# The LEF states no antenna values, so check_antennas would pass nets into the
# macro that break the rule in the GDS. Each input pin gets the gate area that
# lets the router repair them.
set lines {}
set inputs 0
foreach line [split [slurp $kit/lef/$macro.lef] \n] {
    lappend lines $line
    if {[regexp {^(\s*)DIRECTION INPUT ;\s*$} $line -> indent]} {
        lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
if {$inputs != 59} {
    error "$macro.lef: found $inputs input pins, expected 59"
}
spill $out/$macro.lef [join $lines \n]

# LIBERTY WITHOUT PIN SLEW LIMIT
# The address and mask pins carry a 0.04 ns max_transition that no cell meets
# at the slow corner, which stops repair_design. The SDC's max transition binds
# these pins in its place.
set lines {}
set removed 0
foreach line [split [slurp $kit/lib/${macro}_TT_1p8V_25C.lib] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $line]} {
        incr removed
        continue
    }
    lappend lines $line
}
if {$removed != 3} {
    error "${macro}_TT_1p8V_25C.lib: removed $removed pin slew limits, expected 3"
}
spill $out/$macro.lib [join $lines \n]

puts "views: $out/$macro.lef ($inputs input pins), $out/$macro.lib ($removed limits removed)"
