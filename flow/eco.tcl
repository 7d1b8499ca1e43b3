# Timing ECO on the routed database

source flow/common.tcl
source flow/corners.tcl
load_corners route_detail $repair_corners
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco_before

# Repair only where a corner is under the margins, then route and extract again
set missed 0
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] * 1e12 < $eco_setup_margin
            || [sta::worst_slack_scene $scene min] * 1e12 < $eco_hold_margin} { set missed 1 }
}
if {$missed} {
    repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -output_drc $reports_dir/eco.drc.rpt]
    set faults [check_wiring]
    puts "eco: $faults wiring faults"
} else {
    puts "eco: every corner meets setup and hold with margin, nothing to repair"
}

save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco
report_corners eco
