# 1.125 GHz grade of the top, built from the ECO revision's sources
include = ["signoff/adccal.limits.toml", "signoff/adccal.common.toml", "signoff/windows/adccal.$workload.toml"]
design = "build/eco/design.json"

[vars]
# the power window: the workload run from its first beat to its last, or the gaps run with -D workload=gaps
workload = "workload"

[files]
synth = "build/adccal/1_synth.v"
def = "build/adccal/6_final.def"
gds = "build/adccal/6_final.gds"

[[macro]]
name = "adccal_tile"
lef = "build/adccal_tile/adccal_tile.lef"
gds = "build/adccal_tile/6_final.gds"
lib = { slow = "build/adccal_tile/adccal_tile_ss.lib", typical = "build/adccal_tile/adccal_tile_tt.lib", fast = "build/adccal_tile/adccal_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/adccal.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adccal.shift.sdc"]
