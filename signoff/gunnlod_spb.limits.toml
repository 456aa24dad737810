# Gunnlod-SPB, the specification's limits for the flat hard macro.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Core clock, 120.24 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

# APB clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Cluster streams
[[timing.port]]
name = ["axial_*", "stereo_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Space points to the trigger formatter
[[timing.port]]
name = ["point_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# APB4
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM BIST and scan ports in functional mode
[[timing.port]]
name = ["bist_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at the block's edge
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained workload: points per 100 core cycles
[[goal]]
figure = "bench_point_rate_pct"
min = 99

# Stream of one-cluster modules: points per 100 core cycles
[[goal]]
figure = "bench_single_cluster_rate_pct"
min = 99

# Outline fixed at RTL freeze: 2343.36 x 1561.14 um, 3:2 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3658400

# Release 1.1 on: the block carries its own fill, since the chip's fill cannot enter its
# obstructions, and the kit's density rules are run on its GDS. TopMetal2 belongs to the chip.
[decks]
density = true
