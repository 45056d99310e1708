# Norwood-PME derivative with 64 in-flight migrations: the specification's limits

kind = "block"
kit = "asap7"
cells = 134000                      # a ceiling: twice the derivative's estimated 67,000

# Setup at SS; hold at SS, TT and FF
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3                     # per rail

[timing]
max_delay_ns = 1.0                  # FIFO pointers and words, asynchronous inputs

# Clocks, functional mode
[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 0.83334
uncertainty_ns = [0.008, 0.025]
[[timing.clock]]
name = ["cclk"]
modes = ["func"]
period_ns = 1.66667
uncertainty_ns = [0.008, 0.050]
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Clock, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# Host requests, hclk, notch edges
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Tier ports, mclk, south edge
[[timing.port]]
name = ["near_*", "far_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]

# AXI4-Lite and scan ports, cclk, west edge
[[timing.port]]
name = ["axi_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Every port in scan shift, scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 3.0, fakeram_32x46 = 1.0, fakeregfile_64x64 = 1.0 }

# Lookup capacity: 76.8 GB/s is one lookup per mclk cycle
[[goal]]
figure = "bench_lookup_gbps"
min = 76.8

# Outline at RTL freeze: the 3:2 box whose L holds the frozen netlist at 52%
[[goal]]
figure = "die_area_um2"
max = 57000
