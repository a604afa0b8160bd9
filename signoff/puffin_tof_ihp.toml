include = "signoff/puffin_tof_ihp.limits.toml"
design = "designs/puffin_tof_ihp.json"

[files]
synth = "build/puffin_tof_ihp/1_synth.v"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/puffin_tof_ihp_func.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# PORTS

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg"]
reason = "The ring request enters the core clock domain through the two-flop synchronizer of the ring port."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_port.acknowledge_reg"]
reason = "The acknowledge returns to the ring clock domain through the two-flop synchronizer of the ring node."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write_reg", "u_ring_node.request_address*", "u_ring_node.request_data*"]
reason = "The ring node holds direction, address and write data from before its request rises until the acknowledge, and the ring port takes them only when its synchronized request rises."

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.response_data*"]
reason = "The core holds the read data from before its acknowledge rises until the next read, and the ring node takes it only while its synchronized acknowledge is high."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "Each reset pin asserts asynchronously and is released through the two-flop reset synchronizer of its own clock domain."
