# base revision of the top
include = ["signoff/adccal.limits.toml", "signoff/adccal.common.toml", "signoff/adccal.1125.toml"]
design = "design.json"

[files]
synth = "build/adccal/1_synth.v"
def = "build/adccal/6_final.def"
gds = "build/adccal/6_final.gds"
