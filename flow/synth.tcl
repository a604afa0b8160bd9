yosys -import
package require json

set top puffin_tof
set out build/puffin_tof
file mkdir $out/reports

# CELL VIEWS
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty -lib $cells
read_liberty -lib $sram

set dont_use {}
foreach pattern {*__probe_p_* *__probec_p_* *__lpflow_*} {
    lappend dont_use -dont_use $pattern
}

# RTL
set channel [open designs/$top.json r]
set files [dict get [json::json2dict [read $channel]] files]
close $channel
read_slang --threads 4 --keep-hierarchy --ignore-assertions --top $top {*}$files
hierarchy -check -top $top

# COARSE AND FINE
# The hierarchy stays until the flip-flops are mapped, so equal pipeline
# registers of different stations and fit lanes are never merged. There is no
# generic ABC pass and no mapping to the kit's full-adder cells, which turn
# adders into ripple chains too slow for 12.475 ns at the slow corner. The
# arithmetic stays as gates for the delay mapping below.
synth -top $top -noabc
opt -purge

# Registers take the names of the signals they hold
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLIP-FLOPS
# Enable flip-flops are left out because their scan twins (sedfxtp) cost twice
# the scan delay of a mux in front of a plain flip-flop.
dfflibmap -liberty $cells {*}$dont_use -dont_use *__edfxtp_* -dont_use *__edfxbp_*
opt

# LOGIC
# ABC maps the flat netlist for delay (map with area recovery), then sizes and
# buffers it. Flattening first lets constants and unused outputs cross the
# unit boundaries, and the mapped flip-flops can no longer merge.
flatten
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel
abc -liberty $cells {*}$dont_use -constr $constraints \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

# REPORTS
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat -liberty $cells -liberty $sram
tee -q -a $out/reports/synth_stat.txt log "Buffers and ties aside:"
tee -a $out/reports/synth_stat.txt stat -liberty $cells -liberty $sram \
    t:* t:sky130_fd_sc_hd__*buf_* %d t:sky130_fd_sc_hd__conb_1 %d

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
