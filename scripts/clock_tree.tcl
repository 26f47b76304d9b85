source flow/lib/open.tcl

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "$build/6_final.odb"}]
set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : "$build/6_final.spef"}]
set sdc [expr {[info exists env(SDC)] ? $env(SDC) : $sdc_func}]
set skew_limit $env(SKEW_LIMIT)

set out [open $env(REPORT) w]
set faults {}
set inputs {}
foreach label {Database Parasitics Constraints} file [list $database $spef $sdc] {
    lappend inputs "$label: $file"
    if {![file exists $file]} { lappend faults "$file not found" }
}
puts $out "Clock tree of $level at $corner. [join $inputs {. }]. Clocks are propagated."
if {![string is double -strict $skew_limit] || $skew_limit <= 0} { lappend faults "skew limit '$skew_limit' is no positive number" }

proc finish {} {
    if {[llength $::faults]} {
        puts $::out "\nFaults\n"
        foreach fault $::faults { puts $::out $fault }
    }
    close $::out
    if {[llength $::faults]} {
        puts "clock tree of $::level at $::corner: [llength $::faults] faults, see $::env(REPORT)"
        foreach fault [lrange $::faults 0 9] { puts "  $fault" }
        exit 1
    }
    exit 0
}
if {[llength $faults]} finish

read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# arrival from the clock port
# Each figure is midway between the early and late arrival of the rising edge, so the
# derates do not count as skew.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        lappend ::faults "[get_full_name $pin]: arrival '$early' to '$late' is no number"
        return ""
    }
    expr {($early + $late) / 2 - $::port_arrival}
}

proc spread {times} {
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# sinks of each clock
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set pins_of {}
set clock_of {}
set means {}
if {![llength [all_clocks]]} { lappend faults "no clock in $sdc" }
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set port [get_property $clock sources]
    set port_arrival [expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2}]
    set registers {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set time [arrival $pin]
        if {$time eq ""} continue
        set ref [get_property $cell ref_name]
        if {$ref in $macros || $ref in $hard_blocks} {
            lappend clock_of [list [get_full_name $cell] $ref $name $time]
        } else {
            lappend registers [list $cell $time]
        }
    }
    dict set pins_of $name $registers
    if {![llength $registers]} {
        lappend faults "$name: no register sinks"
        lappend rows [format "%-9s %9d %7s %7s %7s %7s %7s" $name 0 - - - - $skew_limit]
        continue
    }
    lassign [spread [lmap register $registers { lindex $register 1 }]] low mean high
    set skew [expr {$high - $low}]
    if {$skew > $skew_limit} { lappend faults [format "%s: skew %.1f ps over the limit of %s ps" $name $skew $skew_limit] }
    dict set means $name $mean
    lappend rows [format "%-9s %9d %7.1f %7.1f %7.1f %7.1f %7s" $name [llength $registers] $low $mean $high $skew $skew_limit]
}

puts $out "\nRegister sinks (ps)\n"
puts $out "Registers are the rising-edge flops of each clock, without clock gates, memories and tiles. Min, mean and"
puts $out "max are the insertion delay from the clock port, and skew is max less min.\n"
puts $out [format "%-9s %9s %7s %7s %7s %7s %7s" Clock Registers Min Mean Max Skew Limit]
foreach row $rows { puts $out $row }

# memories and tiles
if {[llength $clock_of]} {
    puts $out "\nClock pins of the memories and tiles (ps)\n"
    puts $out "Offset is the pin's arrival less the mean arrival at the registers of its clock.\n"
    puts $out [format "%-22s %-16s %-8s %8s %8s" Instance Cell Clock Arrival Offset]
    foreach pin [lsort -index 0 -dictionary $clock_of] {
        lassign $pin instance ref name time
        set offset [expr {[dict exists $means $name] ? [format %.1f [expr {$time - [dict get $means $name]}]] : "-"}]
        puts $out [format "%-22s %-16s %-8s %8.1f %8s" $instance $ref $name $time $offset]
    }
}

# east region
# The region starts at the east edge of the tile array, and the AXI tree is balanced there
# against the core tree.
if {$design eq "adccal" && [dict exists $means clk] && [dict exists $means axi_clk]} {
    set east_x [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in $hard_blocks ? [[$inst getBBox] xMax] : [continue]}
    }]]
    set east {clk {} axi_clk {}}
    set partners {clk {}}
    foreach name {clk axi_clk} {
        foreach register [dict get $pins_of $name] {
            lassign $register cell time
            if {[[[sta::sta_to_db_inst $cell] getBBox] xMin] >= $east_x} { dict lappend east $name $time }
            if {[string match $axi_partners [get_full_name $cell]]} { dict lappend partners $name $time }
        }
    }
    puts $out [format "\nEast region, from x = %.2f um (ps)\n" [expr {double($east_x) / $dbu}]]
    puts $out [format "%-38s %7s %7s %7s %7s" Registers Count Min Mean Max]
    set groups [list "clk in the east region" [dict get $east clk] "axi_clk in the east region" [dict get $east axi_clk] \
        "clk of the register block ($axi_partners)" [dict get $partners clk]]
    set group_means {}
    foreach {label times} $groups {
        if {![llength $times]} {
            lappend faults "east region: no $label registers"
            continue
        }
        lassign [spread $times] low mean high
        lappend group_means $mean
        puts $out [format "%-38s %7d %7.1f %7.1f %7.1f" $label [llength $times] $low $mean $high]
    }
    if {[llength $group_means] == 3} {
        lassign $group_means core axi register_block
        puts $out [format "\naxi_clk less clk, mean arrival in the east region: %.1f ps" [expr {$axi - $core}]]
        puts $out [format "axi_clk less clk of the register block, mean arrival: %.1f ps" [expr {$axi - $register_block}]]
    }
}

finish
