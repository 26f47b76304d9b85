set level $env(LEVEL)
set build $env(BUILD)
set out $env(OUT)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

write_abstract_lef -bloat_occupied_layers $out.full

# The abstract blocks each used layer over one box, the bounding box of the layout, which
# may reach past the die where the rails lie on its edge.
set source [open $out.full]
set text [read $source]
close $source
if {![regexp {DATABASE MICRONS (\d+) ;} $text -> lef_units]} { error "abstract: no units in $out.full" }
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} { error "abstract: no obstruction section in $out.full" }
set layers {}
set frame {}
foreach line [split [string range $text [expr {$start + 7}] $end] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
        dict set layers $layer_name {}
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        if {$frame eq ""} { set frame $box }
        if {$box ne $frame} { error "abstract: blockage of $layer_name is $line, not one box like the other layers" }
        dict set layers $layer_name $box
    } elseif {[string trim $line] ne ""} {
        error "abstract: unexpected line in the obstructions: $line"
    }
}
lassign $frame frame_x0 frame_y0 frame_x1 frame_y1
if {$frame_x0 > [$die xMin] || $frame_y0 > [$die yMin] || $frame_x1 < [$die xMax] || $frame_y1 < [$die yMax]} {
    error "abstract: blockage box $frame does not cover the die $die_box"
}

# notches
# Each signal pin gets a notch in the blockage of its layer, from the outer side of the
# blockage to the pin's inner end and one spacing wider than the pin on both sides, so that a
# wire reaches it from outside on its own track. Any other shape in a notch would break
# spacing to the pin, which the layout's DRC rules out.
proc pin_edge {box} {
    lassign $::die_box x0 y0 x1 y1
    set edges {}
    if {[$box yMax] == $y1} { lappend edges north }
    if {[$box yMin] == $y0} { lappend edges south }
    if {[$box xMax] == $x1} { lappend edges east }
    if {[$box xMin] == $x0} { lappend edges west }
    return $edges
}

set notches {}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set layer_name [$layer getName]
            set edges [pin_edge $box]
            if {[llength $edges] != 1} { error "abstract: [$bterm getName] on $layer_name touches edges {$edges}, not one" }
            set edge [lindex $edges 0]
            set spacing [$layer getSpacing]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            switch $edge {
                north { set notch [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $frame_y1] }
                south { set notch [list [expr {$x0 - $spacing}] $frame_y0 [expr {$x1 + $spacing}] $y1] }
                east  { set notch [list $x0 [expr {$y0 - $spacing}] $frame_x1 [expr {$y1 + $spacing}]] }
                west  { set notch [list $frame_x0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]] }
            }
            dict lappend notches $layer_name $notch
            lappend pins [list [$bterm getName] $layer_name $edge $notch]
        }
    }
}

# The box less the notches, cut into slabs across the edges that hold them, so that a layer
# with pins on the west and east edges needs three slabs and not one per pin.
proc box_less {box holes} {
    lassign $box x0 y0 x1 y1
    set across_x 0
    foreach hole $holes {
        if {[lindex $hole 0] > $x0 && [lindex $hole 2] < $x1} { set across_x 1 }
    }
    if {$across_x} {
        set holes [lmap hole $holes { lassign $hole a b c d; list $b $a $d $c }]
        lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
    }
    set cuts [list $x0 $x1]
    foreach hole $holes {
        foreach x [list [lindex $hole 0] [lindex $hole 2]] {
            if {$x > $x0 && $x < $x1} { lappend cuts $x }
        }
    }
    set cuts [lsort -integer -unique $cuts]
    set rects {}
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 < $right && $hx1 > $left} { lappend spans [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]] }
        }
        set from $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $from} { lappend rects [list $left $from $right $low] }
            set from [expr {max($from, $high)}]
        }
        if {$from < $y1} { lappend rects [list $left $from $right $y1] }
    }
    if {$across_x} {
        set rects [lmap rect $rects { lassign $rect a b c d; list $b $a $d $c }]
    }
    return $rects
}

# LEF coordinates, which must fall on the file's own grid
proc microns {value} {
    set step [expr {double($::dbu) / $::lef_units}]
    if {abs($value / $step - round($value / $step)) > 1e-6} { error "abstract: $value is off the grid of the LEF" }
    set text [string trimright [string trimright [format %.6f [expr {double($value) / $::dbu}]] 0] .]
    expr {$text in {"" "-0"} ? "0" : $text}
}

# obstructions
set obstructions {}
set section "  OBS\n"
dict for {layer_name box} $layers {
    append section "    LAYER $layer_name ;\n"
    set rects [list $box]
    if {[dict exists $notches $layer_name]} { set rects [box_less $box [dict get $notches $layer_name]] }
    dict set obstructions $layer_name $rects
    foreach rect $rects { append section "     RECT  [join [lmap value $rect { microns $value }]] ;\n" }
}
append section "  END"
foreach layer_name [dict keys $notches] {
    if {![dict exists $layers $layer_name]} { error "abstract: pin layer $layer_name is not blocked by the abstract" }
}

# reach
# Each pin must lie clear of the blockage of its layer, notch and all.
set counts {}
foreach entry $pins {
    lassign $entry name layer_name edge notch
    foreach rect [dict get $obstructions $layer_name] {
        if {[lindex $rect 0] < [lindex $notch 2] && [lindex $rect 2] > [lindex $notch 0] &&
            [lindex $rect 1] < [lindex $notch 3] && [lindex $rect 3] > [lindex $notch 1]} {
            error "abstract: $name on $layer_name is blocked by [lmap value $rect { microns $value }]"
        }
    }
    dict incr counts "$edge $layer_name"
}

# supply pins
# The abstract must carry each supply strap of the pin layer as a pin shape.
foreach net_name {VDD VSS} use {POWER GROUND} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { error "abstract: no $net_name pin in the database" }
    set shapes 0
    foreach pin [$bterm getBPins] { incr shapes [llength [$pin getBoxes]] }
    if {![regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $text -> body]} { error "abstract: $net_name is not a pin of the abstract" }
    if {![string match "*USE $use ;*" $body]} { error "abstract: $net_name is not marked USE $use" }
    foreach other [lsort -unique [regexp -all -inline {LAYER \S+ ;} $body]] {
        if {$other ne "LAYER $power_pin_layer ;"} { error "abstract: $net_name has a shape on [lindex $other 1], not $power_pin_layer" }
    }
    set written [llength [regexp -all -inline {RECT } $body]]
    if {$written != $shapes} { error "abstract: $net_name has $written shapes in the abstract and $shapes in the database" }
    dict set counts "supply $net_name" $shapes
}

set copy [open $out w]
puts -nonewline $copy "[string range $text 0 $start]$section[string range $text [expr {$end + 6}] end]"
close $copy
file delete $out.full

set signal 0
foreach key [lsort [dict keys $counts]] {
    puts "abstract: [format %-12s $key] [dict get $counts $key]"
    if {![string match supply* $key]} { incr signal [dict get $counts $key] }
}
puts "abstract: $out, [microns [$die dx]] x [microns [$die dy]] um, $signal signal pin shapes, obstructions on [join [dict keys $layers]]"
puts "abstract: blockage box [join [lmap value $frame { microns $value }]], past the die by [microns [expr {[$die xMin] - $frame_x0}]] west,\
    [microns [expr {$frame_x1 - [$die xMax]}]] east, [microns [expr {[$die yMin] - $frame_y0}]] south and [microns [expr {$frame_y1 - [$die yMax]}]] north"
