yosys -import
package require json

set top puffin_tof
set out build/puffin_tof_ihp
file mkdir $out/reports

# CELL VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $cells
read_liberty -lib $sram

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# RTL
set channel [open designs/${top}_ihp.json r]
set files [dict get [json::json2dict [read $channel]] files]
close $channel
read_slang --threads 4 --keep-hierarchy --ignore-assertions --top $top {*}$files
hierarchy -check -top $top

# COARSE AND FINE
# As for sky130: the hierarchy stays until the flip-flops are mapped, so equal
# registers of different stations and fit lanes are never merged, and
# arithmetic is left as gates for the delay mapping below.
synth -top $top -noabc
opt -purge

# Registers take the names of the signals they hold
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLIP-FLOPS
dfflibmap -liberty $cells {*}$dont_use
opt

# LOGIC
# The stock ABC script gives slow logic on this kit, so the flat netlist is
# mapped for delay (map with area recovery), then sized and buffered.
flatten
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6"
close $channel
abc -liberty $cells {*}$dont_use -constr $constraints \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_4 A X
check -assert -mapped

# REPORTS
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat -liberty $cells -liberty $sram
tee -q -a $out/reports/synth_stat.txt log "Buffers and ties aside:"
tee -a $out/reports/synth_stat.txt stat -liberty $cells -liberty $sram \
    t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d

write_verilog -noattr -noexpr -nohex -nodec $out/1_yosys.v
