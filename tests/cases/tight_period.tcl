# tclsh tests/cases/tight_period.tcl SDC PERIOD COPY
# Writes a copy of the constraints with the core clock period set to PERIOD (ps), for the
# flat timing and the loop report to fail on.
lassign $argv sdc period copy

set file [open $sdc]
set text [read $file]
close $file

if {![regsub {(create_clock -name clk -period )[0-9.]+} $text "\\1$period" text]} {
    error "no core clock in $sdc"
}

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "$copy: clk period $period ps"
