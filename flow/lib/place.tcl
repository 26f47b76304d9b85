source flow/lib/open.tcl

read_db $build/2_floorplan.odb
read_sdc $sdc_func
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chains
global_placement -density $place_density
source flow/lib/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage 3_global_place
save_stage 3_global_place

# electrical repair, scan_en tree included
repair_design
repair_tie_fanout -separation 1 [lindex $kit_tie_cells 0]/[lindex $kit_tie_cells 1]
repair_tie_fanout -separation 1 [lindex $kit_tie_cells 2]/[lindex $kit_tie_cells 3]

# legal placement
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
