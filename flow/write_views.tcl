# Partition views for the top

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
puts "write_views: $design at $corner into $view_dir"

# Read the final layout with one corner's cells
# Each corner has a session of its own, so that no view takes another
# corner's clock-to-output times.
source flow/corners.tcl
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $layout_dir/final.odb

# Drop the driving cells from the constraints
# The timing model would otherwise count the port's driver into every arc.
set model_sdc $view_dir/$design.$corner.sdc
set source [open $sdc_file]
set target [open $model_sdc w]
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell*" [string trim $line]]} continue
    puts $target $line
}
close $source
close $target

# Time the routed partition behind its tree, with the scan ports free
set ::clock_tree_built 1
set sdc_file $model_sdc
read_constraints
set_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Write the abstract once, and the timing model of this corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "write_views: wrote $view_dir/${design}_$corner.lib"
