# 1.2 GHz grade of the top, built from the ECO revision's sources
include = ["signoff/adccal_1200.limits.toml", "signoff/adccal.common.toml", "signoff/windows/adccal_1200.$workload.toml"]
design = "build/grade_1200/design.json"

# the layout judged and the 1.125 GHz top it is held to; CI sets both to placed layouts
[vars]
# the power window: the workload run from its first beat to its last, or the gaps run with -D workload=gaps
workload = "workload"
layout = "build/adccal_1200/6_final.def"
start = "build/adccal/6_final.def"

[files]
synth = "build/adccal_1200/1_synth.v"
def = "$layout"
gds = "build/adccal_1200/6_final.gds"

[[macro]]
name = "adccal_tile"
lef = "build/adccal_tile_1200/adccal_tile.lef"
gds = "build/adccal_tile_1200/6_final.gds"
lib = { slow = "build/adccal_tile_1200/adccal_tile_ss.lib", typical = "build/adccal_tile_1200/adccal_tile_tt.lib", fast = "build/adccal_tile_1200/adccal_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/grade_1200.sdc", "constraints/adccal.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200.sdc", "constraints/adccal.shift.sdc"]

# The grade takes the 1.125 GHz grade's place in the chip: its ports, their pins and their
# order along each edge, and the outline stay those of the 1.125 GHz routed top. Both are held
# to release 1.4's by the layout digest (make layout-digest).
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for the 1.125 GHz grade in the same slot"
