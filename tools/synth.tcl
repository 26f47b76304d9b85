# gatesyn tools/synth.tcl LEVEL NETLIST REPORT_DIR THREADS RTL_FILES..
lassign $argv level netlist report_dir threads
set rtl_files [lrange $argv 4 end]

source flow/lib/kit.tcl
source flow/$level/setup.tcl
file mkdir $report_dir

set_thread_count $threads

# libraries at the slow corner
read_liberty [kit_libs $vts SS]
foreach macro $macros {
    read_liberty [kit_macro_lib $macro]
}
foreach hard $hard_blocks {
    read_liberty [block_dir $hard]/${hard}_ss.lib
}
read_lef [concat $kit_tech_lef [kit_cell_lefs $vts]]
set_dont_use $kit_synthesis_dont_use
set_tie_cells -high [lrange $kit_tie_cells 0 1] -low [lrange $kit_tie_cells 2 3]

# registers
# Each slice's copies of valid, restart and close must stay apart, and stored values
# keep the polarity of the RTL so that equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set read_options [list -top $design]
foreach box $black_boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files
link_design

read_sdc -read_dir /opt/signoff $sdc_func
foreach margin $sdc_margins {
    read_sdc $margin
}

synthesize -effort $synthesis_effort -stages $report_dir/stages -removed $report_dir/removed.txt

report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cells.rpt
report_checks -path_count 20 > $report_dir/paths.rpt
report_estimate > $report_dir/estimate.rpt
write_netlist $netlist
