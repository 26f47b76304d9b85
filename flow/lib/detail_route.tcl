source flow/lib/open.tcl

read_db $build/5_hold.odb
set ::clock_tree_built 1
read_constraints
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# guides for the router, the same route as the hold stage's last
global_route

detailed_route -output_drc $build/reports/6_route.drc.rpt -verbose 1

save_stage 6_route
