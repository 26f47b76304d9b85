# tclsh tests/cases/cut_accumulator_loop.tcl NETLIST ACCUMULATOR COPY
# Writes a copy of the tile netlist in which the outputs of every register of one
# accumulator (such as slice_array[3].u_slice.u_sum1) drive nothing, so that it has no
# feedback path, in every tile, for the loop report to fail on.
lassign $argv netlist accumulator copy

set file [open $netlist]
set lines [split [read $file] "\n"]
close $file

set prefix "\\$accumulator.accumulator\["
set inside 0
set cut 0
set out {}
foreach line $lines {
    if {[string first " $prefix" $line] >= 0 && [regexp {^\s*\S+\s+\\} $line]} { set inside 1 }
    if {$inside} {
        incr cut [regsub {\.QN\([^)]*\)} $line {.QN()} line]
        if {[string match {*;} [string trimright $line]]} { set inside 0 }
    }
    lappend out $line
}
if {!$cut} { error "no register of $accumulator in $netlist" }

set file [open $copy w]
puts -nonewline $file [join $out "\n"]
close $file
puts "$copy: outputs of $cut registers of $accumulator cut"
