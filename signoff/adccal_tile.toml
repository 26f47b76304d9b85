include = "signoff/adccal_tile.limits.toml"
design = "designs/adccal_tile.json"

[files]
synth = "build/adccal_tile/1_synth.v"
def = "build/adccal_tile/6_final.def"
gds = "build/adccal_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adccal_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adccal_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

# The tile's port budgets are its own: the top keeps 620 ps of each core cycle and 7 ns of
# each shift cycle outside every pin register.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
