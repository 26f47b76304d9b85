source flow/lib/kit.tcl
source flow/$env(LEVEL)/setup.tcl
set build $env(BUILD)

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $vts] { read_lef $lef }
foreach macro $macros { read_lef [kit_macro_lef $macro] }
foreach hard $hard_blocks { read_lef build/$hard/$hard.lef }
read_def [expr {[info exists env(DEF)] ? $env(DEF) : "$build/5_grt.def"}]

# congestion, from a global route of the saved placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion

# the grid hides the cells, so the supplies are left out
set plain [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 1400 {*}$plain $build/layout.png

gui::set_heatmap Routing rebuild
save_image -width 1400 {*}$plain -display_option {{Heat Maps/Routing Congestion} true} $build/congestion.png
