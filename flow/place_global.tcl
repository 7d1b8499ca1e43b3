# Global placement

source flow/common.tcl
load_stage scan_swap

# Place roughly with the pins free, then settle the pins against that placement
global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers M4 -ver_layers $pin_layer

# Place for timing and routes from the settled pins
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage place_global
save_stage place_global
