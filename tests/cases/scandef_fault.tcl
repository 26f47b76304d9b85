# tclsh tests/cases/scandef_fault.tcl FAULT SCANDEF COPY
# Writes a copy of the chain definitions with one fault, for the scan shift check to fail on.
# The netlist stays as it is. FAULT is one of:
#   order   two neighbouring flops in the middle of chain 1 exchange their places in the list
#   length  the length of chain 1 is one flop longer than the chain
lassign $argv fault definitions copy

set file [open $definitions]
set lines [split [read $file] "\n"]
close $file

# lines of chain 1
set first [lsearch -exact $lines "chain 1"]
if {$first < 0} { error "no chain 1 in $definitions" }
set last [expr {$first + [lsearch -exact [lrange $lines $first end] "end"]}]
set flops [lsearch -all -regexp [lrange $lines $first $last] {^\s*flop }]
set flops [lmap index $flops { expr {$first + $index} }]

switch $fault {
    order {
        set middle [lindex $flops [expr {[llength $flops] / 2}]]
        set next [expr {$middle + 1}]
        lassign [regexp -all -inline {\S+} [lindex $lines $middle]] - position name polarity
        lassign [regexp -all -inline {\S+} [lindex $lines $next]] - next_position next_name next_polarity
        lset lines $middle "  flop $position $next_name $polarity"
        lset lines $next "  flop $next_position $name $next_polarity"
        puts "order: $name and $next_name of chain 1 exchanged, at $position and $next_position"
    }
    length {
        set index [lsearch -regexp [lrange $lines $first $last] {^\s*length }]
        if {$index < 0} { error "chain 1 has no length" }
        set index [expr {$first + $index}]
        set length [lindex [regexp -all -inline {\S+} [lindex $lines $index]] 1]
        lset lines $index "  length [expr {$length + 1}]"
        puts "length: chain 1 given [expr {$length + 1}] flops, not $length"
    }
    default { error "unknown fault $fault" }
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file [join $lines "\n"]
close $file
