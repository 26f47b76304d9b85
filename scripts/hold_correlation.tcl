set level $env(LEVEL)
set corner [string toupper $env(CORNER)]
set step $env(STEP)
set release $env(RELEASE)
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set report [setting REPORT build/hold_correlation/${level}_$corner.txt]
set flow_slacks [file rootname $report].flow.tsv
set source [setting SOURCE .]

set faults {}
proc fault {text} { lappend ::faults $text }

# The hold stage's step leaves its faults where sign-off's looks for its slacks, and sign-off's
# writes them to the report.
proc finish {} {
    if {$::step ne "signoff"} {
        if {[llength $::faults]} {
            set out [open $::flow_slacks w]
            foreach text $::faults { puts $out "# fault\t$text" }
            close $out
        }
    } else {
        if {![info exists ::out]} {
            set ::out [open $::report w]
            puts $::out "Hold slack of $::level at $::corner: no figures."
        }
        if {[llength $::faults]} {
            puts $::out "\nFaults\n"
            foreach text $::faults { puts $::out $text }
        }
        close $::out
    }
    if {[llength $::faults]} {
        puts "hold correlation of $::level at $::corner, step $::step: [llength $::faults] faults"
        foreach text [lrange $::faults 0 9] { puts "  $text" }
        exit 1
    }
    exit 0
}

proc picoseconds {seconds} { expr {$seconds * 1e12} }

if {$corner ni {SS FF}} { fault "corner '$corner' is neither SS nor FF" }
if {$step ni {flow signoff}} { fault "step '$step' is neither flow nor signoff" }
file mkdir [file dirname $report]
if {$step eq "flow"} { file delete -force $flow_slacks }

# constraints and settings of the release
# Every file that the release's hold stage hashed into its stamp must be the same here.
set stamp $release/$level/5_hold.stamp
if {![file exists $stamp]} {
    fault "$stamp not found"
    finish
}
set file [open $stamp]
set stamped 0
foreach line [split [read $file] \n] {
    if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> hash path] || [string match build/* $path]} continue
    incr stamped
    if {![file exists $source/$path]} {
        fault "$source/$path not found"
    } elseif {[lindex [exec sha256sum $source/$path] 0] ne $hash} {
        fault "$source/$path differs from the file that the release's hold stage read"
    }
}
close $file
if {!$stamped} { fault "$stamp names no source file" }
if {[llength $faults]} finish

source $source/flow/lib/kit.tcl
source $source/flow/$level/setup.tcl
set sdc_func $source/$sdc_func
set sdc_margins [lmap sdc $sdc_margins { file join $source $sdc }]
set sdc_shift $source/constraints/$level.shift.sdc

# views
set lefs [concat $kit_tech_lef [kit_cell_lefs $vts]]
foreach macro $macros { lappend lefs [kit_macro_lef $macro] }
foreach hard $hard_blocks { lappend lefs $release/$hard/$hard.lef }
proc libraries {corner} {
    set files [kit_libs $::vts $corner]
    foreach macro $::macros { lappend files [kit_macro_lib $macro] }
    foreach hard $::hard_blocks { lappend files $::release/$hard/${hard}_[string tolower $corner].lib }
    return $files
}

# endpoint groups
set labels {
    scan "Scan hops (SI, lockup latch D)"
    data_input "Register D, fed from input ports"
    data "Register D, other"
    memory "Memory inputs"
    tile "Tile inputs"
    output "Output ports"
    gate "Clock gate enables"
    other "Other endpoints"
}

proc endpoint_group {pin fed} {
    if {[get_property $pin is_port]} { return output }
    set cell [get_property [get_property $pin instance] ref_name]
    set name [get_property $pin lib_pin_name]
    if {$cell in $::macros} { return memory }
    if {$cell in $::hard_blocks} { return tile }
    if {$name eq "SI" || ($name eq "D" && $cell eq $::kit_lockup_latch)} { return scan }
    if {$name eq "D"} { return [expr {[dict exists $fed [get_full_name $pin]] ? "data_input" : "data"}] }
    if {$name eq "ENA"} { return gate }
    return other
}

# {pin {group slack arrival required}} of every endpoint with a hold check, from its worst path
proc endpoint_slacks {scene_options} {
    set fed {}
    set inputs [all_inputs -no_clocks]
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs -path_delay min {*}$scene_options -group_path_count 10000000 -endpoint_path_count 1] {
            dict set fed [get_full_name [$end pin]] 1
        }
    }
    set found {}
    foreach end [find_timing_paths -path_delay min {*}$scene_options -group_path_count 10000000 -endpoint_path_count 1] {
        set name [get_full_name [$end pin]]
        set slack [picoseconds [$end slack]]
        if {[dict exists $found $name] && [lindex [dict get $found $name] 1] <= $slack} continue
        dict set found $name [list [endpoint_group [$end pin] $fed] $slack \
            [picoseconds [$end data_arrival_time]] [picoseconds [$end data_required_time]]]
    }
    return $found
}

# The worst and the median endpoint of each group are timed again with report_checks, and
# the largest gap to the slack found above is returned.
proc recheck {slacks scene_options} {
    set by_group {}
    dict for {name entry} $slacks { dict lappend by_group [lindex $entry 0] [list $name [lindex $entry 1]] }
    set gap 0.0
    set count 0
    dict for {group entries} $by_group {
        set sorted [lsort -real -index 1 $entries]
        foreach entry [lsort -unique [list [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]]]] {
            lassign $entry name slack
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { set pin [get_ports $name] }
            with_output_to_variable text [list report_checks -path_delay min {*}$scene_options -to $pin -format end -digits 3]
            set checked {}
            foreach line [split $text \n] {
                if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> value]} { lappend checked $value }
            }
            incr count
            if {![llength $checked]} {
                fault "$name: report_checks gives no hold path"
                continue
            }
            set gap [expr {max($gap, abs([tcl::mathfunc::min {*}$checked] - $slack))}]
        }
    }
    list $count $gap
}

proc worst {slacks} {
    tcl::mathfunc::min {*}[lmap {name entry} $slacks { lindex $entry 1 }]
}

if {$step eq "flow"} {
    set database $release/$level/5_hold.odb
    set summary $release/$level/reports/5_hold.summary.rpt
    set repair_corners {SS FF}
    set sdcs [concat $sdc_func $sdc_margins]
    set files [concat $database $summary $sdcs $lefs]
    foreach repair_corner $repair_corners { lappend files {*}[libraries $repair_corner] }
    foreach file $files {
        if {![file exists $file]} { fault "$file not found" }
    }
    if {[llength $faults]} finish

    # the hold stage's session, with the slow and fast corners loaded
    # The tile's views are those of the release build, where the flow reads its own build folder.
    foreach lef $lefs { read_lef $lef }
    define_corners {*}[string tolower $repair_corners]
    foreach repair_corner $repair_corners {
        foreach library [libraries $repair_corner] { read_liberty -corner [string tolower $repair_corner] $library }
    }
    read_db $database
    set ::clock_tree_built 1
    foreach sdc $sdcs { read_sdc $sdc }
    source $kit_rc
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    unset_case_analysis [get_ports $scan_enable_port]
    global_route
    estimate_parasitics -global_routing

    # The hold stage's own summary gives the worst slack over both corners, to two places.
    set file [open $summary]
    set recorded [regexp -inline {worst slack min (-?[0-9.]+)} [read $file]]
    close $file
    set stage_worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay min -group_path_count 1] { picoseconds [$end slack] }]]
    if {![llength $recorded]} {
        fault "$summary: no worst slack min"
    } elseif {abs($stage_worst - [lindex $recorded 1]) > 0.006} {
        fault [format "worst slack over both corners is %.3f ps, the hold stage recorded %s ps" $stage_worst [lindex $recorded 1]]
    }

    set scene [list -corner [string tolower $corner]]
    set slacks [endpoint_slacks $scene]
    if {![dict size $slacks]} {
        fault "no endpoint with a hold check at $corner"
        finish
    }
    lassign [recheck $slacks $scene] checked gap
    if {$gap > 0.01} { fault [format "report_checks differs from the endpoint slacks by up to %.3f ps" $gap] }
    if {[llength $faults]} finish

    set out [open $flow_slacks w]
    puts $out [format "# database\t%s" $database]
    puts $out [format "# worst\t%.3f" [worst $slacks]]
    puts $out [format "# stage\t%.3f\t%s" $stage_worst [lindex $recorded 1]]
    puts $out [format "# checked\t%d\t%.4f" $checked $gap]
    dict for {name entry} $slacks { puts $out [format "%s\t%s\t%.4f\t%.4f\t%.4f" $name {*}$entry] }
    close $out
    finish
}

# sign-off step
set database $release/$level/6_final.odb
set spef [setting SPEF $release/signoff/$level/parasitics/$corner.spef]
set figures $release/signoff/$level/report.json

set out [open $report w]
puts $out "Hold slack of $level at $corner, the hold stage's estimate against sign-off timing of the routed layout,\
written by scripts/hold_correlation.tcl (make hold-correlation)."
puts $out "Hold stage: $release/$level/5_hold.odb with SS and FF loaded, [join [concat $sdc_func $sdc_margins] {, }],\
scan_en free, parasitics from the global routes."
puts $out "Sign-off: $database, parasitics $spef, $sdc_func ($sdc_shift for the scan hops), clocks propagated."
puts $out "Constraints and settings from $source, whose files match those in $release/$level/5_hold.stamp."

foreach file [concat $database $spef $sdc_func $sdc_shift $figures $flow_slacks $lefs [libraries $corner]] {
    if {![file exists $file]} { fault "$file not found" }
}
if {[llength $faults]} finish

# slacks of the hold stage
set flow {}
set flow_notes {}
set file [open $flow_slacks]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[string match #* $line]} {
        dict set flow_notes [string trim [lindex $fields 0] "# "] [lrange $fields 1 end]
        if {[lindex $fields 0] eq "# fault"} { fault "hold stage: [lindex $fields 1]" }
    } elseif {[llength $fields] == 5 && [llength [lsearch -all -not [lmap value [lrange $fields 2 4] { string is double -strict $value }] 1]] == 0} {
        dict set flow [lindex $fields 0] [lrange $fields 1 4]
    } elseif {$line ne ""} {
        fault "$flow_slacks: line not understood: $line"
    }
}
close $file
if {![dict size $flow]} { fault "$flow_slacks holds no endpoint" }
foreach note {worst stage checked} {
    if {![dict exists $flow_notes $note]} { fault "$flow_slacks: no line '# $note'" }
}
if {[llength $faults]} finish

# sign-off's own figures
set file [open $figures]
set text [read $file]
close $file
set own {}
foreach mode {func shift} {
    if {[regexp [format {"hold_slack_%s_%s_ns":\s*(-?[0-9.eE+-]+)} $mode $corner] $text -> value]} {
        dict set own $mode [expr {$value * 1e3}]
    } else {
        fault "$figures: no hold_slack_${mode}_${corner}_ns"
    }
}

# sign-off session, one corner
foreach lef $lefs { read_lef $lef }
foreach library [libraries $corner] { read_liberty $library }
read_db $database
read_spef $spef

# drivers without parasitics
# The SPEF leaves out nets that have no load, such as unused carry outputs. A driver with
# loads and no parasitics would be timed as if it had no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fault "parasitic annotation of $spef could not be read"
    finish
}
set block [ord::get_db_block]
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set term [$block findITerm $name]
    if {$term eq "NULL"} { set term [$block findBTerm $name] }
    if {$term eq "NULL"} {
        fault "unannotated driver $name not found in $database"
        continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend loaded $name }
}
if {[llength $loaded]} { fault "[llength $loaded] drivers with loads have no parasitics in $spef: [lrange $loaded 0 4]" }

# functional mode
set ::clock_tree_built 1
read_sdc $sdc_func
set signoff [endpoint_slacks {}]
if {![dict size $signoff]} {
    fault "no endpoint with a hold check in mode func"
    finish
}
set func_worst [worst $signoff]
lassign [recheck $signoff {}] checked gap

# shift mode, for the scan hops
# The functional case holds scan_en at 0, which leaves the SI checks timed but under the
# functional clocks. set_mode renames the session's first mode and drops its constraints.
set func_scan {}
dict for {name entry} $signoff { if {[lindex $entry 0] eq "scan"} { dict set func_scan $name [lindex $entry 1] } }
set_mode shift
if {[llength [all_clocks]]} { fault "the functional clocks outlived set_mode shift" }
read_sdc $sdc_shift
set shift [endpoint_slacks {}]
if {![dict size $shift]} {
    fault "no endpoint with a hold check in mode shift"
    finish
}
set shift_worst [worst $shift]
lassign [recheck [dict filter $shift script {name entry} { expr {[lindex $entry 0] eq "scan"} }] {}] shift_checked shift_gap
set checked [expr {$checked + $shift_checked}]
set gap [expr {max($gap, $shift_gap)}]
if {$gap > 0.01} { fault [format "report_checks differs from the endpoint slacks by up to %.3f ps" $gap] }
set mode_changes {}
dict for {name slack} $func_scan {
    if {[dict exists $shift $name] && abs([lindex [dict get $shift $name] 1] - $slack) > 0.01} {
        lappend mode_changes [format "%s (%.2f ps in func, %.2f ps in shift)" $name $slack [lindex [dict get $shift $name] 1]]
    }
}
dict for {name entry} $signoff { if {[lindex $entry 0] eq "scan"} { dict unset signoff $name } }
dict for {name entry} $shift { if {[lindex $entry 0] eq "scan"} { dict set signoff $name $entry } }

# agreement with sign-off
# Both timers read the same layout, views and parasitics, so a worst slack more than 1 ps
# from sign-off's means that this session was set up differently.
puts $out "\nWorst hold slack (ps)\n"
puts $out "Release is the figure that the release's own run recorded: the hold stage's summary and sign-off's report.\n"
puts $out [format "%-40s %10s %10s" Check Here Release]
lassign [dict get $flow_notes stage] stage_here stage_recorded
puts $out [format "%-40s %10.2f %10s" "hold stage, SS and FF" $stage_here $stage_recorded]
puts $out [format "%-40s %10.2f %10s" "hold stage, $corner" [lindex [dict get $flow_notes worst] 0] -]
foreach mode {func shift} here [list $func_worst $shift_worst] {
    set theirs -
    if {[dict exists $own $mode]} { set theirs [format %.2f [dict get $own $mode]] }
    puts $out [format "%-40s %10.2f %10s" "sign-off, $mode, $corner" $here $theirs]
    if {$theirs ne "-" && abs($here - $theirs) > 1.0} { fault [format "worst slack in mode %s is %.2f ps, sign-off has %s ps" $mode $here $theirs] }
}
puts $out "\nThe SPEF leaves $unannotated drivers without parasitics, [llength $loaded] of them with loads."
puts $out "[llength $mode_changes] of [dict size $func_scan] scan hops change by more than 0.01 ps from the functional to the shift constraints[expr {[llength $mode_changes] ? ":" : "."}]"
foreach line [lrange $mode_changes 0 9] { puts $out "  $line" }
set flow_checked [dict get $flow_notes checked]
puts $out [format "report_checks on %d endpoints here and %d at the hold stage agrees to %.4f ps." $checked [lindex $flow_checked 0] [expr {max($gap, [lindex $flow_checked 1])}]]

# matching by pin name
# Each row holds the group, the pin, its slack at the hold stage and at sign-off, and the
# changes of slack, data arrival and required time.
set rows {}
set unmatched {}
dict for {name entry} $signoff {
    lassign $entry group slack arrival required
    if {[dict exists $flow $name]} {
        lassign [dict get $flow $name] - flow_slack flow_arrival flow_required
        lappend rows [list $group $name $flow_slack $slack [expr {$slack - $flow_slack}] \
            [expr {$arrival - $flow_arrival}] [expr {$required - $flow_required}]]
    } else {
        dict lappend unmatched $group "sign-off only: $name"
    }
}
dict for {name entry} $flow {
    if {![dict exists $signoff $name]} { dict lappend unmatched [lindex $entry 0] "hold stage only: $name" }
}
set unmatched_count [tcl::mathop::+ 0 {*}[lmap {group list} $unmatched { llength $list }]]
set total [expr {[llength $rows] + $unmatched_count}]
if {![llength $rows]} { fault "no endpoint matched" }
if {$total && $unmatched_count > 0.01 * $total} {
    fault [format "%d of %d endpoints (%.1f%%) unmatched, over the limit of 1%%" $unmatched_count $total [expr {100.0 * $unmatched_count / $total}]]
}
set by_group {}
foreach row $rows { dict lappend by_group [lindex $row 0] $row }
dict for {group list} $unmatched {
    if {![dict exists $by_group $group]} { fault "[dict get $labels $group]: none of [llength $list] endpoints matched" }
}

set file [open [file rootname $report].endpoints.tsv w]
puts $file "pin\tgroup\thold_stage_ps\tsignoff_ps\tchange_ps\tarrival_change_ps\trequired_change_ps"
foreach row [lsort -index 1 $rows] {
    lassign $row group name
    puts $file [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name $group {*}[lrange $row 2 end]]
}
close $file

# nearest rank
proc rank {sorted fraction} { lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted] - 1e-9)) - 1)}] }
proc column {rows index} { lsort -real [lmap row $rows { lindex $row $index }] }
proc spread {rows} {
    set changes [column $rows 4]
    format "%8.2f %8.2f %8.2f %8.2f" [lindex $changes 0] [rank $changes 0.01] [rank $changes 0.05] [rank $changes 0.5]
}

puts $out "\nSign-off less hold stage, by group (ps)\n"
puts $out "Each endpoint's hold slack at sign-off less its slack at the hold stage, both at $corner, for endpoints"
puts $out "matched by pin name. A negative change is slack that the hold stage saw and sign-off does not."
puts $out "Percentiles are nearest rank. Stage and Sign-off are the group's worst slack on each side.\n"
puts $out [format "%-34s %7s %9s %8s %8s %8s %8s %8s %8s" Group Matched Unmatched Stage Sign-off Min 1% 5% Median]
foreach {group label} $labels {
    set list [expr {[dict exists $by_group $group] ? [dict get $by_group $group] : {}}]
    set lost [expr {[dict exists $unmatched $group] ? [llength [dict get $unmatched $group]] : 0}]
    if {![llength $list]} {
        if {$lost} { puts $out [format "%-34s %7d %9d" $label 0 $lost] }
        continue
    }
    puts $out [format "%-34s %7d %9d %8.2f %8.2f %s" $label [llength $list] $lost \
        [lindex [column $list 2] 0] [lindex [column $list 3] 0] [spread $list]]
}

# endpoints near the margin
set near [expr {3 * $hold_margin}]
puts $out "\nSign-off less hold stage, endpoints under $near ps at the hold stage (ps)\n"
puts $out "The same figures for the endpoints that the hold stage saw under three times its margin of"
puts $out "$hold_margin ps, where a loss of that size can take the slack to zero.\n"
puts $out [format "%-34s %7s %8s %8s %8s %8s %8s %8s" Group Count Stage Sign-off Min 1% 5% Median]
foreach {group label} $labels {
    if {![dict exists $by_group $group]} continue
    set list [lmap row [dict get $by_group $group] { expr {[lindex $row 2] < $near ? $row : [continue]} }]
    if {![llength $list]} {
        puts $out [format "%-34s %7d" $label 0]
        continue
    }
    puts $out [format "%-34s %7d %8.2f %8.2f %s" $label [llength $list] [lindex [column $list 2] 0] [lindex [column $list 3] 0] [spread $list]]
}

# data and clock sides
puts $out "\nWhere the change comes from, medians by group (ps)\n"
puts $out "Arrival is the change of the worst path's data arrival and Required that of its required time"
puts $out "(capture clock, uncertainty, reconvergence credit and hold time). Slack changes by Arrival less Required.\n"
puts $out [format "%-34s %8s %8s %8s" Group Arrival Required Slack]
foreach {group label} $labels {
    if {![dict exists $by_group $group]} continue
    set list [dict get $by_group $group]
    puts $out [format "%-34s %8.2f %8.2f %8.2f" $label [rank [column $list 5] 0.5] [rank [column $list 6] 0.5] [rank [column $list 4] 0.5]]
}

foreach title {"Largest losses from the hold stage to sign-off" "Tightest endpoints at sign-off"} index {4 3} {
    puts $out "\n$title (ps)\n"
    puts $out [format "%-34s %8s %8s %8s  %s" Group Stage Sign-off Change Endpoint]
    foreach row [lrange [lsort -real -index $index $rows] 0 14] {
        lassign $row group name before after change
        puts $out [format "%-34s %8.2f %8.2f %8.2f  %s" [dict get $labels $group] $before $after $change $name]
    }
}

if {$unmatched_count} {
    puts $out "\nUnmatched endpoints, the first 20\n"
    foreach line [lrange [concat {*}[dict values $unmatched]] 0 19] { puts $out $line }
}

finish
