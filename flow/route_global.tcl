# Global route and repair on its parasitics

source flow/common.tcl
source flow/corners.tcl
load_corners cts $repair_corners
set_extraction_rules_file $platform/rcx_patterns.rules

# Route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/route_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_global_first

# Repair on the routes and follow the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/route_global.congestion.rpt

# Antennas, for the record: the platform's LEF has no antenna rules
check_antennas -report_file $reports_dir/route_global.antenna.rpt

estimate_parasitics -global_routing
write_clock_table $reports_dir/route_global.clocks.tsv
report_clock_skew
report_stage route_global
report_corners route_global
report_design_area
save_stage route_global
