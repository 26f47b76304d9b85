source flow/lib/open.tcl

read_verilog $build/1_synth.v
link_design $design
read_constraints
source $kit_rc
set_dont_use $kit_dont_use

# the design's own floorplan, which both grades share
source flow/$design/floorplan.tcl
source flow/lib/scan_swap.tcl
source flow/lib/spares.tcl

# nets that the level keeps free of buffers, marked once the swap has rewired the flops
if {[info exists unbuffered_nets]} {
    set_dont_touch [get_nets $unbuffered_nets]
    puts "floorplan: [llength $unbuffered_nets] nets kept free of buffers"
}

report_stage 2_floorplan
save_stage 2_floorplan
