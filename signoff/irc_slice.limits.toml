# irc_slice: one of the eight hardened slice partitions of irc_top
kind = "block"
kit = "asap7"
cells = 56000                  # twice the slice estimate of 28,000 cells

[limits]
ir_drop_pct = 1.0              # the slice's share of the 2.5% per-rail budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_256x32 = 0.8 }   # always active

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.143              # 875 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Outline frozen with the RTL: 107.568 x 114.480 um, sized at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 12314.0
max = 12314.8
