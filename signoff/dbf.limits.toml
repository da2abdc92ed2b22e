# Aweigh-DBF beamformer block: the specification's limits.
# Budgets are by interface and mode. The ECO revision (dbf_eco) includes this
# file unchanged and adds its own element and beam budgets, which tighten the
# catch-all port entry below.

kind = "block"
kit = "ihp-sg13g2"

# Planned size for the size check: twice the estimate of 31,000 standard
# cells, because synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# Scan ports, south edge: 40% of each mode's period. They stand ahead of the
# catch-all below, so they bind first.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every other port: the element input (west) and beam output (east) budget,
# both ways across each handshake, with the driver and load of every port.
# A named entry after this one only tightens it, so a revision's own budgets
# for elem_* and beam_* bind in its own configuration.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.86]
output_ns = [0.0, 2.86]
driver = "sg13g2_buf_4"
load_ff = 15

# DAC bus: dac_in on the east edge, dac_out on the west edge
[[timing.port]]
name = ["dac_*"]
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]

# Throughput: cycles from a block's last input beat to its last beam sample.
# Trial synthesis set the lane count to two. Four lanes take at most 3,750
# cycles; two lanes add 2,048 beamforming cycles (256 snapshots at 16 instead
# of 8) and 576 covariance cycles (36 terms over 64 snapshots on 2 lanes
# instead of 4), so the supported sample rate is 140 MHz x 256 / 6,374.
[[goal]]
figure = "bench_block_cycles"
max = 6374

# Solver: cycles from a block's last training snapshot to its weight swap
[[goal]]
figure = "bench_solver_cycles"
max = 1100
