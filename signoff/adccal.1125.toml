# The 1.125 GHz grade's tile and modes, shared by the base and ECO revisions of its top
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
