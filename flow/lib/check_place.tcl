source flow/lib/open.tcl

if {[info exists env(DEF)]} {
    read_def $env(DEF)
} else {
    read_db $build/3_place.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# constraints
# Every object that the constraints name must exist. The queries are wrapped for the read
# alone, so a name that matches nothing is counted where the timer would only warn.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ${query}_as_given
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_as_given {*}$args]
        set patterns [lindex $args end]
        if {"-quiet" ni $args && [llength $args] && ![string match -* $patterns]
                && [lindex $args end-1] ni {-filter -of_objects -hsc}} {
            foreach pattern $patterns {
                set options [lrange $args 0 end-1]
                if {![llength [QUERY_as_given -quiet {*}$options $pattern]]} { lappend ::unmatched "QUERY $pattern" }
            }
        }
        return $found
    }]
}
set read_fault [catch {read_constraints} message]
foreach query $queries {
    rename $query ""
    rename ${query}_as_given $query
}
if {$read_fault} { lappend faults "constraints: $message" }
foreach item [lsort -unique $unmatched] { lappend faults "constraints: $item matches nothing" }
source $kit_rc

file mkdir $build/reports
check_setup -verbose -unconstrained_endpoints > $build/reports/check_place.unconstrained.rpt
if {![check_setup -unconstrained_endpoints]} {
    lappend faults "constraints: unconstrained endpoints, listed in $build/reports/check_place.unconstrained.rpt"
}

# macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend faults "macro $name: not placed"; continue }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name: outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend faults "macro $name: off the manufacturing grid" }
    set allowed [expr {[dict exists $macro_orientations [$master getName]] ? [dict get $macro_orientations [$master getName]] : {R0}}]
    if {[$inst getOrient] ni $allowed} { lappend faults "macro $name: [$inst getOrient], not one of $allowed" }
    foreach other $placed {
        set next [$other getBBox]
        if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
            lappend faults "macro $name: overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open] <= 10} { lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
        }
    }
}
if {$open > 10} { lappend faults "supply: [expr {$open - 10}] more supply pins not connected" }
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $build/reports/check_place.$net_name.rpt} message]} {
        lappend faults "supply: $net_name grid: $message"
    }
}

foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} { error "placement check: [llength $faults] faults" }
puts "placement check: constraints, endpoints, macros and supplies clean"
