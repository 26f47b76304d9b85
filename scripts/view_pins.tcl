lassign $argv level lef_file def_file tolerance report

set faults {}
proc fault {text} { lappend ::faults $text }

# a file that cannot be read leaves nothing to compare
set readable 1
proc unreadable {text} {
    fault $text
    set ::readable 0
}

proc numbers {words} {
    foreach word $words { if {![string is double -strict $word]} { return 0 } }
    return 1
}

# Each side gives its pins as name -> {direction use shapes}, each shape {layer x1 y1 x2 y2}
# in um from the block's lower left corner.
set lef_pins {}
set def_pins {}

# LEF
set macro ""
set size {}
if {![file exists $lef_file]} {
    unreadable "$lef_file not found"
} else {
    set source [open $lef_file]
    set lines [split [read $source] \n]
    close $source
    set origin {0 0}
    set pin ""
    set layer ""
    set in_obstruction 0
    set line_number 0
    foreach line $lines {
        incr line_number
        set words [regexp -all -inline {[^\s;]+} [regsub {#.*} $line ""]]
        if {![llength $words]} continue
        set key [lindex $words 0]
        if {$in_obstruction} {
            if {$words eq "END"} { set in_obstruction 0 }
            continue
        }
        if {$macro eq ""} {
            if {$key eq "MACRO"} { set macro [lindex $words 1] }
            continue
        }
        if {$pin eq ""} {
            switch $key {
                ORIGIN { set origin [lrange $words 1 2] }
                SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
                PIN {
                    set pin [lindex $words 1]
                    if {[dict exists $lef_pins $pin]} { fault "LEF gives pin $pin twice" }
                    dict set lef_pins $pin [dict create direction - use SIGNAL shapes {}]
                }
                OBS { set in_obstruction 1 }
                END { if {[lindex $words 1] eq $macro} break }
            }
            continue
        }
        switch $key {
            DIRECTION { dict set lef_pins $pin direction [lindex $words 1] }
            USE { dict set lef_pins $pin use [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                set corners [lrange $words 1 end]
                if {[lindex $corners 0] eq "MASK"} { set corners [lrange $corners 2 end] }
                if {[llength $corners] != 4 || ![numbers $corners]} {
                    fault "LEF line $line_number not understood: [string trim $line]"
                    continue
                }
                lassign $corners x1 y1 x2 y2
                lassign $origin dx dy
                set shapes [dict get $lef_pins $pin shapes]
                lappend shapes [list $layer [expr {min($x1, $x2) + $dx}] [expr {min($y1, $y2) + $dy}] \
                    [expr {max($x1, $x2) + $dx}] [expr {max($y1, $y2) + $dy}]]
                dict set lef_pins $pin shapes $shapes
            }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
            PORT - CLASS - SHAPE - MUSTJOIN - TAPERRULE - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY {}
            default {
                if {![string match ANTENNA* $key]} { fault "LEF line $line_number not understood: [string trim $line]" }
            }
        }
    }
    if {$macro eq ""} { unreadable "$lef_file has no MACRO" }
    if {$macro ne "" && $macro ne $level} { fault "LEF macro is $macro, not $level" }
    if {[llength $size] != 2 || ![numbers $size]} { unreadable "$lef_file gives no SIZE" }
}

# DEF, read up to the end of its pins
# A pin's shapes turn with its orientation about its own origin, which is then placed.
proc place {orientation x y} {
    switch $orientation {
        N { list $x $y }
        S { list [expr {-$x}] [expr {-$y}] }
        W { list [expr {-$y}] $x }
        E { list $y [expr {-$x}] }
        FN { list [expr {-$x}] $y }
        FS { list $x [expr {-$y}] }
        FW { list $y $x }
        FE { list [expr {-$y}] [expr {-$x}] }
        default { error "orientation $orientation" }
    }
}

proc def_pin {statement} {
    set words [regexp -all -inline {\S+} $statement]
    set name [lindex $words 1]
    set pin [dict create direction - use SIGNAL shapes {}]
    set ports {}
    set port {layers {} at {}}
    set new_port 0
    for {set i 2} {$i < [llength $words]} {incr i} {
        if {[lindex $words $i] ne "+"} continue
        set key [lindex $words [incr i]]
        switch $key {
            NET - SPECIAL {}
            DIRECTION { dict set pin direction [lindex $words [incr i]] }
            USE { dict set pin use [lindex $words [incr i]] }
            PORT {
                if {[llength [dict get $port layers]]} { lappend ports $port }
                set port {layers {} at {}}
            }
            LAYER {
                set layer [lindex $words [incr i]]
                while {[lindex $words $i+1] ne "("} {
                    # MASK, SPACING or DESIGNRULEWIDTH with its value
                    incr i 2
                    if {$i >= [llength $words]} { error "LAYER without a rectangle" }
                }
                set corners [lmap at {2 3 6 7} { lindex $words $i+$at }]
                if {![numbers $corners]} { error "LAYER $layer with corners $corners" }
                dict lappend port layers [list $layer {*}$corners]
                incr i 8
            }
            PLACED - FIXED - COVER {
                set at [lmap offset {2 3} { lindex $words $i+$offset }]
                set orientation [lindex $words $i+5]
                if {![numbers $at]} { error "$key at $at" }
                dict set port at [list {*}$at $orientation]
                incr i 5
            }
            default { error "+ $key is not read" }
        }
    }
    if {[llength [dict get $port layers]]} { lappend ports $port }
    set shapes {}
    foreach port $ports {
        if {![llength [dict get $port at]]} { error "a port is not placed" }
        lassign [dict get $port at] x y orientation
        foreach shape [dict get $port layers] {
            lassign $shape layer x1 y1 x2 y2
            lassign [place $orientation $x1 $y1] ax ay
            lassign [place $orientation $x2 $y2] bx by
            lappend shapes [list $layer [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
                [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
        }
    }
    dict set pin shapes $shapes
    list $name $pin
}

set die {}
if {![file exists $def_file]} {
    unreadable "$def_file not found"
} else {
    set source [open $def_file]
    set dbu ""
    set design ""
    set in_pins 0
    set statement ""
    set pins_read 0
    while {[gets $source line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {!$in_pins} {
            switch [lindex $words 0] {
                DESIGN { set design [lindex $words 1] }
                UNITS { set dbu [lindex $words 3] }
                DIEAREA {
                    set corners [regexp -all -inline {\-?\d+(?:\.\d+)?} $line]
                    if {[llength $corners] != 4} { unreadable "DEF DIEAREA is no rectangle: $line" }
                    set die $corners
                }
                PINS { set in_pins 1 }
            }
            continue
        }
        if {[lindex $words 0] eq "END" && [lindex $words 1] eq "PINS"} {
            set pins_read 1
            break
        }
        append statement " $line"
        if {![string match {*;} [string trimright $line]]} continue
        if {[catch {def_pin [string trimright [string trim $statement] ";"]} result]} {
            fault "DEF pin not understood ($result): [string range [string trim $statement] 0 120]"
        } else {
            lassign $result name pin
            if {[dict exists $def_pins $name]} { fault "DEF gives pin $name twice" }
            dict set def_pins $name $pin
        }
        set statement ""
    }
    close $source
    if {$design ne $level} { fault "DEF design is '$design', not $level" }
    if {![string is double -strict $dbu] || $dbu <= 0} { unreadable "DEF gives no UNITS DISTANCE MICRONS" }
    if {!$pins_read} { unreadable "DEF has no complete PINS section" }
    if {[llength $die] != 4} { unreadable "DEF gives no DIEAREA" }
}

# DEF in um from the die's lower left corner
if {$readable} {
    lassign $die die_x1 die_y1 die_x2 die_y2
    set left [expr {min($die_x1, $die_x2)}]
    set bottom [expr {min($die_y1, $die_y2)}]
    set die_size [list [expr {abs($die_x2 - $die_x1) / double($dbu)}] [expr {abs($die_y2 - $die_y1) / double($dbu)}]]
    dict for {name pin} $def_pins {
        dict set def_pins $name shapes [lmap shape [dict get $pin shapes] {
            lassign $shape layer x1 y1 x2 y2
            list $layer [expr {($x1 - $left) / double($dbu)}] [expr {($y1 - $bottom) / double($dbu)}] \
                [expr {($x2 - $left) / double($dbu)}] [expr {($y2 - $bottom) / double($dbu)}]
        }]
    }
}

# the edges a pin's shapes touch, in its own block's size
proc edges {shapes width height} {
    set found {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 <= $::tolerance} { lappend found west }
        if {$x2 >= $width - $::tolerance} { lappend found east }
        if {$y1 <= $::tolerance} { lappend found south }
        if {$y2 >= $height - $::tolerance} { lappend found north }
    }
    expr {[llength $found] ? [join [lsort -unique $found] +] : "inside"}
}

proc layers {shapes} { join [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] + }

proc same_shapes {first second} {
    if {[llength $first] != [llength $second]} { return 0 }
    foreach a [lsort $first] b [lsort $second] {
        if {[lindex $a 0] ne [lindex $b 0]} { return 0 }
        foreach p [lrange $a 1 4] q [lrange $b 1 4] {
            if {abs($p - $q) > $::tolerance + 1e-9} { return 0 }
        }
    }
    return 1
}

proc centre {shapes} {
    set shape [lindex [lsort $shapes] 0]
    format "%.3f %.3f" [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}] [expr {([lindex $shape 2] + [lindex $shape 4]) / 2}]
}

set rows {}
set signals 0
set supplies 0
set counts {}
if {$readable} {
    lassign $size lef_width lef_height
    lassign $die_size def_width def_height
    if {abs($lef_width - $def_width) > $tolerance + 1e-9 || abs($lef_height - $def_height) > $tolerance + 1e-9} {
        fault [format "block size differs: LEF %s x %s um, DEF %.3f x %.3f um" $lef_width $lef_height $def_width $def_height]
    }
    set supply_uses {POWER GROUND}
    foreach name [lsort -dictionary [lsort -unique [concat [dict keys $def_pins] [dict keys $lef_pins]]]] {
        set in_def [dict exists $def_pins $name]
        set in_lef [dict exists $lef_pins $name]
        set supply [expr {($in_def && [dict get $def_pins $name use] in $supply_uses) || ($in_lef && [dict get $lef_pins $name use] in $supply_uses)}]
        if {$supply} {
            incr supplies
            if {!$in_lef} { fault "supply pin $name missing from the LEF" }
            if {!$in_def} { fault "supply pin $name in the LEF only" }
            if {$in_lef && $in_def && [dict get $lef_pins $name use] ne [dict get $def_pins $name use]} {
                fault "supply pin $name is [dict get $def_pins $name use] in the DEF and [dict get $lef_pins $name use] in the LEF"
            }
            if {$in_lef && ![llength [dict get $lef_pins $name shapes]]} { fault "supply pin $name has no shape in the LEF" }
            continue
        }
        incr signals
        set cells {}
        foreach present [list $in_def $in_lef] pins [list $def_pins $lef_pins] width [list $def_width $lef_width] height [list $def_height $lef_height] {
            if {!$present} {
                lappend cells - - - -
                continue
            }
            set shapes [dict get $pins $name shapes]
            lappend cells [dict get $pins $name direction] [layers $shapes] [edges $shapes $width $height] \
                [expr {[llength $shapes] ? [centre $shapes] : "-"}]
        }
        lassign $cells def_direction def_layer def_edge def_centre lef_direction lef_layer lef_edge lef_centre
        set status ok
        if {!$in_lef} {
            set status "missing from the LEF"
        } elseif {!$in_def} {
            set status "in the LEF only"
        } elseif {![llength [dict get $lef_pins $name shapes]]} {
            set status "no shape in the LEF"
        } elseif {$def_direction ne $lef_direction} {
            set status "direction differs"
        } elseif {$def_layer ne $lef_layer} {
            set status "layer differs"
        } elseif {$def_edge ne $lef_edge} {
            set status "edge differs"
        } elseif {![same_shapes [dict get $def_pins $name shapes] [dict get $lef_pins $name shapes]]} {
            set status "position differs"
        }
        if {$status ne "ok"} { fault "$name: $status (DEF $def_layer $def_edge at $def_centre, LEF $lef_layer $lef_edge at $lef_centre)" }
        if {$in_def} { dict incr counts "$def_edge $def_layer" }
        lappend rows [format "%-22s %-6s %-6s %-6s %17s %17s  %s" $name $def_direction $def_layer $def_edge $def_centre $lef_centre $status]
    }
    if {!$signals} { fault "no signal pin in either view" }
}

set out [open $report w]
puts $out "Pins of the LEF view of $level against the routed DEF."
puts $out "LEF: $lef_file. DEF: $def_file."
if {[info exists lef_width]} {
    puts $out [format "Block: LEF %s x %s um, DEF %.3f x %.3f um. Shapes must agree within %s um." $lef_width $lef_height $def_width $def_height $tolerance]
}
puts $out "\nSignal pins on each edge and layer (DEF)\n"
dict for {place count} $counts { puts $out [format "%-14s %5d" $place $count] }
puts $out "\nSignal pins, with the centre of the first shape in um\n"
puts $out [format "%-22s %-6s %-6s %-6s %17s %17s  %s" Pin Dir Layer Edge "DEF centre" "LEF centre" Status]
foreach row $rows { puts $out $row }
if {[llength $faults]} {
    puts $out "\nFaults\n"
    foreach text $faults { puts $out $text }
}
close $out

if {[llength $faults]} {
    puts "FAIL view pins: $level, [llength $faults] faults, see $report"
    foreach text [lrange $faults 0 9] { puts "  $text" }
    exit 1
}
puts [format "PASS view pins: %s, %d signal and %d supply pins of %s agree with %s within %s um, block %s x %s um (%s)" \
    $level $signals $supplies $lef_file $def_file $tolerance $lef_width $lef_height \
    [join [lmap {place count} $counts { format "%d %s" $count $place }] ", "]]
