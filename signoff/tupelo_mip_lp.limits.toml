# Tupelo-MIP sign-off limits for the low-power derivative, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 is left to the chip

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 17.39                  # 57.5 MHz, synchronous 2:1 with core_clk
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# PORTS
[[timing.port]]
name = ["load_*", "req_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 3.5]              # abutting DVE transform block
output_ns = [0.0, 3.5]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 8.7]              # fabric master across the die
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["core_rst_n", "aresetn"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY, from the workload run of the bench
[[goal]]
figure = "bench_sample_rate_pct"   # accepted requests per cycle while a tile is resident
min = 100.0

[[goal]]
figure = "bench_stall_cycles"      # request stalls with a tile resident and the result port ready
max = 0

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "bench_load_stall_cycles" # load stalls at one tile every 288 cycles
max = 0

# OUTLINE, the compact derivative's: at most 3.0 mm2, 1.25:1, long edge at the bottom
[[goal]]
figure = "die_area_um2"
max = 3000000.0

# POWER on the sustained workload at the typical corner, about 5% below the
# compact derivative's 93.04 mW
[[goal]]
figure = "power_mw"
max = 88.0
