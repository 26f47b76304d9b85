# tclsh tests/cases/damage_layout.tcl LAYOUT COPY
# Writes a copy of the placed top's DEF with four floorplan faults, for the layout check to
# fail on:
#   outline   the die is a fifth wider, and the east pins move out to the new edge
#   pins      rst_n leaves the south edge for the middle of the west edge, on M4
#   macros    u_capture0.u_macro is turned R180
#   channels  u_tile2 moves 3.024 um east, which narrows the channel east of it and leaves
#             the blockage of the channel west of it short
lassign $argv layout copy

set file [open $layout]
set text [read $file]
close $file

proc replace_once {pattern replacement what} {
    if {[regsub -line $pattern $::text $replacement ::text] != 1} { error "no $what in $::layout" }
}

# outline
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> width height]} { error "no rectangular die in $layout" }
set wider [expr {round($width * 1.2 / 54) * 54}]
replace_once {^DIEAREA .*$} "DIEAREA ( 0 0 ) ( $wider $height ) ;" "die area"

set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} { error "no pins in $layout" }
set moved 0
set pins {}
foreach statement [split [string range $text $start $end] ";"] {
    set shape {LAYER \w+ \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)}
    if {[string match "*USE SIGNAL*" $statement] && [regexp $shape $statement -> right x y] && $x + $right == $width} {
        regsub {(\+ (?:FIXED|PLACED) \( )-?\d+} $statement "\\1[expr {$x + $wider - $width}]" statement
        incr moved
    }
    lappend pins $statement
}
if {!$moved} { error "no pin on the east edge of $layout" }
set text [string replace $text $start $end [join $pins ";"]]
puts [format "outline: die %.3f um wide, was %.3f, %d east pins moved with the edge" \
    [expr {$wider / 1000.0}] [expr {$width / 1000.0}] $moved]

# pin on the wrong edge
set middle [expr {$height / 2}]
set start [string first "\n    - rst_n + NET rst_n " $text]
set end [string first ";" $text $start]
if {$start < 0} { error "no pin rst_n in $layout" }
set statement [string range $text $start $end]
if {![regsub {\+ LAYER .*$} $statement "+ LAYER M4 ( -144 -12 ) ( 144 12 )\n        + FIXED ( 144 $middle ) N ;" statement]} {
    error "rst_n has no shape in $layout"
}
set text [string replace $text $start $end $statement]
puts [format "pins: rst_n on the west edge at y = %.3f um, on M4" [expr {$middle / 1000.0}]]

# rotated memory
replace_once {^(\s*- u_capture0\.u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) \w+ ;} {\1 S ;} "u_capture0.u_macro"
puts "macros: u_capture0.u_macro R180"

# tile moved into its channel
if {![regexp {\- u_tile2 adccal_tile \+ FIXED \( (\d+) (\d+) \)} $text -> x y]} { error "no u_tile2 in $layout" }
replace_once {^(\s*- u_tile2 adccal_tile \+ FIXED \( )\d+} "\\1[expr {$x + 3024}]" "u_tile2"
puts [format "channels: u_tile2 at x = %.3f um, was %.3f" [expr {($x + 3024) / 1000.0}] [expr {$x / 1000.0}]]

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
