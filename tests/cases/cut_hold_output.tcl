# DATABASE=ODB OUT=ODB [HOLD_PATTERN=P] $(LAYOUT) LOG tests/cases/cut_hold_output.tcl
# Writes a copy of a routed database in which the first hold cell, by name, drives nothing,
# for the hold census to fail on.
read_db $env(DATABASE)
set pattern [expr {[info exists env(HOLD_PATTERN)] ? $env(HOLD_PATTERN) : "hold*"}]
set names [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] { expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]} }]]
if {![llength $names]} { error "no instance of $env(DATABASE) matches $pattern" }

set inst [[ord::get_db_block] findInst [lindex $names 0]]
set cut {}
foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend cut "[[$term getMTerm] getName] from [[$term getNet] getName]"
        $term disconnect
    }
}
if {![llength $cut]} { error "[$inst getName] has no connected output" }
file mkdir [file dirname $env(OUT)]
write_db $env(OUT)
puts "cut hold output: [$inst getName] [join $cut {, }], $env(OUT)"
