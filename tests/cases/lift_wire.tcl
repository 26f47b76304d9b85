# tclsh tests/cases/lift_wire.tcl DEF LAYER COPY
# Writes a copy of a routed DEF whose first routed signal wire is moved to LAYER, above the
# layers that the specification allows, for the routed layout check to fail on.
lassign $argv def layer copy

set file [open $def]
set text [read $file]
close $file

set nets [string first "\nNETS " $text]
if {$nets < 0} { error "no NETS section in $def" }
set tail [string range $text $nets end]
if {![regsub {\+ ROUTED M[1-6] } $tail "+ ROUTED $layer " tail]} { error "no routed signal wire in $def" }

set file [open $copy w]
puts -nonewline $file "[string range $text 0 [expr {$nets - 1}]]$tail"
close $file
puts "$copy: first routed signal wire moved to $layer"
