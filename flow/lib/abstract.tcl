source flow/lib/open.tcl

# Views come from the latest layout of the level. Before the final route they serve only
# the top's floorplan and first placement.
set stage [expr {[file exists $build/6_final.odb] ? "6_final" : "5_grt"}]
read_db $build/$stage.odb

# The model is timed without the ports' driving cells, which would count into every arc.
set source [open $sdc_func]
set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
close $source
set copy [open $build/abstract.sdc w]
puts $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $build/abstract.sdc
source $kit_rc
estimate_parasitics -global_routing

# Each corner's view is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock to output.
set view ${design}_[string tolower $corner]
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $build/$design.lef }
write_timing_model -library_name $view $build/$view.lib
