# irc_top: the top level, holding eight irc_slice partitions
kind = "block"
kit = "asap7"
cells = 22000                  # twice the top's own estimate of 11,000 cells

[limits]
ir_drop_pct = 1.5              # the top's share of the 2.5% per-rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.143              # 875 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.075]

# Clocks in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Bins in from the FFT engine abutting on the west
[[timing.port]]
name = "bin_in_*"
modes = ["func"]
input_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"

# Bins out to the channel estimator east across a channel
[[timing.port]]
name = "bin_out_*"
modes = ["func"]
output_ns = [0.0, 0.570]
load_ff = 15

# AHB-Lite slave and status on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 1.100]
load_ff = 10

# Every port in scan shift, from the tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained rate of one bin every four core cycles
[[goal]]
figure = "bench_cycles_per_bin"
max = 4.0

# Fixed latency from input register to output register
[[goal]]
figure = "bench_latency_cycles"
max = 128

# Outline frozen with the RTL: 496.368 x 252.450 um, about 2:1
[[goal]]
figure = "die_area_um2"
min = 125307.5
max = 125308.7
