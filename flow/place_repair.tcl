# Electrical repair after placement

source flow/common.tcl
load_stage scan_stitch
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout
repair_design

estimate_parasitics -placement
report_stage place_repair
save_stage place_repair
