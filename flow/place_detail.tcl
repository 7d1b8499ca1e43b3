# Detailed placement

source flow/common.tcl
load_stage spares

# Move each SRAM's clock gate beside the SRAM's clock pin
# The placer leaves a gate near its enable logic, up to 100 um from the pin,
# and the gate's weak output then drives that wire in the clock path.
set gates 0
foreach inst [macro_instances] {
    set gate [macro_clock_gate $inst]
    if {$gate eq "NULL"} continue
    set pin [[$inst findITerm $macro_clock_pin] getBBox]
    set box [$inst getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [dbu [expr {$macro_halo + 0.5}]]
    set width [[$gate getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap - $width}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    set y [expr {min($pin_y, [$box yMax] - [[$gate getMaster] getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates
}
puts "place_detail: $gates clock gates moved beside their macros' clock pins"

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
