# Result reset ECO: detailed route of the changed nets

source flow/common.tcl
source flow/corners.tcl
load_corners reset_edit $repair_corners
set_extraction_rules_file $platform/rcx_patterns.rules

# Route what has no wires, and repair what that disturbs
detailed_route -output_drc $reports_dir/reset_route.drc.rpt -verbose 1
set faults [check_wiring]
puts "reset_route: $faults wiring faults"

# Save before extraction, which drops the router's patches
save_stage reset_route

# Time on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -through [get_pins result_reset_gate_*/B] -format full_clock_expanded \
    > $reports_dir/reset_route.reset_path.rpt
report_checks -path_delay min -through [get_pins result_reset_gate_*/B] > $reports_dir/reset_route.reset_hold.rpt
report_stage reset_route
report_corners reset_route
