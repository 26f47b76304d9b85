set level [expr {[info exists env(LEVEL)] ? $env(LEVEL) : "flat"}]

# design
# The flat design is the top with the tiles' own netlists. A level alone is its netlist with
# its own parasitics, and the top takes the tile's timing view.
if {$level eq "flat"} {
    source scripts/flat_design.tcl
    set netlists "$env(TOP_NETLIST), $env(TILE_NETLIST) for u_tile0 to u_tile7"
    set title "flat (top and 8 tiles)"
} elseif {$level in {adccal adccal_tile}} {
    set corner $env(CORNER)
    source flow/lib/kit.tcl
    source flow/$level/setup.tcl

    set tile_dir [file dirname $env(TILE_NETLIST)]
    set netlist [expr {$level eq "adccal" ? $env(TOP_NETLIST) : $env(TILE_NETLIST)}]
    set spef [expr {$level eq "adccal" ? $env(TOP_SPEF) : $env(TILE_SPEF)}]
    set stage [expr {$level eq "adccal" ? $env(TOP_STAGE) : $env(TILE_STAGE)}]
    set netlists $netlist
    set title "$level alone"
    set parasitics "$level $stage, extracted ($spef)"
    if {$stage ne "6_final"} { error "grade census: $level at $stage, the routed stage 6_final expected" }

    foreach lib [kit_libs $vts $corner] { read_liberty $lib }
    foreach macro $macros { read_liberty [kit_macro_lib $macro] }
    foreach hard $hard_blocks {
        set view $tile_dir/${hard}_[string tolower $corner].lib
        read_liberty $view
        append netlists ", the tiles as $view"
    }
    read_verilog $netlist
    link_design $design
    read_spef $spef

    set sdc [expr {[info exists env(SDC)] ? $env(SDC) : $sdc_func}]
    if {[info exists env(GRADE)]} { set ::grade $env(GRADE) }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    error "grade census: LEVEL '$level' is none of flat, adccal, adccal_tile"
}

set check [dict get {SS setup FF hold} $corner]
set side [dict get {setup max hold min} $check]
set periods [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]
set grade_text [expr {[info exists env(GRADE)] ? "GRADE=$env(GRADE)" : "GRADE unset"}]

# The grades' periods differ by 55.5 ps. An endpoint that passes by less than that at
# 1.2 GHz is counted apart, as it is the first to go when the period shrinks further.
set step 55.5

proc ps {time} { format %.1f $time }

# names and sides
proc port_group {name} {
    foreach {pattern group} {obs_* obs pass_* pass trim_* trim s_axi_* s_axi/irq irq s_axi/irq rst_n reset axi_rst_n reset scan_* scan} {
        if {[string match $pattern $name]} { return $group }
    }
    return ""
}

proc instance_of {pin_name} { string range $pin_name 0 [expr {[string last / $pin_name] - 1}] }

# The tile alone stands in for every tile, and its beat and drain ports for the top's side.
proc side_of {pin_name} {
    if {$::level eq "adccal_tile"} {
        if {[string first / $pin_name] < 0} {
            return [expr {[regexp {^(beat_|drain_)} $pin_name] ? "top" : "port"}]
        }
        return tile0
    }
    if {[string first / $pin_name] < 0} { return port }
    if {[regexp {^u_tile(\d+)/} $pin_name -> tile]} { return tile$tile }
    return top
}

set spine_pattern {^(spine\[|return_stage\[|select[12]_|drain_sum\[|stage[12]_capture|close1|window_close|beat_count\[|window_count\[|bad_decision)}

# One class for each path, from its start and end pins, their clocks and whether either is
# a memory pin. An accumulator's update starts at its own bits, its term register or the
# restart copy of its slice, so all three count as its loop.
proc classify {start end start_clock end_clock memory} {
    set from [side_of $start]
    set to [side_of $end]
    if {$from eq "port" || $to eq "port"} {
        set group [port_group [expr {$from eq "port" ? $start : $end}]]
        return [expr {$group eq "" ? "" : "port $group"}]
    }
    if {[string match */SI $end]} { return "scan shift" }
    if {$memory} { return macro }
    if {$start_clock ne $end_clock} {
        if {$start_clock eq "clk" && $end_clock eq "axi_clk"} { return "clk to axi_clk" }
        if {$start_clock eq "axi_clk" && $end_clock eq "clk"} { return "axi_clk to clk" }
        return ""
    }
    if {$end_clock eq "axi_clk"} { return "axi_clk internal" }
    if {$end_clock ne "clk"} { return "" }
    if {[string match tile* $from] && $from eq $to} {
        if {[regexp {^((.*\.u_slice)\..*)\.accumulator\[} $end -> sum slice]
            && ([string first $sum. $start] == 0 || [string first $slice.slice_restart $start] == 0)} {
            return "accumulator loop"
        }
        return "tile internal other"
    }
    if {$from eq "top" && [string match tile* $to]} { return "tile inputs" }
    if {[string match tile* $from] && $to eq "top"} { return "tile outputs" }
    if {$from ne "top" || $to ne "top"} { return "" }
    set start_cell [instance_of $start]
    set end_cell [instance_of $end]
    if {[regexp $::spine_pattern $start_cell] || [regexp $::spine_pattern $end_cell]} { return spine }
    if {[string match u_feeder.* $start_cell] || [string match u_feeder.* $end_cell]} { return feeder }
    if {[string match u_pass.* $start_cell] && [string match u_pass.* $end_cell]} { return pass-through }
    return "other top internal"
}

set classes {
    "accumulator loop" "tile internal other" "tile inputs" "tile outputs" feeder spine pass-through
    macro "clk to axi_clk" "axi_clk to clk" "axi_clk internal" "port obs" "port pass" "port trim"
    "port s_axi/irq" "port reset" "port scan" "scan shift" "other top internal"
}

proc clock_name {clock} { expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]} }

proc memory_pin {pin_name} {
    if {[string first / $pin_name] < 0} { return 0 }
    string match fakeram* [get_property [get_cells [instance_of $pin_name]] ref_name]
}

# cells on the data path, the capturing cell left out
proc path_cells {path_end} {
    set end [get_full_name [$path_end pin]]
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin]} continue
        set name [get_full_name $pin]
        if {$name eq $end || [string first / $name] < 0} continue
        dict set cells [instance_of $name] 1
    }
    dict keys $cells
}

proc vt_of {cell} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [get_property [get_cells $cell] ref_name] -> vt]} { return other }
    dict get {SL slvt L lvt R rvt} $vt
}

proc vt_mix {cells} {
    set mix {slvt 0 lvt 0 rvt 0 other 0}
    foreach cell $cells { dict incr mix [vt_of $cell] }
    return $mix
}

# Register family of a pin, its instance name with the tile and every index left out.
proc family {pin_name} {
    set name [expr {[string first / $pin_name] < 0 ? $pin_name : [instance_of $pin_name]}]
    regsub {^u_tile\d+/} $name {} name
    regsub {\$.*$} $name {} name
    regsub -all {\[\d+\]} $name {[]} name
    return $name
}
set broad_classes {"accumulator loop" "tile internal other" "other top internal"}
set families {}

# every endpoint, its worst path
set start_time [clock milliseconds]
set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { error "grade census: no timed endpoint" }

foreach class $classes {
    dict set census $class {count 0 worst "" total 0.0 failing 0 near 0 path "" cells {}}
}
set unclassified {}
set seen {}
foreach path_end $ends {
    set end [get_full_name [$path_end pin]]
    if {[dict exists $seen $end]} { error "grade census: endpoint $end listed twice" }
    dict set seen $end 1
    set start [get_full_name [$path_end startpoint]]
    set start_clock [clock_name [get_property $path_end startpoint_clock]]
    set end_clock [clock_name [get_property $path_end endpoint_clock]]
    set memory [expr {[memory_pin $start] || [memory_pin $end]}]
    set class [classify $start $end $start_clock $end_clock $memory]
    if {$class eq ""} {
        lappend unclassified "$start ($start_clock) -> $end ($end_clock)"
        continue
    }

    set slack [get_property $path_end slack]
    if {$class in $broad_classes} {
        set pair "[family $start] -> [family $end]"
        set figures [expr {[dict exists $families $class $pair] ? [dict get $families $class $pair] : {0 "" 0}}]
        lassign $figures count worst failing
        incr count
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { incr failing }
        dict set families $class $pair [list $count $worst $failing]
    }
    dict with census $class {
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set path $path_end
        }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
            lappend cells {*}[path_cells $path_end]
        } elseif {$slack < $step} {
            incr near
        }
    }
}
set elapsed [expr {([clock milliseconds] - $start_time) / 1000.0}]

# report
set out [open $env(REPORT) w]
puts $out "Grade census of $design, $title, $check at $corner, written by scripts/grade_census.tcl (make grade-census)."
puts $out "Netlists: $netlists."
puts $out "Parasitics: $parasitics."
puts $out "Constraints: $sdc, $grade_text (::grade $::grade), [join $periods {, }], propagated clocks."
if {$level eq "adccal_tile"} {
    puts $out "The tile's beat and drain ports stand for the top's side of the tile inputs and outputs."
}
puts $out ""
puts $out "Endpoints: [llength $ends], each at its worst path. Unclassified: [llength $unclassified]. Enumerated and classified in $elapsed s."
puts $out "Worst, TNS and failing are per endpoint, TNS the sum of the negative slacks. Near counts the endpoints that"
puts $out "pass setup by less than $step ps."
puts $out "Vt columns count SLVT/LVT/RVT cells (others after a plus), on the worst path of the class, and over the"
puts $out "distinct cells of every failing path of the class. The capturing cell is left out."
puts $out "Classes go by the start and end of each endpoint's worst path. A path from or to a port goes by the port's"
puts $out "group, a path to a scan-in pin (SI) is scan shift, and only then come memories and clock crossings. An"
puts $out "accumulator loop ends at an accumulator bit and starts at the same accumulator, its term register or the"
puts $out "restart copy of its slice. Spine holds the beat, capture, close, counter, select and return stages."
puts $out ""
puts $out [format "%-20s %9s %9s %11s %8s %6s  %-12s %s" Class Endpoints "Worst ps" "TNS ps" Failing Near "Worst path" "Failing paths"]

# The period does not bear on hold, so near is left out there.
proc near_text {near} { expr {$::check eq "setup" ? $near : "-"} }

proc mix_text {mix} {
    set text [join [list [dict get $mix slvt] [dict get $mix lvt] [dict get $mix rvt]] /]
    expr {[dict get $mix other] ? "$text+[dict get $mix other]" : $text}
}

set all {count 0 worst "" total 0.0 failing 0 near 0}
foreach class $classes {
    dict with census $class {
        if {!$count} {
            puts $out [format "%-20s %9d" $class 0]
            continue
        }
        set worst_mix [mix_text [vt_mix [path_cells $path]]]
        set failing_mix [expr {$failing ? [mix_text [vt_mix [lsort -unique $cells]]] : "-"}]
        puts $out [format "%-20s %9d %9s %11s %8d %6s  %-12s %s" $class $count [ps $worst] [ps $total] $failing [near_text $near] $worst_mix $failing_mix]
        dict incr all count $count
        dict incr all failing $failing
        dict incr all near $near
        dict set all total [expr {[dict get $all total] + $total}]
        if {[dict get $all worst] eq "" || $worst < [dict get $all worst]} { dict set all worst $worst }
    }
}
dict with all {
    puts $out [format "%-20s %9d %9s %11s %8d %6s" all $count [ps $worst] [ps $total] $failing [near_text $near]]
}

puts $out "\nWorst path of each class\n"
foreach class $classes {
    set path [dict get $census $class path]
    if {$path eq ""} continue
    puts $out [format "%-20s %9s  %s -> %s" $class [ps [get_property $path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

# the broad classes by register family, 8 worst of each
foreach class $broad_classes {
    if {![dict exists $families $class]} continue
    puts $out "\n$class, by register family\n"
    puts $out [format "%9s %9s %8s  %s" Endpoints "Worst ps" Failing "Start -> end"]
    foreach {pair figures} [lrange [lsort -stride 2 -index {1 1} -real [dict get $families $class]] 0 15] {
        lassign $figures count worst failing
        puts $out [format "%9d %9s %8d  %s" $count [ps $worst] $failing $pair]
    }
}

# worst paths in short
# The largest cell delay is an output's arrival less that of the cell's input on the path,
# and the largest net delay an input's arrival less that of the driver.
# The tiles repeat each path, so a path is listed once with the number of tiles whose copy
# is within 1 ps of it.
set worst_paths {}
foreach path_end $ends {
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    regsub {^u_tile\d+/} $start {u_tile*/} start_key
    regsub {^u_tile\d+/} $end {u_tile*/} end_key
    set key "$start_key $end_key"
    if {[dict exists $worst_paths $key]} {
        lassign [dict get $worst_paths $key] first copies
        if {[get_property $path_end slack] < [get_property $first slack] + 1.0} { dict set worst_paths $key [list $first [incr copies]] }
    } elseif {[dict size $worst_paths] < 10} {
        dict set worst_paths $key [list $path_end 1]
    }
}

puts $out "\n[string totitle $check], 10 worst paths\n"
puts $out "Cells counts the data path from the launching register, the capturing cell left out."
puts $out "Delays are in ps with the derates applied. Tiles is the number of tiles with the same path. The clock"
puts $out "figures are its arrival at the launching and capturing registers, before the reconvergence credit.\n"
foreach {key figures} $worst_paths {
    lassign $figures path_end copies
    set points {}
    foreach point [$path_end points] {
        set pin [$point pin]
        lappend points [list $pin [expr {[$point arrival] * 1e12}]]
    }
    if {[get_full_name [lindex $points 0 0]] eq [get_full_name [$path_end pin]]} { set points [lreverse $points] }
    set launch ""
    set pins [[$path_end path] pins]
    if {[get_full_name [lindex $pins 0]] ne [get_full_name [$path_end pin]]} { set pins [lreverse $pins] }
    foreach pin $pins {
        if {[sta::is_clock $pin]} {
            set launch $pin
            break
        }
    }
    set previous [expr {$launch eq "" ? "" : [list $launch [get_property $launch arrival_${side}_rise]]}]
    set launch_text [expr {$launch eq "" ? "-" : [ps [lindex $previous 1]]}]
    set capture_text [ps [expr {[$path_end target_clk_delay] * 1e12}]]
    set cell_delay {0 -}
    set net_delay {0 -}
    foreach point $points {
        lassign $point pin arrival
        set data [expr {![sta::is_clock $pin]}]
        if {$data && $previous ne ""} {
            set delay [expr {$arrival - [lindex $previous 1]}]
            set name [get_full_name $pin]
            if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
                set cell [instance_of $name]
                if {$delay > [lindex $cell_delay 0]} { set cell_delay [list $delay "$cell ([get_property [get_cells $cell] ref_name])"] }
            } else {
                set net [expr {[string first / $name] < 0 ? $name : [get_full_name [get_nets -of_objects $pin]]}]
                if {$delay > [lindex $net_delay 0]} { set net_delay [list $delay $net] }
            }
        }
        set previous $point
    }
    set tiles [expr {[string match u_tile* $key] ? "$copies tiles  " : ""}]
    puts $out [format "%8s ps  %3d cells  %s%s -> %s" [ps [get_property $path_end slack]] [llength [path_cells $path_end]] \
        $tiles [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
    puts $out [format "             clock at launch %s, at capture %s, largest cell %.1f %s, largest net %.1f %s" \
        $launch_text $capture_text {*}$cell_delay {*}$net_delay]
}

if {[llength $unclassified]} {
    puts $out "\nUnclassified endpoints, the first 20\n"
    foreach text [lrange $unclassified 0 19] { puts $out $text }
}
close $out

if {[llength $unclassified]} {
    puts "grade census of $level at $corner: [llength $unclassified] unclassified endpoints, see $env(REPORT)"
    exit 1
}
