set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out build/puffin_tof_ihp
file mkdir $out/reports

# CELL VIEWS
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# NETLIST
read_verilog $out/1_yosys.v
link_design puffin_tof
read_sdc constraints/puffin_tof_ihp_func.sdc
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2
  */sg13g2_antennanp */sg13g2_fill_* */sg13g2_decap_*}]

# BUFFERS
# ABC buffers every net inside the logic to the Liberty's fanout limit of 8, which
# doubles the cell count, and leaves the nets into flip-flop pins (the resets and
# enables among them) unbuffered. Its buffers are removed and the resizer builds
# trees sized for the pin loads, since this netlist is never placed. Buffers
# that drive an output port stay, so that no two ports share a net.
set inner {}
foreach buffer [get_cells -filter "ref_name =~ sg13g2_buf_*" *] {
  if {[get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]] eq ""} {
    lappend inner $buffer
  }
}
remove_buffers {*}$inner
repair_design -pre_placement

# REPORT
set count(all) 0
set count(buffers) 0
set count(ties) 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  incr count(all)
  if {[string match sg13g2_buf_* $master]} {
    incr count(buffers)
  } elseif {[string match sg13g2_tie* $master]} {
    incr count(ties)
  }
}
set report [open $out/reports/repair_stat.txt w]
puts $report "cells $count(all)"
puts $report "buffers $count(buffers)"
puts $report "ties $count(ties)"
puts $report "cells without buffers and ties [expr {$count(all) - $count(buffers) - $count(ties)}]"
close $report

write_verilog $out/1_synth.v
