# Filler cells

source flow/common.tcl
source flow/corners.tcl
load_corners eco $repair_corners

# Fill every gap in the rows and tie the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Fillers carry no signal metal, so the routing must stay clean
detailed_route -check_only -output_drc $reports_dir/fill.drc.rpt
save_stage fill
