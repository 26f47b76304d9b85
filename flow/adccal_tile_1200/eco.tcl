# repair on global routes
repair_design
repair_timing -setup
detailed_placement

# A fresh route, so that the congestion of record counts every repair.
global_route -congestion_report_file $build/reports/5_grt.congestion.rpt -verbose
