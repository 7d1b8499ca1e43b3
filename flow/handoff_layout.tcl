# Hand-off parasitics and LVS netlist

source flow/common.tcl
source flow/corners.tcl
set handoff_dir $::env(HANDOFF_DIR)
puts "handoff_layout: $design into $handoff_dir"

# Read the final layout from its DEF
# The layout database is of a newer schema than openroad reads, so the DEF,
# which holds every cell and wire, stands in for it.
foreach lib [corner_libraries slow] {
    read_liberty $lib
}
read_physical
read_def $layout_dir/final.def

# Write the LVS netlist with every cell and the supplies
# Extraction drops the router's patches from the database, so this comes first.
write_verilog -include_pwr_gnd $handoff_dir/$design.lvs.v
set cells [llength [[block] getInsts]]
puts "handoff_layout: wrote $design.lvs.v with $cells cells"

# Extract with the kit's wire and via resistances
# The rules hold one model, so this SPEF serves the slow, typical and fast
# corners alike.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/$design.spef
puts "handoff_layout: wrote $design.spef"
