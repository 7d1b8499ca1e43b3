# tagus_prm timing of a stage in one mode

source flow/common.tcl
source flow/corners.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(TIMING_MODE)
set prefix $reports_dir/$stage.$mode
puts "mode_report: $stage in mode $mode"

# Read the stage at the repair corners with the mode's own constraints
# Case analysis stays as the mode sets it, unlike in the flow's stages.
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
source $platform/setRC.tcl
clock_wires

# Extracted wires once routed, estimated before
if {$stage in {route_detail eco fill final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# Report each corner's worst paths and slacks
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $prefix.hold.rpt
set out [open $prefix.modes.rpt w]
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out [format "%s %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f (%s)" \
        $stage $mode $name \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}] $parasitics]
}

# List the worst hold endpoints of each corner
foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scene [$scene name] -group_path_count 5 \
            -endpoint_path_count 1 -sort_by_slack] {
        puts $out [format "  %s hold %8.1f ps  %s -> %s" [$scene name] [expr {[$path slack] * 1e12}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $out
puts "mode_report: $prefix.modes.rpt"
