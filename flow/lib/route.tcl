source flow/lib/open.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_report_file $build/reports/5_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_grt_first

# the design's own repair, which both grades share
source flow/$design/eco.tcl

# leakage recovery, keeping leakage_margin of setup slack
estimate_parasitics -global_routing
source flow/lib/leakage.tcl

estimate_parasitics -global_routing
report_stage 5_grt
save_stage 5_grt
