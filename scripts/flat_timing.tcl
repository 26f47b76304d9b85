source scripts/flat_design.tcl

set report $env(REPORT)
set out [open $report w]
puts $out "Flat timing of $design at $corner, written by scripts/flat_timing.tcl (make flat-timing). Parasitics: $parasitics."
puts $out "Netlists: $env(TOP_NETLIST), $env(TILE_NETLIST) for [join [lmap tile $tiles {get_full_name $tile}] {, }]."
puts $out "Constraints: $sdc, clk period [format %.1f [get_property [get_clocks clk] period]] ps, with propagated clocks."

# worst slack
puts $out "\nWorst slack\n"
puts $out [format "%-6s %12s %10s %14s" Check "Worst (ps)" Failing "Negative (ps)"]
set failed 0
foreach check {setup hold} side {max min} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        puts $out [format "%-6s %12s" $check "no path"]
        set failed 1
        continue
    }
    set negative [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach end $negative { set total [expr {$total + [$end slack]}] }
    puts $out [format "%-6s %12s %10d %14s" $check [picoseconds [$worst slack]] [llength $negative] [picoseconds $total]]
    if {[llength $negative]} { set failed 1 }
}

# clock arrival
# Each figure is midway between the early and late arrival of the rising edge, as the
# constraints' mean arrival takes it.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc spread {pins} {
    set times [lmap pin $pins { arrival $pin }]
    list [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

set top_pins {}
set tile_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(u_tile\d+)/} $name -> tile]} {
        dict lappend tile_pins $tile $pin
    } elseif {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend top_pins $pin
    }
}
lassign [spread $top_pins] count low top_mean high

# The tile's timing view gives its insertion delay as a table over the slew at its clock pin,
# and the top's tree was built to reach the pin that much early.
set view [block_dir adccal_tile]/adccal_tile_[string tolower $corner].lib
set file [open $view]
set library [read $file]
close $file
set clock_pin [string range $library [string first {pin("clk")} $library] end]
proc table_at {index values slew} {
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    lassign [lrange $index [expr {$i - 1}] $i] x0 x1
    lassign [lrange $values [expr {$i - 1}] $i] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
proc view_insertion {slew} {
    set paths {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set table [format {timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $type]
        if {![regexp $table $::clock_pin -> template values]} { error "flat timing: no $type of clk in $::view" }
        regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template] $::library -> index
        lappend paths [table_at [split $index ,] [split $values ,] $slew]
    }
    expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}

puts $out "\nClock arrival of clk (ps)\n"
puts $out "The pin is the first cell of each tile's own tree. Insertion is the tile's mean register arrival"
puts $out "less its pin's arrival, and View is the insertion that the tile's timing view gives at the pin's"
puts $out "slew. Offset is the tile's mean less that of the top's own registers. View: $view.\n"
puts $out [format "%-10s %6s %7s %7s %7s %7s %10s %7s %7s" Registers Count Pin Min Mean Max Insertion View Offset]
puts $out [format "%-10s %6d %7s %7.1f %7.1f %7.1f %10s %7s %7s" "top's own" $count - $low $top_mean $high - - -]
foreach tile [lmap tile $tiles {get_full_name $tile}] {
    set root [lindex [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] 0]
    set slew [expr {([get_property $root slew_min_rise] + [get_property $root slew_max_rise]) / 2}]
    lassign [spread [dict get $tile_pins $tile]] count low mean high
    puts $out [format "%-10s %6d %7.1f %7.1f %7.1f %7.1f %10.1f %7.1f %7.1f" $tile $count [arrival $root] $low $mean $high \
        [expr {$mean - [arrival $root]}] [view_insertion $slew] [expr {$mean - $top_mean}]]
}

# paths across the tile boundary
puts $out "\nPaths across the tile boundary\n"
puts $out [format "%-6s %-10s %9s  %s" Check Direction Slack "Startpoint -> endpoint"]
set boundary [list "into" [get_pins -filter "direction == input" u_tile*/*] "out of" [get_pins -filter "direction == output" u_tile*/*]]
foreach check {setup hold} side {max min} {
    foreach {direction pins} $boundary {
        set end [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$end eq ""} {
            puts $out [format "%-6s %-10s %9s" $check $direction "no path"]
            continue
        }
        lassign [data_pins $end] launch data
        puts $out [format "%-6s %-10s %9s  %s -> %s" $check $direction [picoseconds [$end slack]] [get_full_name [lindex $data 0]] [get_full_name [$end pin]]]
    }
}

# worst paths, listed and then in full
foreach check {setup hold} side {max min} {
    puts $out "\n[string totitle $check], 20 worst paths\n"
    puts $out "Launch and capture are the clock's arrival at the launching and capturing registers (ps), late\nor early as the check takes them, before the clock reconvergence credit.\n"
    puts $out [format "%9s %9s %9s  %s" "Slack" "Launch" "Capture" "Startpoint -> endpoint"]
    foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
        lassign [data_pins $end] launch data
        set launch_at [expr {$launch eq "" ? "-" : [format %.1f [get_property $launch arrival_${side}_rise]]}]
        puts $out [format "%9s %9s %9s  %s -> %s" [picoseconds [$end slack]] $launch_at [picoseconds [$end target_clk_delay]] \
            [get_full_name [lindex $data 0]] [get_full_name [$end pin]]]
    }
}
close $out

foreach side {max min} {
    report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
}

if {$failed} {
    puts "flat timing at $corner: negative slack, see $report"
    exit 1
}
