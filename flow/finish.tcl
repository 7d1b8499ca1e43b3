# Final database, netlist and reports

source flow/common.tcl
source flow/corners.tcl
load_corners fill {slow typical fast}
set_extraction_rules_file $platform/rcx_patterns.rules

# Final files
global_connect
save_stage final
write_sdc $layout_dir/final.sdc

# Time every corner on extracted parasitics
# The rules hold one model for every corner, so one SPEF serves flat timing
# at each of them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
file mkdir $build_dir/parasitics
write_spef $build_dir/parasitics/final.spef
write_clock_table $reports_dir/final.clocks.tsv
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final.electrical.rpt
report_stage final
report_corners final
report_design_area
