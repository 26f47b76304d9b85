source flow/lib/open.tcl

set out $env(OUT)
set spef $env(SPEF)
set view ${design}_[string tolower $corner]

# With several corners loaded every view would take the slow corner's clock to output.
if {[llength $corners] != 1} { error "timing model: one corner a session, not $corners" }

read_db $build/6_final.odb

# The model is timed without the ports' driving cells, which would count into every arc.
set source [open $sdc_func]
set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
close $source
if {[regexp -line {^\s*set_driving_cell} $text]} { error "timing model: a set_driving_cell line is left in $sdc_func" }
set copy [open $out/$view.sdc w]
puts $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $out/$view.sdc
source $kit_rc
read_spef $spef

# Every driver with a load must have its parasitics. Unused outputs, such as the carry outputs
# of adders that nothing reads, have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unused 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "timing model: $name in the annotation report is neither a pin nor a port" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        error "timing model: the net of $name has loads and no parasitics in $spef"
    }
    incr unused
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] || $listed != $unused} {
    error "timing model: the annotation report lists [expr {[info exists listed] ? $listed : "no count of"}] drivers, $unused read"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
    error "timing model: drivers with part of their parasitics in $spef: [string trim $annotation]"
}
puts "timing model: every loaded net annotated from $spef, $unused drivers without loads left out"

write_timing_model -library_name $view -cell_name $design $out/$view.lib
puts "timing model: $out/$view.lib from $build/6_final.odb, $spef and $sdc_func at $corner"
