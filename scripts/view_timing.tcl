set level $env(LEVEL)
set build $env(BUILD)
set corner $env(CORNER)
set side $env(SIDE)
set figures $env(FIGURES)

# Every figure goes to a file of records that scripts/view_compare.tcl reads. A session that
# stops early leaves the file without its end line, so the comparison fails.
set out [open $figures w]
proc record {args} { puts $::out $args }
record corner $corner
record side $side

# routed level, timed as sign-off times it
# The parasitics come before the constraints, because the budgets count from a reference
# register that the constraints choose from the clock arrivals while they are read.
if {$side eq "routed"} {
    set spef $env(SPEF)
    source flow/lib/open.tcl
    read_db $build/6_final.odb
    source $kit_rc
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    record source $build/6_final.odb $spef $sdc_func

    set references {}
    foreach clock [all_clocks] {
        set options [at_mean_arrival [get_name $clock]]
        set at [lsearch -exact $options -reference_pin]
        if {$at >= 0} { dict set references [get_name $clock] [lindex $options $at+1] }
    }

    dict for {name pin} $references {
        record origin $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]
    }
    foreach check {setup hold} delay {max min} {
        set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        if {$worst ne ""} { record design $check [expr {[$worst slack] * 1e12}] }
    }
}

# timing view, as the only instance of a wrapper with the same ports
if {$side eq "view"} {
    set view_lib $env(VIEW_LIB)
    set routed $env(ROUTED_FIGURES)
    source flow/lib/kit.tcl
    source flow/$level/setup.tcl
    foreach lib [kit_libs $vts $corner] { read_liberty $lib }
    read_liberty $view_lib
    set cell [get_lib_cells */$design]
    if {[llength $cell] != 1} { error "view timing: no cell $design in $view_lib" }

    set bits {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set bus [get_name $pin]
        if {[regexp {^(.*)\[(\d+)\]$} $bus -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            dict set bits $bus {}
        }
        dict set directions $bus [get_property $pin direction]
    }
    set wrapper [file rootname $figures].v
    set netlist [open $wrapper w]
    puts $netlist "module ${design}_view ([join [dict keys $bits] {, }]);"
    dict for {bus indices} $bits {
        set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
        puts $netlist "  [dict get $directions $bus] $range$bus;"
    }
    puts $netlist "  $design u_view ([join [lmap bus [dict keys $bits] {format .%s(%s) $bus $bus}] {, }]);"
    puts $netlist "endmodule"
    close $netlist
    read_verilog $wrapper
    link_design ${design}_view
    record source $view_lib $sdc_func

    # budgets moved to the routed reference registers
    # The routed level times its port budgets from the clock arrival at one reference
    # register, which the view does not have, so each delay moves by that register's arrival
    # at this corner: late for input setup and output hold, early for the other two.
    set origins {}
    set file [open $routed]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "origin"} { dict set origins [lindex $line 1] [lrange $line 2 3] }
    }
    close $file
    proc moved {command args} {
        if {"-reference_pin" in $args} { error "view timing: $command with a reference pin" }
        set at [lsearch -exact $args -clock]
        if {$at < 0} { error "view timing: $command without a clock" }
        set clock [lindex $args $at+1]
        if {![dict exists $::origins $clock]} { error "view timing: no routed reference register for $clock" }
        lassign [dict get $::origins $clock] early late
        set at [expr {[llength $args] - 2}]
        set delay [lindex $args $at]
        if {"-max" ni $args && "-min" ni $args} {
            moved $command -max {*}$args
            moved $command -min {*}$args
            return
        }
        if {$command eq "set_input_delay"} {
            lset args $at [expr {$delay + ("-max" in $args ? $late : $early)}]
        } else {
            lset args $at [expr {$delay - ("-max" in $args ? $early : $late)}]
        }
        ::view_check::$command {*}$args
    }
    namespace eval ::view_check {}
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::view_check::$command
        proc ::$command {args} "moved $command {*}\$args"
    }

    # The view's clock-to-output arcs hold nominal delays and take the derates of the
    # constraints as any cell does, while its setup and hold arcs hold the level's derated
    # paths already. Derates of the level's own cells go, as those cells are inside the view.
    set file [open $sdc_func]
    set text [regsub -all -line {^set_timing_derate .*\[get_(lib_)?cells .*$} [read $file] ""]
    close $file
    set copy [file rootname $figures].sdc
    set file [open $copy w]
    puts $file $text
    close $file
    read_sdc $copy
    set_propagated_clock [all_clocks]
}

# worst slack of each port, with the reconvergence credit of its path
# Clock ports are left out, since their slack is that of every register path.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} continue
    set fields [list port $name $direction]
    foreach check {setup hold} delay {max min} {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set worst ""
        foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
        }
        if {$worst eq ""} {
            lappend fields $check - - -
            continue
        }
        set clock [get_property $worst [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        lappend fields $check $clock [format %.3f [expr {[$worst slack] * 1e12}]] [format %.3f [expr {abs([$worst check_crpr]) * 1e12}]]
    }
    record {*}$fields
}
record end
close $out
