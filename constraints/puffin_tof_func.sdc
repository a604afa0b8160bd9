# CLOCKS
create_clock -name clk -period 12.475 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical Liberty view only, so their delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# MODE
# Functional operation: no scan shift, so every flip-flop takes its D input
set_case_analysis 0 [get_ports scan_en]

# Functional operation: the reset synchronizers drive the core and ring resets
set_case_analysis 0 [get_ports test_mode]

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The limit also binds the SRAM address and mask pins, in place of the 0.04 ns
# of their Liberty that no cell meets
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# HIT LANES
set hit_in [get_ports {hit*_data* hit*_valid}]
set_input_delay {*}$core -max 5.0 $hit_in
set_input_delay {*}$core -min 0.0 $hit_in
set_output_delay {*}$core -max 5.0 [get_ports hit*_ready]
set_output_delay {*}$core -min 0.0 [get_ports hit*_ready]

# SEEDS
set seed_in [get_ports {seed_data* seed_valid}]
set_input_delay {*}$core -max 6.8 $seed_in
set_input_delay {*}$core -min 0.0 $seed_in
set_output_delay {*}$core -max 6.8 [get_ports seed_ready]
set_output_delay {*}$core -min 0.0 [get_ports seed_ready]

# TRIGGER WORD
set_output_delay {*}$core -max 5.6 [get_ports trg_*]
set_output_delay {*}$core -min 0.0 [get_ports trg_*]

# EVENT BUS
set_input_delay {*}$core -max 6.2 [get_ports evi_*]
set_input_delay {*}$core -min 0.0 [get_ports evi_*]
set_output_delay {*}$core -max 5.6 [get_ports evo_*]
set_output_delay {*}$core -min 0.0 [get_ports evo_*]

# REGISTER RING
set_input_delay {*}$ring -max 40.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 40.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# SCAN PORTS
# Chains 0 to 6 are stitched on clk and chain 7 on ring_clk, so each scan port is
# timed against its own chain's clock. In functional operation the ports are
# static and keep 40% of the core period for the tester side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 5.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets assert asynchronously and are released through their own
# synchronizers. The assertion must reach the synchronizer flip-flops within
# one core cycle, and no hold check applies to an asynchronous input.
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSING
# clk and ring_clk are asynchronous. Every path between them is a request or
# acknowledge into a two-flop synchronizer, or an address, data or response
# word held stable from before its request or acknowledge rises. One core
# cycle keeps each word settled before the synchronized handshake uses it,
# and hold does not apply between unrelated clocks.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
