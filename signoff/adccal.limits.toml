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

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7776
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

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

# outline at RTL freeze: 448.52 x 179.82 um, from tiles at 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 80700
