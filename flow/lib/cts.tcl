source flow/lib/open.tcl

read_db $build/3_place.odb
read_constraints
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the design's own tree settings, which both grades share
source flow/$design/clock.tcl
if {$scan_restitch} { source flow/lib/scan_restitch.tcl }

# port delays now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_cts_built

repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts.skew.rpt
report_stage 4_cts
save_stage 4_cts
