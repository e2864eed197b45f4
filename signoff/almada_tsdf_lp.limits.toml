# Almada-TSDF limits, low-power derivative

kind = "block"
kit = "ihp-sg13g2"

# Planned size, as a ceiling of twice the estimate of 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Register clock, divided by two outside the block
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Point ports, abutting the stream hub
[[timing.port]]
name = "pt*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

# Brick port, abutting the stream hub
[[timing.port]]
name = "brk_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 10

# AXI4-Lite, from the bridge across the die
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_2"
load_ff = 30

# Clock pins
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

# Every other port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Spread-scene throughput, lower camera, points per 1000 cycles
[[goal]]
figure = "bench_points_per_kcycle"
min = 500

# Repeated updates of one voxel per 1000 cycles
[[goal]]
figure = "bench_repeat_updates_per_kcycle"
min = 500

# Outline of the derivative at 52% starting utilization, fixed at its RTL freeze
# Die 2606.88 x 1629.18 um, 1.6:1, long edge north
[[goal]]
figure = "die_area_um2"
max = 4247100

# Power at the typical corner on the spread-scene workload
# 20% below release 1.2's revision A (91.86 mW)
[[goal]]
figure = "power_mw"
max = 73.5
