# Growth-engine tile of the Hummingbird-UFD decoder pool: the specification's limits.
# The tile's port budgets belong to the implementation (signoff/ufd_tile.toml).
kind = "block"
kit = "asap7"
cells = 50000                      # twice the planned 25,000 instances

[limits]
ir_drop_pct = 0.6                  # tile share of 3% at 1.25x the workload: 0.75% at 1.25x is 0.6% at 1x

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks: the tile pin carries the core clock, or in shift its phase of the divided clock
[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 4.705
uncertainty_ns = [0.008, 0.1412]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["*"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.705
uncertainty_ns = [0.008, 0.1412]

# outline at RTL freeze: 2:1 at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 6406
