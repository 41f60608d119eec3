# Benevento-DEMOD demodulator limits, 1.50 GHz speed grade
# (1.50 GBd; ADCs at 1.5 GS/s with 750 MHz DDR forwarded clocks; bus_clk and scan_clk as the 1.40 GHz grade)
kind = "block"
kit = "asap7"

# ceiling for the size check, twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# each SRAM at 4 mW when active
[power]
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram_256x64 = 4.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
# 1.50 GHz: 666.7 ps, taken down to the picosecond
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "adc_a_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "adc_b_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ADC lanes, center-aligned DDR at 1.5 Gb/s, valid 206 ps either side of each edge
# (the ADC's 127 ps of output uncertainty each side of a 667 ps bit, as at 1.4 Gb/s: 357 - 230)
[[timing.port]]
name = "adc_a_data*"
modes = ["func"]
input_ns = [0.206, 0.461]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "adc_b_data*"
modes = ["func"]
input_ns = [0.206, 0.461]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# packet-buffer memory bus
[[timing.port]]
name = "mbus_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# deframer and controller links, and every other port: the same delays as the 1.40 GHz grade
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# one symbol per core clock (1.50 GBd)
[[goal]]
figure = "bench_symbols_per_clock"
min = 1.0

# the same outline as the 1.40 GHz grade, fixed at RTL freeze: 62% starting utilization, 1.5:1,
# long side east-west (die 203.418 x 136.350 um)
[[goal]]
figure = "die_area_um2"
max = 27737
