foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
    if {![file exists $env($name)]} { error "tile budgets: $name $env($name) not found" }
}

source scripts/flat_design.tcl

set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]
set margin [expr {[info exists env(MARGIN)] ? $env(MARGIN) : 10}]

# the tile's own constraints in this mode
set tile_sdc constraints/adccal_tile.$mode.sdc
set file [open $tile_sdc]
set text [read $file]
close $file
if {![regexp {create_clock -name clk -period (\S+)} $text -> tile_period]
    || ![regexp {set_clock_uncertainty -hold (\S+)} $text -> tile_uncertainty]} {
    error "tile budgets: no clk period or hold uncertainty in $tile_sdc"
}
set period [get_property [get_clocks clk] period]
if {abs($period - $tile_period) > 0.05} {
    error "tile budgets: clk has a period of $period ps in $sdc but $tile_period ps in $tile_sdc"
}

proc picoseconds {seconds} { expr {$seconds * 1e12} }

proc clock_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Earliest or latest data arrival over both edges, empty where none arrives. The timer gives a
# hierarchical pin the arrival of the net's driver.
proc data_arrival {pin side} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    tcl::mathfunc::$side {*}$times
}

# The first pin of a path past the tile that it leaves, and its arrival (ps).
proc leaving {end tile} {
    set points [$end points]
    if {[get_full_name [[lindex $points 0] pin]] eq [get_full_name [$end pin]]} { set points [lreverse $points] }
    set inside 0
    foreach point $points {
        set name [get_full_name [$point pin]]
        if {[string match $tile/* $name]} {
            set inside 1
        } elseif {$inside} {
            return [list $name [picoseconds [$point arrival]]]
        }
    }
    error "tile budgets: a path through an output of $tile does not leave it"
}

# reference of each copy
set tile_names [lmap tile $tiles {get_full_name $tile}]
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} { dict lappend arrivals $tile [clock_arrival $pin] }
}
foreach tile $tile_names {
    if {![dict exists $arrivals $tile]} { error "tile budgets: no register of $tile on clk" }
    set times [dict get $arrivals $tile]
    set reference($tile) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set registers($tile) [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set groups {
    beat_valid input
    beat_restart input
    beat_close input
    beat_sample[*] input
    beat_decision[*] input
    drain_en input
    drain_sel[*] input
    scan_in[*] input
    drain_sum[*] output
    scan_out[*] output
}

# measure each group over the copies
foreach {group direction} $groups {
    set all {}
    set width ""
    set untimed 0
    set best($group) ""
    set latest($group) ""
    foreach tile $tile_names {
        set pins [get_pins -quiet $tile/$group]
        if {![llength $pins] || ($width ne "" && [llength $pins] != $width)} {
            error "tile budgets: $tile has [llength $pins] pins $group[expr {$width eq "" ? "" : ", the other copies $width"}]"
        }
        set width [llength $pins]
        lappend all {*}$pins
        set copy($group,$tile) ""

        foreach pin $pins {
            set early [data_arrival $pin min]
            set late [data_arrival $pin max]
            if {$early eq ""} { incr untimed; continue }
            set last [expr {$late - $reference($tile)}]
            if {$latest($group) eq "" || $last > $latest($group)} { set latest($group) $last }

            # an input counts at its driver in the top
            if {$direction eq "input"} {
                set value [expr {$early - $reference($tile)}]
                set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction == input"]
                set inner [lmap load $loads { data_arrival $load min }]
                set inner [lsearch -all -inline -not -exact $inner ""]
                set wire [expr {[llength $inner] ? [format %.1f [expr {[tcl::mathfunc::min {*}$inner] - $early}]] : "-"}]
                set row [list $value [get_full_name $pin] $wire]
            } else {
                # an output counts by the top's hold paths from it
                set ends [find_timing_paths -through $pin -path_delay min -group_path_count 20 -endpoint_path_count 2]
                if {![llength $ends]} { incr untimed; continue }
                set row ""
                foreach end $ends {
                    lassign [leaving $end $tile] first first_at
                    set value [expr {$reference($tile) + $tile_uncertainty + [picoseconds [$end slack]] - $first_at}]
                    if {$row eq "" || $value < [lindex $row 0]} {
                        set row [list $value [get_full_name $pin] $first [get_full_name [$end pin]] \
                            [expr {[picoseconds [$end data_arrival_time]] - $first_at}] [picoseconds [$end target_clk_delay]] \
                            [picoseconds [$end margin]] [picoseconds [$end check_crpr]] [expr {$first_at - $reference($tile)}]]
                    }
                }
            }
            if {$copy($group,$tile) eq "" || [lindex $row 0] < [lindex $copy($group,$tile) 0]} { set copy($group,$tile) $row }
            if {$best($group) eq "" || [lindex $row 0] < [lindex $best($group) 0]} { set best($group) $row }
        }
    }
    if {$best($group) eq ""} { error "tile budgets: no data reaches any pin $group of the tiles" }
    set count($group) [list $width $untimed]
    set pins_of($group) $all
}

# worst flat slack through each group
foreach {group direction} $groups {
    foreach side {min max} {
        set end [lindex [find_timing_paths -through $pins_of($group) -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$end eq ""} {
            set worst($group,$side) [list - -]
            continue
        }
        lassign [data_pins $end] launch data
        set worst($group,$side) [list [format %.1f [picoseconds [$end slack]]] "[get_full_name [lindex $data 0]] -> [get_full_name [$end pin]]"]
    }
}

set out [open $env(REPORT) w]
puts $out "Tile port budgets of $design in mode $mode at $corner, written by scripts/tile_budgets.tcl (make tile-budgets)."
puts $out "Parasitics: $parasitics."
puts $out "Netlists: $env(TOP_NETLIST), $env(TILE_NETLIST) for [join $tile_names {, }]."
puts $out "Constraints: $sdc, with propagated clocks. The tile's own: $tile_sdc (hold uncertainty $tile_uncertainty ps)."

puts $out "\nReference of each copy (ps)\n"
puts $out "Each figure is midway between the early and late arrival of clk's rising edge. The reference is"
puts $out "the mean over the copy's own registers, and every figure below counts from it.\n"
puts $out [format "%-10s %9s %7s %7s %7s" Copy Registers Min Reference Max]
foreach tile $tile_names {
    lassign $registers($tile) number low high
    puts $out [format "%-10s %9d %7.1f %7.1f %7.1f" $tile $number $low $reference($tile) $high]
}

puts $out "\nInputs (ps)\n"
puts $out "Earliest and Latest are the data arrival at the tile pin less the copy's reference, taken at the"
puts $out "pin's driver in the top. Wire is the further delay to the first cell inside the tile.\n"
puts $out [format "%-17s %5s %8s %9s %6s %7s  %s" Group Pins Untimed Earliest Wire Latest "Earliest at"]
foreach {group direction} $groups {
    if {$direction ne "input"} continue
    lassign $best($group) value pin wire
    puts $out [format "%-17s %5d %8d %9.1f %6s %7.1f  %s" $group {*}$count($group) $value $wire $latest($group) $pin]
}

puts $out "\nOutputs (ps)\n"
puts $out "Equivalent is the largest -min output delay that still covers the top's hold paths from the pin."
puts $out "It is the copy's reference plus the tile's hold uncertainty plus the flat hold slack less the arrival"
puts $out "at the top's first pin past the tile, over the worst path to each endpoint. Arrival is that"
puts $out "first pin's arrival less the reference, Delay the path on from it, Capture and Hold the capture"
puts $out "register's late clock arrival and hold time, CRPR the clock reconvergence credit. Latest is the"
puts $out "latest arrival at the pin less the reference.\n"
puts $out [format "%-13s %5s %8s %10s %8s %6s %8s %5s %6s %7s  %s" Group Pins Untimed Equivalent Arrival Delay Capture Hold CRPR Latest "Pin -> first pin -> endpoint"]
foreach {group direction} $groups {
    if {$direction ne "output"} continue
    lassign $best($group) value pin first end delay capture hold crpr first_at
    puts $out [format "%-13s %5d %8d %10.1f %8.1f %6.1f %8.1f %5.1f %6.1f %7.1f  %s -> %s -> %s" $group {*}$count($group) \
        $value $first_at $delay $capture $hold $crpr $latest($group) $pin $first $end]
}

puts $out "\nEarliest input and equivalent output figure of each copy (ps)\n"
puts $out [format "%-17s[string repeat { %8s} [llength $tile_names]]" Group {*}$tile_names]
foreach {group direction} $groups {
    set cells [lmap tile $tile_names {
        expr {$copy($group,$tile) eq "" ? "-" : [format %.1f [lindex $copy($group,$tile) 0]]}
    }]
    puts $out [format "%-17s[string repeat { %8s} [llength $tile_names]]" $group {*}$cells]
}

puts $out "\nWorst flat slack through each group (ps)\n"
puts $out [format "%-17s %8s %8s  %s" Group Hold Setup "Hold path"]
foreach {group direction} $groups {
    lassign $worst($group,min) hold hold_path
    lassign $worst($group,max) setup
    puts $out [format "%-17s %8s %8s  %s" $group $hold $setup $hold_path]
}

# Only the fast corner proposes budgets, as its data arrives earliest and its top paths are
# shortest.
if {$corner eq "FF"} {
    puts $out "\nProposed -min budgets, $margin ps under the figure measured here\n"
    puts $out [format "%-17s %-6s %9s %7s %9s  %s" Group Port Measured Margin "-min" Source]
    foreach {group direction} $groups {
        set value [lindex $best($group) 0]
        set budget [expr {int(floor($value - $margin))}]
        puts $out [format "%-17s %-6s %9.1f %7s %9d  %s" $group $direction $value $margin $budget [lindex $best($group) 1]]
    }
} else {
    puts $out "\nThe -min budgets are proposed from FF, where data arrives earliest."
}
close $out
