# Detailed placement

source flow/common.tcl
load_stage place_repair

# Legalize and polish
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place_detail
report_design_area
save_stage place_detail

# Congestion of a trial global route, which is not saved
global_route -congestion_report_file $reports_dir/place_detail.congestion.rpt -verbose
