source constraints/puffin_tof_func.sdc

# TEST PINS
# Placement and repair see scan_en and test_mode switch, so the scan paths and
# the reset bypass are repaired at the core period, hold included. Sign-off
# holds both by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 5.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
