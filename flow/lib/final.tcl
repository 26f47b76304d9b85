source flow/lib/open.tcl

read_db $build/6_route.odb
set ::clock_tree_built 1
read_constraints
source $kit_rc

# chain hops timed with the rest, as in hold repair
unset_case_analysis [get_ports $scan_enable_port]

foreach {layer resistance} $kit_upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# fill
filler_placement [kit_fill_cells $vts]
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final

# timing on extracted wires, setup at the slow corner and hold at the fast one
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/6_final.spef
foreach corner_name $corners {
    read_spef -corner [string tolower $corner_name] $build/6_final.spef
}
report_stage 6_final

foreach corner_name $corners {
    set name [string tolower $corner_name]
    report_checks -corner $name -path_delay max -group_path_count 5 > $build/reports/6_final.setup_$name.rpt
    report_checks -corner $name -path_delay min -group_path_count 5 > $build/reports/6_final.hold_$name.rpt
}
