# tagus_prm strip contents

source flow/common.tcl
read_libraries
read_db $layout_dir/final.odb
puts "strip_report: final"

# Find the strips from the placed macros
set core [[block] getCoreArea]
set part_west {}
set part_east {}
set ram_west {}
set ram_east {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "prm_part"} {
        lappend part_west [$box xMin]
        lappend part_east [$box xMax]
    } else {
        lappend ram_west [$box xMin]
        lappend ram_east [$box xMax]
    }
}
set strips [dict create \
    west [list [$core xMin] [tcl::mathfunc::min {*}$part_west]] \
    gap [list [tcl::mathfunc::max {*}$part_east] [tcl::mathfunc::min {*}$ram_west]] \
    result [list [tcl::mathfunc::max {*}$ram_east] [$core xMax]]]

# Sum the logic cells in each strip
# Taps, fill and decap are left out, since they only take the space left over.
proc strip_of {x} {
    dict for {name span} $::strips {
        lassign $span low high
        if {$x >= $low && $x < $high} { return $name }
    }
    return ""
}

set cell_area [dict create west 0.0 gap 0.0 result 0.0]
set cell_count [dict create west 0 gap 0 result 0]
set cell_low [dict create]
set cell_high [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
    if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    set name [strip_of [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$name eq ""} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set cell_area $name [expr {[dict get $cell_area $name] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr cell_count $name
    if {![dict exists $cell_low $name] || $y < [dict get $cell_low $name]} { dict set cell_low $name $y }
    if {![dict exists $cell_high $name] || $y > [dict get $cell_high $name]} { dict set cell_high $name $y }
}

# Count the nets that run wholly inside each strip across horizontal cuts
# A net's extent is the box of its pins, so this counts the vertical tracks
# that the strip must carry at each height.
set extents {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {!$found} {
            set box [[$term getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    lappend extents [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set cut_step [dbu 5.0]
set busiest [dict create]
dict for {name span} $strips {
    lassign $span low high
    set best 0
    set best_y 0
    for {set y [expr {[$core yMin] + $cut_step}]} {$y < [$core yMax]} {incr y $cut_step} {
        set crossing 0
        foreach extent $extents {
            lassign $extent x0 x1 y0 y1
            if {$x0 >= $low && $x1 <= $high && $y0 < $y && $y1 > $y} { incr crossing }
        }
        if {$crossing > $best} {
            set best $crossing
            set best_y $y
        }
    }
    dict set busiest $name [list $best $best_y]
}

# Count the nets that leave the west strip through the centre channel's mouth
# The partitions block M1 to M6 beside the strip, so every net with pins on
# both sides of the strip's east edge leaves through the mouth.
lassign [dict get $strips west] west_low west_high
set mouth_nets 0
foreach extent $extents {
    lassign $extent x0 x1 y0 y1
    if {$x0 < $west_high && $x1 > $west_high} { incr mouth_nets }
}
set mouth_tracks 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    set level [$layer getRoutingLevel]
    if {$level < [[[[ord::get_db] getTech] findLayer $min_routing_layer] getRoutingLevel]} continue
    if {$level > [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]} continue
    incr mouth_tracks [expr {int($channel / [microns [$layer getPitch]])}]
}

# Count the vertical tracks that a micron of strip gives for signals
set tracks_per_um 0.0
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
    set level [$layer getRoutingLevel]
    if {$level < [[[[ord::get_db] getTech] findLayer $min_routing_layer] getRoutingLevel]} continue
    if {$level > [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]} continue
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [microns [$layer getPitch]]}]
    lappend layers [$layer getName]
}
set usable_per_um [expr {$tracks_per_um * (1.0 - $route_adjustment)}]

# Write the report
set out [open $reports_dir/final.strips.rpt w]
puts $out "strip report of the final layout"
puts $out [format "vertical signal layers %s: %.1f tracks per um, %.1f after the %.2f adjustment" \
    [join $layers ,] $tracks_per_um $usable_per_um $route_adjustment]
puts $out [format "placement density %.2f" $place_density]
puts $out ""
puts $out [format "%-7s %8s %8s %10s %8s %10s %10s %9s %9s" \
    strip width_um cells cells_um2 span_um cell_um net_cut cut_y_um route_um]
dict for {name span} $strips {
    lassign $span low high
    set width [microns [expr {$high - $low}]]
    set area [dict get $cell_area $name]
    set span_um 0.0
    set cell_width 0.0
    if {[dict get $cell_count $name]} {
        set span_um [microns [expr {[dict get $cell_high $name] - [dict get $cell_low $name]}]]
        set cell_width [expr {$area / $place_density / $span_um}]
    }
    lassign [dict get $busiest $name] nets cut_y
    puts $out [format "%-7s %8.2f %8d %10.1f %8.1f %10.2f %10d %9.1f %9.2f" \
        $name $width [dict get $cell_count $name] $area $span_um $cell_width $nets [microns $cut_y] \
        [expr {$nets / $usable_per_um}]]
}
puts $out ""
puts $out [format "mouth: %d nets cross the west strip's east edge, on %d horizontal tracks of the %.1f um channel (%d after the %.2f adjustment, %.0f%% used)" \
    $mouth_nets $mouth_tracks $channel [expr {int($mouth_tracks * (1.0 - $route_adjustment))}] $route_adjustment \
    [expr {100.0 * $mouth_nets / ($mouth_tracks * (1.0 - $route_adjustment))}]]
puts $out ""
puts $out "cell_um: width that the strip's cells take at the placement density over their span"
puts $out "net_cut: most nets inside the strip across one horizontal cut, every 5 um"
puts $out "route_um: width of vertical tracks those nets take"
close $out
puts "strip_report: wrote $reports_dir/final.strips.rpt"
