kind = "block"
kit = "asap7"
# twice the estimate of 17,000 cells of the top's own
cells = 34000

[limits]
# the rail's 3% is shared: 1% in the tile, 2% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the macros' allowance at 1.125 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 4.27
macro_mw.fakeram_256x64 = 2.67

# 1.2 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the neighbors' budgets of the 1.125 GHz grade, which do not shrink with the period
[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "trim_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.890]

# drive and load of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# one beat every cycle in the sustained workload
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# the outline of the 1.125 GHz grade, 448.52 x 179.82 um, so the grades are interchangeable
[[goal]]
figure = "die_area_um2"
max = 80700

[[goal]]
figure = "die_width_um"
max = 448.53

[[goal]]
figure = "die_height_um"
max = 179.83
