# dir_top_1ghz: the top of the 1 GHz speed grade, on four dir_bank_1ghz partitions
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the 17,000 cells planned for the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each bank keeps 1.0

[routing]
top_layer = "M7"               # signals to M7, over the banks on M6 and M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
# SRAM power taken for IR drop, each macro active every cycle: the 800 MHz
# figure (2 mW) scaled to 1 GHz
macro_mw = { fakeram7_64x256 = 2.5 }

# Clocks: functional mode, core 1 GHz and register ring 100 MHz, asynchronous
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Scan shift, both clocks at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port delays stay those of the 800 MHz part: they are the neighbours' logic
# and the wires to them, which the faster core clock does not shorten

# Tracker channel, west edge, adjacent block
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memory channel, east edge, controller across the tile
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Register ring, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets, scan and test ports in functional mode, 500 ps as at 800 MHz
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: accepted requests per 1,000 cycles of the sustained workload, a request offered every cycle
[[goal]]
figure = "bench_accepted_per_kcycle"
min = 1000

# Hit latency in cycles, request accepted to response valid, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# Outline: the same die as the 800 MHz part, a rectangle about 1.6:1, long west to east
[[goal]]
figure = "die_area_um2"
max = 94000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.5
max = 1.7
