# ECO revision of the top: the capture-done interrupt, made in metal on the base's routed top
include = ["signoff/adccal.limits.toml", "signoff/adccal.common.toml", "signoff/adccal.1125.toml"]
design = "build/eco/design.json"

[files]
synth = "build/adccal_eco/1_synth.v"
def = "build/adccal_eco/6_final.def"
gds = "build/adccal_eco/6_final.gds"

# Only spare cells are reconnected and only their nets are routed again, so every cell, fill
# included, stays as the base placed it.
[frozen]
start = "build/adccal/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change of the base's routed top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 26 nets whose pins the change moves, and no other
[[goal]]
figure = "nets_rerouted"
max = 26
