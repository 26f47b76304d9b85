# repair on global routes
repair_design
repair_timing -setup
detailed_placement

# A fresh route, so that the congestion of record counts every repair.
global_route -congestion_report_file $build/reports/5_grt.congestion.rpt -verbose

# memory outputs, timed with the flow's margin on their clock to output
estimate_parasitics -global_routing
set memory_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == output"]
report_checks -path_delay max -through $memory_outputs -group_path_count 5 > $build/reports/5_grt.memory_outputs.rpt
