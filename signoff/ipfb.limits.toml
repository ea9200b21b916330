# Opunake-IPFB sign-off limits, from the specification.
kind = "block"
kit = "asap7"

# planned size 50,000 instances; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# static drop is judged with 1.5 mW taken by each SRAM
[power]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

# 156.25 MHz plus 100 ppm
[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 6.3994
uncertainty_ns = [0.01, 0.2]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.2]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# lane inputs, timed at the rx_clk pin
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.3, 2.9]
against = "pin"

# stream to the east neighbour
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]

# test interface in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: cycles per output frame pair at peak lane input
[[goal]]
figure = "bench_pair_cycles"
max = 3240

# outline at RTL freeze: 1.6:1 at 54% utilization of the final layout's cells, taps and macros
# (18,739 um2 in the first full pass), with room for about half a point of repair cells
[[goal]]
figure = "die_area_um2"
max = 36800
