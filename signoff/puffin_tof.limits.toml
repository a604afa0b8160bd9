# Puffin-TOF trigger core on sky130: the specification's targets.
kind = "block"
kit = "sky130hd"
cells = 72000                  # ceiling: twice the planned 36,000 standard cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # power grid on met4 and met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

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

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz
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

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_seed_rate_pct"            # seeds accepted per bunch crossing, sustained workload
min = 100

[[goal]]
figure = "bench_max_seed_latency_cycles"  # seed to trigger word, no contention
max = 32

# OUTLINE, stated at RTL freeze: 3210 x 2140 um, 3:2, 45% starting utilization

[[goal]]
figure = "die_area_um2"
max = 6869400
