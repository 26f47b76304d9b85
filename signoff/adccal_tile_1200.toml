# 1.2 GHz grade of the tile, the base tile's sources
include = ["signoff/adccal_tile_1200.limits.toml", "signoff/windows/adccal_tile_1200.$workload.toml"]
design = "build/grade_1200/adccal_tile.json"

[vars]
# the power window: the workload run from its first beat to its last, or the gaps run with -D workload=gaps
workload = "workload"

[files]
synth = "build/adccal_tile_1200/1_synth.v"
def = "build/adccal_tile_1200/6_final.def"
gds = "build/adccal_tile_1200/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200.sdc", "constraints/adccal_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200.sdc", "constraints/adccal_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

# The tile's port budgets are its own: the top keeps 565 ps of each core cycle and 7 ns of
# each shift cycle outside every pin register. The least delays are what the routed top
# delivers at FF, less 10 ps, as the tile's constraints give them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.565]
output_ns = [0.016, 0.565]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 7.0]
output_ns = [0.016, 7.0]

# tighter groups of the func mode
[[timing.port]]
name = "beat_valid"
modes = ["func"]
input_ns = [0.023, 0.565]
[[timing.port]]
name = "beat_restart"
modes = ["func"]
input_ns = [0.023, 0.565]
[[timing.port]]
name = "beat_close"
modes = ["func"]
input_ns = [0.023, 0.565]

[[timing.port]]
name = "beat_sample*"
modes = ["func"]
input_ns = [0.020, 0.565]

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.021, 0.565]
output_ns = [-0.009, 0.565]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.016, 0.565]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
