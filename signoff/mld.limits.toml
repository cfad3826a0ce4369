# mld: multilook detector and ground-range resampler slice, the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                 # twice the 50,000-cell estimate, a ceiling for synthesis

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signal routing on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 1.6     # each corner-turn bank (estimate)
macro_mw.fakeram7_256x32 = 0.8     # each spectrum line buffer (estimate)
macro_mw.fakeregfile_128x64 = 0.8  # look reorder buffer (estimate)
macro_mw.fakeram7_128x64 = 0.8     # resampler coefficients (estimate)

[timing]
max_delay_ns = 0.888889        # bound on every clk and pclk crossing: one core period

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889           # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB, 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.027]

# clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz shift on clk and pclk
uncertainty_ns = [0.010, 0.027]

# clock roots
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_L"   # the chip's clock spine

# Doppler stream from the abutting azimuth compressor
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# pixel stream to the output formatter, across a channel
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# APB and its interrupt, in the pclk domain
[[timing.port]]
name = ["p*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# reset and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# sustained line rate of the 128-line workload
[[goal]]
figure = "bench_line_cycles"
max = 272

# outline at 54% starting utilization and an aspect of 1.6, fixed at RTL freeze:
# die 217.296 x 138.240 um
[[goal]]
figure = "die_area_um2"
max = 30040
