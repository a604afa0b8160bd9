set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out build/puffin_tof_ihp

# CELL VIEWS AND NETLIST
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/1_synth.v
link_design puffin_tof
read_sdc constraints/puffin_tof_ihp_func.sdc

# WIRE LOAD
# The Liberty's area table would pick 200k, whose 1.6 fF per um is nine times
# the signal-wire capacitance that ORFS uses for this kit (0.17 fF/um). 30k is
# the largest model within twice that (0.3 fF/um), with 18 um of wire for one
# load and 105 um for five. Clocks are ideal.
set_wire_load_model -name 30k

# REPORTS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "setup WNS %.3f ns, TNS %.3f ns at slow_1p08V_125C" $wns $tns]

set constrained [check_setup -verbose -unconstrained_endpoints]
puts "unconstrained endpoints: [expr {$constrained ? {none} : {see above}}]"

if {$wns < 0.0 || !$constrained} {
  puts "IHP STA FAIL"
  exit 1
}
puts "IHP STA PASS"
