# Puffin-TOF trigger core, IHP SG13G2 reference netlist: the specification's targets.
kind = "block"
kit = "ihp-sg13g2"
cells = 72000                  # ceiling: twice the planned 36,000 standard cells

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.475             # 80.16 MHz, twice the bunch clock
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0              # 10 MHz register ring, asynchronous to clk
uncertainty_ns = [0.05, 0.37]

# PORT BUDGETS, functional mode

[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["seed_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["evi_*"]
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = ["evo_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["trg_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
