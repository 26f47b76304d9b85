source flow/lib/open.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_func
source $kit_rc
set_dont_use $kit_dont_use

source flow/$level/floorplan.tcl
source flow/lib/scan_swap.tcl

report_stage 2_floorplan
save_stage 2_floorplan
