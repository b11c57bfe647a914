# Colesberg-SPC six-engine derivative (spc6): the specification's limits
kind = "block"
kit = "asap7"

# planned size, as a ceiling: twice the 99,000-cell estimate after synthesis at six engines
cells = 198000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# allowances for the abstract memories in the IR analysis
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 0.5
macro_mw.fakeram_256x64 = 0.2

# Gray pointer buses: 600 ps per bit, so no crossing bound is longer
[timing]
max_delay_ns = 0.6

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 3.1996
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "lane_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# lanes, against the lane clock edge at the pin
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [0.25, 1.4]
against = "pin"

# samples to the channel filters
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
output_ns = [0.0, 0.3]

# APB3 register bus
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports in functional mode, as a share of the chain's clock
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: four paths at 245.76 MS/s
[[goal]]
figure = "bench_output_msps"
min = 983.0

# outline frozen at 63% utilization in a 2:1 die, 279.72 x 139.86 um
[[goal]]
figure = "die_area_um2"
min = 39060.0
max = 39122.0
