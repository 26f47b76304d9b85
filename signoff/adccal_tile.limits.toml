kind = "block"
kit = "asap7"
# twice the estimate of 24,000 cells at L = 2
cells = 48000

[limits]
# the rail's 3% is shared: 1% in the tile, 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 72.306 x 72.360 um, 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5240
