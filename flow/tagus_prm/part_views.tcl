# prm_part views for the top

source flow/common.tcl
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir
puts "part_views: $design $stage at $corner into $view_dir"

# Read the placed partition with the corner's cells
# Each corner gets a session of its own, so no view takes another corner's
# clock-to-output times.
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_code}_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $layout_dir/$stage.odb

# Drop the driving cells from the constraints
# The timing model would otherwise count the port driver into every arc.
set model_sdc $view_dir/$design.model.sdc
set source [open $sdc_file]
set target [open $model_sdc w]
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell*" [string trim $line]]} continue
    puts $target $line
}
close $source
close $target
read_sdc $model_sdc
source $platform/setRC.tcl
set_layers

# Time the scan ports too
unset_case_analysis [get_ports scan_en]

# Write the abstract and the timing model
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "part_views: wrote $view_dir/$design.lef and $view_dir/${design}_$corner.lib"
