# tclsh tests/cases/drop_reset.tcl RTL COPY REGISTER
# Writes a copy of an RTL file without the first assignment to REGISTER, which is its reset
# value when the reset branch comes first, as in every reset block of the design.
lassign $argv source copy register

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set line [lsearch -regexp $lines "^\\s*$register\\s*<=.*;"]
if {$line < 0} { error "no assignment to $register in $source" }
puts "dropped from $source line [expr {$line + 1}]: [string trim [lindex $lines $line]]"
set lines [lreplace $lines $line $line]

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file [join $lines "\n"]
close $file
