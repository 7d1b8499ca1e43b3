# Detailed route

source flow/common.tcl
source flow/corners.tcl
load_corners route_global $repair_corners
set_extraction_rules_file $platform/rcx_patterns.rules

# Route
detailed_route -output_drc $reports_dir/route_detail.drc.rpt -verbose 1
set faults [check_wiring]
puts "route_detail: $faults wiring faults"

# Save before extraction, which drops the router's patches
save_stage route_detail

# Time on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_clock_table $reports_dir/route_detail.clocks.tsv
report_clock_skew
report_stage route_detail
report_corners route_detail
report_design_area
