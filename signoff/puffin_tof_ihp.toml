include = "signoff/puffin_tof_ihp.limits.toml"
design = "designs/puffin_tof_ihp.json"

# The reference is never placed. Its database holds the linked netlist alone,
# for the netlist checks, and -D database=PATH points a trial at another copy.
[vars]
database = "build/puffin_tof_ihp/1_synth.odb"

[files]
synth = "build/puffin_tof_ihp/1_synth.v"
odb = "$database"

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

# NETLIST STRUCTURE

[[allow]]
what = "constant_output"
names = ["trg_data[31]"]
reason = "Bit 31 of the trigger word is 0 by the interface specification (Trigger word)."

[[allow]]
what = "unread_input"
names = ["seed_data[44]", "seed_data[45]", "seed_data[46]", "seed_data[47]", "seed_data[48]", "seed_data[49]", "seed_data[50]", "seed_data[51]", "seed_data[52]", "seed_data[53]", "seed_data[54]", "seed_data[55]", "seed_data[56]", "seed_data[57]", "seed_data[58]", "seed_data[59]", "seed_data[60]", "seed_data[61]", "seed_data[62]", "seed_data[63]"]
reason = "Seed bits 63 to 44 are ignored by the interface specification (Track seeds)."

[[allow]]
what = "constant_output"
names = ["scan_out*"]
reason = "The reference netlist is never stitched, so scan_out keeps the RTL's tie to 0 (interface specification, Ports)."

[[allow]]
what = "unread_input"
names = ["scan_in*"]
reason = "The reference netlist is never stitched, so the chain inputs drive nothing, as in the RTL (interface specification, Ports)."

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
