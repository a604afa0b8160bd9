set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out build/puffin_tof_ihp

# CELL VIEWS
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# NETLIST
# The reference is never placed, so the database holds the linked netlist alone
# and serves the netlist checks of the sign-off.
read_verilog $out/1_synth.v
link_design puffin_tof
write_db $out/1_synth.odb
