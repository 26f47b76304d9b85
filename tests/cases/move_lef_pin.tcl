# tclsh tests/cases/move_lef_pin.tcl LEF PIN DX DY COPY
# Writes a copy of a LEF view with every shape of PIN moved by DX and DY (um).
lassign $argv source pin dx dy copy

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set inside 0
set moved 0
set out {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set inside [expr {$name eq $pin}] }
    if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}] $tail]
        incr moved
    }
    if {$inside && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set inside 0 }
    lappend out $line
}
if {!$moved} { error "no shape of pin $pin in $source" }

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file [join $out "\n"]
close $file
puts "$copy: $moved shapes of $pin moved by $dx, $dy um"
