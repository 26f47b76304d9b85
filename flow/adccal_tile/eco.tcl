# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
