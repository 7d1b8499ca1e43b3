# tagus_prm hold cells by what they serve, and the input ports' timing

source flow/common.tcl
source flow/corners.tcl
set stage $::env(REPORT_STAGE)
set prefix $reports_dir/$stage.hold_cells
puts "hold_report: $stage"

load_corners $stage $repair_corners
if {$stage in {route_detail eco fill final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# A source is a port bus, or "flop" for a register's output
proc source_name {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return [regsub {\[\d+\]$} $name {}]
    }
    return flop
}

# Cells of hold repair and of the input delay step, named by their prefix
set cell_area_all 0.0
set groups [dict create]
set total_count 0
set total_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [cell_area $inst]
    set cell_area_all [expr {$cell_area_all + $area}]
    set name [$inst getName]
    if {![regexp {^(hold|port_delay)\d*} $name -> kind]} continue
    set sources {}
    foreach start [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
        lappend sources [source_name $start]
    }
    set sources [lsort -unique $sources]
    set key "$kind [join $sources ,]"
    set x [microns [lindex [$inst getLocation] 0]]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 $x $x]
    }
    lassign [dict get $groups $key] count sum low high
    dict set groups $key [list [expr {$count + 1}] [expr {$sum + $area}] [expr {min($low, $x)}] [expr {max($high, $x)}]]
    incr total_count
    set total_area [expr {$total_area + $area}]
}

set out [open $prefix.rpt w]
puts $out "# $stage: cells of hold repair (hold*) and of the input delay step (port_delay*), by the"
puts $out "# ports or flops whose paths they sit on; x is the span of their placement in um"
puts $out [format "%-12s %-40s %6s %9s %14s" kind sources cells area_um2 x_um]
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count sum low high
    lassign $key kind sources
    puts $out [format "%-12s %-40s %6d %9.2f %6.1f-%-6.1f" $kind $sources $count $sum $low $high]
}
puts $out [format "total %d cells, %.2f um2, %.2f%% of %.2f um2 of cells" $total_count $total_area \
    [expr {100.0 * $total_area / $cell_area_all}] $cell_area_all]

# Worst hold at the fast corner and setup at the slow corner from the
# header and post ports, with the parasitics named
set inputs [get_ports {hdr_valid hdr_key[*] hdr_msg_id[*] post_valid post_key[*] post_src_wild post_tag_wild post_desc[*]}]
foreach {corner side} {fast min slow max slow min fast max} {
    set paths [find_timing_paths -from $inputs -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "hold_report: no $side path from the header and post ports at $corner" }
    set path [lindex $paths 0]
    puts $out [format "header and post inputs %s %s slack %.1f ps to %s (%s)" $corner \
        [expr {$side eq "min" ? "hold" : "setup"}] [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path endpoint]] $parasitics]
}
close $out
puts "hold_report: $prefix.rpt"
