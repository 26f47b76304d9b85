lassign $argv level routed_file view_file tolerance report signoff_report

set faults {}
set corner ""
set origins {}
set design {}
array set ports {routed {} view {}}
array set worst {}
array set count {}
array set uncredited {}

foreach side {routed view} file [list $routed_file $view_file] {
    if {![file exists $file]} {
        lappend faults "$file not found"
        continue
    }
    set source [open $file]
    set lines [split [string trim [read $source]] \n]
    close $source
    if {[lindex $lines end] ne "end"} {
        lappend faults "$file has no end line, so its session stopped early"
        continue
    }
    foreach line $lines {
        if {[catch {lindex $line 0} kind] || $kind ni {corner side source origin design port end}} {
            lappend faults "$file: line not understood: $line"
            continue
        }
        switch $kind {
            corner {
                if {$corner ne "" && $corner ne [lindex $line 1]} { lappend faults "corners differ: $corner and [lindex $line 1]" }
                set corner [lindex $line 1]
            }
            source { set sources($side) [lrange $line 1 end] }
            origin { dict set origins [lindex $line 1] [lrange $line 2 3] }
            design { dict set design [lindex $line 1] [lindex $line 2] }
            port {
                # a group is a bus, its bit index stripped, with the clock of its budget
                lassign $line - name direction - setup_clock setup setup_credit - hold_clock hold hold_credit
                lappend ports($side) $name
                regsub {\[\d+\]$} $name "" bus
                foreach check {setup hold} clock [list $setup_clock $hold_clock] slack [list $setup $hold] \
                    credit [list $setup_credit $hold_credit] {
                    if {$slack eq "-"} continue
                    if {![string is double -strict $slack] || ![string is double -strict $credit]} {
                        lappend faults "$file: slack '$slack' or credit '$credit' of $name is no number"
                        continue
                    }
                    set key [list $check $bus $clock]
                    if {![info exists worst($key,$side)] || $slack < [lindex $worst($key,$side) 0]} {
                        set worst($key,$side) [list $slack $name]
                    }
                    if {$side eq "routed" && $direction eq "output" && $clock ne "unclocked"
                        && (![info exists worst_output($check)] || $slack < [lindex $worst_output($check) 0])} {
                        set worst_output($check) [list $slack $name]
                    }
                    set bare [expr {$slack - $credit}]
                    if {![info exists uncredited($key,$side)] || $bare < $uncredited($key,$side)} {
                        set uncredited($key,$side) $bare
                    }
                    incr count($key,$side)
                }
            }
        }
    }
}

# A side without figures leaves nothing to compare.
if {[llength $faults]} {
    set out [open $report w]
    puts $out "Port timing of $level through its timing view, not compared.\n\nFaults\n\n[join $faults \n]"
    close $out
    puts "FAIL view timing: $level, [join $faults {, }]"
    exit 1
}

# the same ports on both sides
foreach side {routed view} other {view routed} {
    set only [lmap name $ports($side) { expr {$name in $ports($other) ? [continue] : $name} }]
    if {[llength $only]} { lappend faults "[llength $only] ports only in the $side side: [lrange [lsort -dictionary $only] 0 9]" }
}

set keys [lsort -unique [lmap name [array names worst] { lindex [split $name ,] 0 }]]
set keys [lsort -index 0 -decreasing [lsort -dictionary -index 1 [lsort -index 2 $keys]]]
if {![llength $keys]} { lappend faults "no port path on either side" }

# The routed level credits the clock path that a launching register shares with the
# reference register of the budgets (reconvergence pessimism removal), which a view cannot
# carry. The difference held to the tolerance is the view's slack less the routed slack
# without that credit, and the raw difference stands beside it.
proc signed {value} { format %+.1f [expr {abs($value) < 0.05 ? 0.0 : $value}] }
set rows {}
set largest 0.0
set largest_at ""
set largest_raw 0.0
set off {}
foreach key $keys {
    lassign $key check bus clock
    set routed_port [expr {[info exists worst($key,routed)] ? [lindex $worst($key,routed) 1] : "-"}]
    set count_routed [expr {[info exists count($key,routed)] ? $count($key,routed) : 0}]
    if {![info exists worst($key,routed)] || ![info exists worst($key,view)]} {
        set cells [list [expr {[info exists worst($key,routed)] ? [format %.1f [lindex $worst($key,routed) 0]] : "-"}] \
            [expr {[info exists uncredited($key,routed)] ? [format %.1f $uncredited($key,routed)] : "-"}] \
            [expr {[info exists worst($key,view)] ? [format %.1f [lindex $worst($key,view) 0]] : "-"}] missing -]
        lappend off "$check $bus ($clock) has slack only in the [expr {[info exists worst($key,routed)] ? "routed level" : "view"}]"
    } else {
        set view [lindex $worst($key,view) 0]
        set delta [expr {$view - $uncredited($key,routed)}]
        set raw [expr {$view - [lindex $worst($key,routed) 0]}]
        set cells [list [format %.1f [lindex $worst($key,routed) 0]] [format %.1f $uncredited($key,routed)] \
            [format %.1f $view] [signed $delta] [signed $raw]]
        if {$clock eq "unclocked"} {
            lset cells 3 "[lindex $cells 3]*"
        } else {
            if {abs($delta) > abs($largest)} {
                set largest $delta
                set largest_at "$check $bus"
            }
            if {abs($raw) > abs($largest_raw)} { set largest_raw $raw }
            if {abs($delta) > $tolerance} { lappend off "$check $bus ($clock) differs by [signed $delta] ps" }
        }
    }
    lappend rows [format "%-6s %-16s %-10s %5s %9s %9s %9s %8s %8s  %s" $check $bus $clock $count_routed {*}$cells $routed_port]
}
set faults [concat $faults $off]

set out [open $report w]
puts $out "Port timing of $level at $corner through its timing view, against the routed level."
foreach side {routed view} label {"Routed level" "View"} file [list $routed_file $view_file] {
    puts $out "$label: [expr {[info exists sources($side)] ? [join $sources($side) {, }] : "-"}] (figures in $file)."
}
dict for {clock times} $origins {
    puts $out [format "Budgets of %s count from the reference register's arrival, %.1f ps early and %.1f ps late." $clock {*}$times]
}
if {[dict exists $design setup] && [dict exists $design hold]} {
    puts $out [format "Worst slack of the routed level, every path: setup %.1f ps, hold %.1f ps." [dict get $design setup] [dict get $design hold]]
}
puts $out "Slack in ps, the worst of each group. No CRPR is the routed slack without its reconvergence credit."
puts $out [format "Diff is view less No CRPR, within %s ps to pass, and Raw is view less routed.\n" $tolerance]
puts $out [format "%-6s %-16s %-10s %5s %9s %9s %9s %8s %8s  %s" Check Group Clock Ports Routed "No CRPR" View Diff Raw "Worst port (routed)"]
foreach row $rows { puts $out $row }
if {[string match {*\**} $rows]} {
    puts $out "\n* A group without a clock is bounded by set_max_delay -ignore_clock_latency alone, and is held"
    puts $out "to its presence on both sides: the view's arc of such a pin counts from the clock pin and carries"
    puts $out "the clock latency inside the level, which the bound leaves out."
}

# sign-off's worst output slack beside the routed session's, for the reader only
set cross_check {}
if {$signoff_report ne "" && [file exists $signoff_report]} {
    package require json
    set source [open $signoff_report]
    set items [dict get [json::json2dict [read $source]] checks slack items]
    close $source
    foreach check {setup hold} {
        set item [lsearch -inline -regexp $items "output_$check/func/$corner\\y"]
        if {$item eq "" || ![info exists worst_output($check)]} continue
        if {![regexp {^([-0-9.e]+) ns.* to (\S+)$} [dict get $item text] -> signoff_slack signoff_port]} continue
        lassign $worst_output($check) slack port
        lappend cross_check [format "output %s %.1f ps at %s in sign-off, %.1f ps at %s here" \
            $check [expr {$signoff_slack * 1000}] $signoff_port $slack $port]
    }
    if {[llength $cross_check]} {
        puts $out "\nSign-off's worst output slack ($signoff_report) against the routed session's:"
        foreach line $cross_check { puts $out $line }
    }
}
if {[llength $faults]} {
    puts $out "\nFaults\n"
    foreach fault $faults { puts $out $fault }
}
close $out

if {[llength $faults]} {
    puts "FAIL view timing: $level at $corner, [llength $faults] faults, see $report"
    foreach fault [lrange $faults 0 9] { puts "  $fault" }
    exit 1
}
if {[llength $cross_check]} { puts "cross-check with sign-off at $corner: [join $cross_check {; }]" }
set unclocked [llength [lsearch -all -index 2 $keys unclocked]]
puts [format "PASS view timing: %s at %s, %d groups, largest difference %+.1f ps (%s), raw up to %+.1f ps, tolerance %s ps%s" \
    $level $corner [llength $keys] $largest $largest_at $largest_raw $tolerance \
    [expr {$unclocked ? ", $unclocked groups without a clock held to presence only" : ""}]]
