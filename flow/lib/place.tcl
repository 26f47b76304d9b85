source flow/lib/open.tcl

read_db $build/2_floorplan.odb
read_constraints
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# pin registers
# Each register behind the level's west pins stands in the row of its pin, next to the
# edge, before anything else is placed, and stays there. Placement then builds the logic
# behind them around them, where it would otherwise pull them into the spine.
proc free_slot {spans start width} {
    set x $start
    foreach span [lsort -integer -index 0 $spans] {
        if {$x + $width <= [lindex $span 0]} break
        if {$x < [lindex $span 1]} { set x [lindex $span 1] }
    }
    return $x
}

if {[info exists pin_registers_of]} {
    set block [ord::get_db_block]
    set reach [expr {round($pin_register_reach * [$block getDbUnitsPerMicron])}]
    set site [[lindex [$block getRows] 0] getSite]
    set rows {}
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {![dict exists $rows $y] || [[$row getBBox] xMin] < [[[dict get $rows $y] getBBox] xMin]} { dict set rows $y $row }
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pin_registers_of [$bterm getName]]} continue
        set pin_row [expr {[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yCenter] / [$site getHeight]}]
        foreach inst [registers_of_port $bterm] {
            set width [[$inst getMaster] getWidth]
            set placed 0
            for {set step 0} {$step < 40 && !$placed} {incr step} {
                set y [expr {($pin_row + ($step % 2 ? -1 : 1) * (($step + 1) / 2)) * [$site getHeight]}]
                if {![dict exists $rows $y]} continue
                set row [dict get $rows $y]
                set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
                set x [free_slot $spans [[$row getBBox] xMin] $width]
                set x [expr {(($x + [$site getWidth] - 1) / [$site getWidth]) * [$site getWidth]}]
                if {$x + $width > $reach} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend taken $y [list $x [expr {$x + $width}]]
                set placed 1
                incr count
            }
            if {!$placed} { error "placement: no room for [$inst getName] within $pin_register_reach um of the edge" }
        }
    }
    puts "placement: $count pin registers placed in the rows of their pins"
}

# first placement, for the chains
global_placement -density $place_density
source flow/lib/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage 3_global_place
save_stage 3_global_place

# electrical repair, scan_en tree included
repair_design
repair_tie_fanout -separation 1 [lindex $kit_tie_cells 0]/[lindex $kit_tie_cells 1]
repair_tie_fanout -separation 1 [lindex $kit_tie_cells 2]/[lindex $kit_tie_cells 3]

# legal placement
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
