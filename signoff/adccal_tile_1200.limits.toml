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

# 1.2 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the tile of the 1.125 GHz grade, 72.306 x 72.360 um, so the top's floorplan holds
[[goal]]
figure = "die_area_um2"
max = 5240

[[goal]]
figure = "die_width_um"
max = 72.31

[[goal]]
figure = "die_height_um"
max = 72.37
