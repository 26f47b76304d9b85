source flow/lib/open.tcl

set spef $env(SPEF)
set sdc $env(SDC)
set figures $env(FIGURES)

# Every figure goes to a file of records that scripts/sdc_compare.py reads. A session that
# stops early leaves the file without its end line, so the comparison fails.
set out [open $figures w]
proc record {args} { puts $::out [join $args \t] }
record source $build/6_final.odb $spef $sdc $corner

# The budgets count from a reference register that the source constraints choose from the
# clock arrivals while they are read, so the parasitics come first.
read_db $build/6_final.odb
source $kit_rc
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# constraints as applied
# The writer leaves out set_units, so the source's own line goes in after current_design.
if {[info exists env(WRITE)]} {
    set written $env(WRITE)
    write_sdc -no_timestamp $written

    set file [open $sdc]
    set units [regexp -all -inline -line {^\s*set_units .*$} [read $file]]
    close $file
    set file [open $written]
    set text [read $file]
    close $file
    if {![regexp -line -indices {^current_design .*$} $text at]} { error "sdc applied: no current_design in $written" }
    set end [lindex $at 1]
    set text "[string range $text 0 $end]\n[join [lmap line $units { string trim $line }] \n][string range $text $end+1 end]"
    set file [open $written w]
    puts -nonewline $file $text
    close $file
    record written $written [llength $units]
}

# worst slack of each path group
foreach side {max min} check {setup hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        record group $check [$path path_group_name] [get_property $path slack]
    }
}

# worst slack through each port
foreach port [lsort -command {apply {{a b} { string compare [get_name $a] [get_name $b] }}} [get_ports *]] {
    record port [get_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]
}

record end
close $out
