# tagus_prm placement timing

source flow/common.tcl
set mode $::env(TIMING_MODE)
set stage place_detail
set prefix $reports_dir/placed.$mode
puts "place_report: $stage in mode $mode"

# Read the placement with the mode's own constraints
read_libraries
read_db $layout_dir/$stage.odb
read_sdc constraints/$design.$mode.sdc
source $platform/setRC.tcl
set_layers
estimate_parasitics -placement

# Report setup and hold at the slow corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $prefix.hold.rpt
check_setup -verbose > $prefix.check_setup.rpt

# List the worst endpoints, from anywhere and from registers and macros
proc list_paths {out title paths} {
    puts $out $title
    puts $out [format "%9s %6s  %s" slack_ps depth "start -> end"]
    foreach path $paths {
        set points [$path points]
        set depth 0
        foreach point $points {
            set pin [$point pin]
            if {![$pin is_top_level_port] && [sta::Pin_is_driver $pin]} { incr depth }
        }
        puts $out [format "%9.1f %6d  %s -> %s" [expr {[$path slack] * 1e12}] $depth \
            [get_full_name [[lindex $points 0] pin]] [get_full_name [$path pin]]]
    }
    puts $out ""
}
set out [open $prefix.worst.rpt w]
list_paths $out "all paths" \
    [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
list_paths $out "from registers and macros" \
    [find_timing_paths -path_delay max -from [all_registers -clock_pins] -group_path_count 30 \
        -endpoint_path_count 1 -sort_by_slack]
close $out

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
set out [open $prefix.summary.rpt w]
puts $out [format "mode %s" $mode]
puts $out [format "wns_ps %.1f" [expr {$wns * 1e12}]]
puts $out [format "tns_ps %.1f" [expr {$tns * 1e12}]]
puts $out [format "whs_ps %.1f" [expr {$whs * 1e12}]]
close $out
puts [format "place_report: %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps" \
    $mode [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$whs * 1e12}]]
