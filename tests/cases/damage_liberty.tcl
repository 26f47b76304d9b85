# tclsh tests/cases/damage_liberty.tcl KIND LIBERTY PIN COPY
# Writes a copy of a timing view with the arcs of one pin changed: the clock-to-output tables
# of PIN times 1.5 (KIND output), or its setup constraints 100 ps later (KIND setup). Early and
# late arcs of the pin change alike.
lassign $argv kind source pin copy

set file [open $source]
set text [read $file]
close $file

# the end of the group whose opening brace is at start
proc group_end {text start} {
    set depth 0
    for {set i $start} {$i < [string length $text]} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $i } }
        }
    }
    error "unbalanced braces from $start"
}

if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} [string map {[ \\[ ] \\]} $pin]] $text match]} {
    error "no pin $pin in $source"
}
set pin_start [lindex $match 1]
set pin_end [group_end $text $pin_start]
set body [string range $text $pin_start $pin_end]

switch $kind {
    output {
        set types {rising_edge falling_edge}
        set tables {cell_rise cell_fall}
        proc change {value} { format %.6g [expr {$value * 1.5}] }
    }
    setup {
        set types {setup_rising setup_falling}
        set tables {rise_constraint fall_constraint}
        proc change {value} { format %.6g [expr {$value + 100}] }
    }
    default { error "kind is output or setup" }
}

set changed 0
set offset 0
while {[regexp -indices -start $offset {timing\s*\(\s*\)\s*\{} $body match]} {
    set start [lindex $match 1]
    set end [group_end $body $start]
    set arc [string range $body $start $end]
    if {[regexp {timing_type\s*:\s*"?(\w+)"?} $arc -> type] && $type in $types} {
        foreach table $tables {
            set at [string first "$table\(" $arc]
            if {$at < 0} continue
            regexp -indices -start $at {values\s*\(([^)]*)\)} $arc -> numbers
            set old [string range $arc {*}$numbers]
            set new [subst -nobackslashes -novariables [regsub -all {\-?[0-9.]+([eE][-+]?[0-9]+)?} $old {[change \0]}]]
            set arc [string replace $arc {*}$numbers $new]
            incr changed
        }
        set body [string replace $body $start $end $arc]
        set end [expr {$start + [string length $arc] - 1}]
    }
    set offset [expr {$end + 1}]
}
if {!$changed} { error "pin $pin of $source has no $kind arc" }

set text [string replace $text $pin_start $pin_end $body]
file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "$copy: $changed $kind tables of $pin changed"
