# tagus_prm global placement

source flow/common.tcl
load_stage scan_swap

# Place for timing and routes, with the pins where the floorplan put them
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage place_global
save_stage place_global
