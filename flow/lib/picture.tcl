source flow/lib/kit.tcl
source flow/$env(LEVEL)/setup.tcl
set build $env(BUILD)

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $vts] { read_lef $lef }
foreach macro $macros { read_lef [kit_macro_lef $macro] }
foreach hard $hard_blocks { read_lef [block_dir $hard]/$hard.lef }
read_def [expr {[info exists env(DEF)] ? $env(DEF) : "$build/5_grt.def"}]

# The grid hides the cells, so the supplies are left out. Cells are drawn only where they
# span a few pixels, so the picture gets about 8 pixels per micron.
set plain [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set die [[ord::get_db_block] getDieArea]
set width [expr {min(4000, max(1400, round(8.0 * [$die dx] / [[ord::get_db_block] getDbUnitsPerMicron])))}]
save_image -width $width {*}$plain $build/layout.png
save_image -width 1000 {*}$plain $build/layout_small.png
if {[info exists env(LAYOUT_ONLY)]} { exit }

# congestion, from a quick global route of the saved placement
# The map is drawn from OpenROAD's own route with few rip-up rounds, which is more crowded
# than the flow's. The figures of record are in the flow's reports.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_iterations 3


gui::set_heatmap Routing rebuild
save_image -width $width {*}$plain -display_option {{Heat Maps/Routing Congestion} true} $build/congestion.png
