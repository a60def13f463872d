# dir_bank_1ghz: the bank partition of the 1 GHz speed grade, placed four times at the top
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the 24,000 cells planned per bank

[limits]
ir_drop_pct = 1.0              # the bank's share of the 3% per rail; the top keeps 2.0

[routing]
top_layer = "M5"               # banks route to M5, the top routes over them on M6 and M7

[power]
# SRAM power taken for IR drop, each macro active every cycle: the 800 MHz
# figures (2 mW and 0.5 mW) scaled to 1 GHz
macro_mw = { fakeram_256x64 = 2.5, fakeram7_64x28 = 0.625 }

# Clocks: functional mode at 1 GHz, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline: the same as the 800 MHz bank, about 18,000 um2 at the starting utilization of 54%
[[goal]]
figure = "die_area_um2"
max = 18600
