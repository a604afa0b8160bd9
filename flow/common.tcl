set design puffin_tof
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set build_dir build/$design
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/logs

# CORNERS
define_corners ss ff
read_liberty -corner ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach view [glob build/views/*.lib] {
  read_liberty -corner ss $view
  read_liberty -corner ff $view
}

# DESIGN
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
  read_verilog $stage_input
  link_design $design
}

# CONSTRAINTS AND PARASITICS
# The flow SDC is the functional one with scan_en and test_mode left free, so repairs
# also see the shift and reset-bypass paths
tee -variable sdc_messages {read_sdc constraints/puffin_tof_flow.sdc}
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*not found} $sdc_messages]} {
  error "the SDC names an object that does not exist"
}
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
