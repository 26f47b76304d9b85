set level $env(LEVEL)
set build $env(BUILD)
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : [list $corner]}]

source flow/lib/kit.tcl
source flow/lib/query.tcl
source flow/$level/setup.tcl

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $vts] { read_lef $lef }
foreach macro $macros { read_lef [kit_macro_lef $macro] }
foreach hard $hard_blocks { read_lef [block_dir $hard]/$hard.lef }

# With several corners each gets its own libraries. The memories have a typical view only,
# which then serves every corner.
set corner_option {}
if {[llength $corners] > 1} { define_corners {*}[string tolower $corners] }
foreach corner_name $corners {
    if {[llength $corners] > 1} { set corner_option [list -corner [string tolower $corner_name]] }
    foreach lib [kit_libs $vts $corner_name] { read_liberty {*}$corner_option $lib }
    foreach macro $macros { read_liberty {*}$corner_option [kit_macro_lib $macro] }
    foreach hard $hard_blocks { read_liberty {*}$corner_option [block_dir $hard]/${hard}_[string tolower $corner_name].lib }
}

# The flow's own margins follow the mode's constraints; sign-off reads only the latter.
proc read_constraints {} {
    read_sdc $::sdc_func
    foreach margin $::sdc_margins { read_sdc $margin }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog $::build/$name.v
    write_sdc $::build/$name.sdc
}

proc report_stage {name} {
    set out $::build/reports
    file mkdir $out
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 > $out/$name.hold.rpt
    report_wns > $out/$name.summary.rpt
    report_tns >> $out/$name.summary.rpt
    report_worst_slack -max >> $out/$name.summary.rpt
    report_worst_slack -min >> $out/$name.summary.rpt
    report_design_area >> $out/$name.summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$name.drv.rpt
}
