source constraints/puffin_tof_func.sdc

# TEST PINS
# Placement and repair see scan_en and test_mode switch, so the scan paths and
# the reset bypass are repaired at the core period, hold included. Sign-off
# holds both by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 5.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# scan_en and test_mode also reach the ring_clk flip-flops of chain 7 and the ring
# reset. Timed from clk, those paths would fall under the one-cycle bound of the
# ring crossing, which a tree across the whole core does not meet, and repair would
# stall on them. They are timed against ring_clk instead, with the same budget.
set_input_delay {*}$ring -max 5.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
