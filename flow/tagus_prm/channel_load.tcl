# tagus_prm centre channel load

source flow/common.tcl
load_stage place_detail
estimate_parasitics -placement
puts "channel_load: place_detail"


# Route globally to judge the centre channel, without saving the routes
set guide_file $reports_dir/placed.guide
global_route -guide_file $guide_file -allow_congestion -congestion_report_file $reports_dir/placed.congestion.rpt

# Find the channel between the partition rows
set north_bottom {}
set south_top {}
set array_west {}
set array_east {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne "prm_part"} continue
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre > [[[block] getDieArea] yMax] / 2} {
        lappend north_bottom [$box yMin]
    } else {
        lappend south_top [$box yMax]
    }
    lappend array_west [$box xMin]
    lappend array_east [$box xMax]
}
set channel_low [tcl::mathfunc::max {*}$south_top]
set channel_high [tcl::mathfunc::min {*}$north_bottom]
set array_west [tcl::mathfunc::min {*}$array_west]
set array_east [tcl::mathfunc::max {*}$array_east]

# Count the tracks of each horizontal layer inside the channel
set layers {}
set tracks {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    set name [$layer getName]
    if {$name ni {M2 M4 M6}} continue
    set grid [[block] findTrackGrid $layer]
    set count 0
    foreach y [$grid getGridY] {
        if {$y > $channel_low && $y < $channel_high} { incr count }
    }
    lappend layers $name
    dict set tracks $name $count
}

# Cut the channel at quarter points and count the guides that cross each cut
set cuts {}
foreach share {0.25 0.5 0.75} {
    lappend cuts [expr {round($array_west + $share * ($array_east - $array_west))}]
}
set crossing {}
set guides [open $guide_file]
set net ""
while {[gets $guides line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $line ni {( )}} {
        set net $line
        continue
    }
    if {[llength $words] != 5} continue
    lassign $words x0 y0 x1 y1 layer
    if {![dict exists $tracks $layer] || $y1 <= $channel_low || $y0 >= $channel_high} continue
    foreach cut $cuts {
        if {$x0 < $cut && $x1 > $cut} { dict set crossing $cut $layer $net 1 }
    }
}
close $guides

set out [open $reports_dir/placed.channel.rpt w]
puts $out [format "centre channel y %.3f to %.3f um, cuts at x %s um" \
    [microns $channel_low] [microns $channel_high] [lmap cut $cuts { format %.1f [microns $cut] }]]
puts $out [format "%-6s %8s %8s %8s %8s" layer tracks 0.25 0.5 0.75]
set total_tracks 0
set total_nets [dict create]
foreach layer $layers {
    set row [list $layer [dict get $tracks $layer]]
    incr total_tracks [dict get $tracks $layer]
    foreach cut $cuts {
        set nets 0
        if {[dict exists $crossing $cut $layer]} { set nets [dict size [dict get $crossing $cut $layer]] }
        lappend row $nets
        dict incr total_nets $cut $nets
    }
    puts $out [format "%-6s %8d %8d %8d %8d" {*}$row]
}
set row [list all $total_tracks]
foreach cut $cuts {
    lappend row [format "%.1f%%" [expr {100.0 * [dict get $total_nets $cut] / $total_tracks}]]
}
puts $out [format "%-6s %8d %8s %8s %8s" {*}$row]
close $out
puts "channel_load: channel load in $reports_dir/placed.channel.rpt"
