# Tracks of a pin layer along one edge of the die, in database units, between from and to
# (microns along the edge), clear of supply wires and of pins that are already placed.
proc free_tracks {layer_name edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set die [$block getDieArea]
    set vertical [expr {$edge in {north south}}]
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set strap_keep $keep
    if {[info exists ::pin_strap_clearance]} { set strap_keep [expr {max($keep, round($::pin_strap_clearance * $dbu))}] }

    set taken {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend taken [expr {$vertical ? [list [expr {[$box xMin] - $strap_keep + $keep}] [expr {[$box xMax] + $strap_keep - $keep}]]
                                               : [list [expr {[$box yMin] - $strap_keep + $keep}] [expr {[$box yMax] + $strap_keep - $keep}]]}]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            if {[$pin getPlacementStatus] eq "NONE"} continue
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend taken [expr {$vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
            }
        }
    }

    set grid [$block findTrackGrid $layer]
    set free {}
    foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        if {$track < $from * $dbu || $track > $to * $dbu} continue
        set clear 1
        foreach span $taken {
            if {$track + $keep > [lindex $span 0] && $track - $keep < [lindex $span 1]} { set clear 0; break }
        }
        if {$clear} { lappend free $track }
    }
    return $free
}

# Places the pins in the order given, spread evenly over the free tracks of the stretch.
proc place_pins_along {names layer_name edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set free [free_tracks $layer_name $edge $from $to]
    if {[llength $free] < [llength $names]} {
        error "[llength $names] pins need more than the [llength $free] free $layer_name tracks on the $edge edge from $from to $to um"
    }
    set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
    set depth [expr {12 * $width}]
    set step [expr {double([llength $free]) / [llength $names]}]
    set index 0
    foreach name $names {
        set track [expr {double([lindex $free [expr {int(($index + 0.5) * $step)}]]) / $dbu}]
        switch $edge {
            north { set location [list $track [expr {double([$die yMax]) / $dbu}]]; set size [list $width $depth] }
            south { set location [list $track [expr {double([$die yMin]) / $dbu}]]; set size [list $width $depth] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $track]; set size [list $depth $width] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $track]; set size [list $depth $width] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}
