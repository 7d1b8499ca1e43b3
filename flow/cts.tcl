# Clock tree and timing repair

source flow/common.tcl
source flow/corners.tcl

# Give the macros' clock pins an inside clock delay in a run-time copy of
# their Liberty, so that the tree builder clocks them that much ahead of the
# flops. The copy serves this stage alone.
proc lead_library {source target lead} {
    set in [open $source]
    set text [read $in]
    close $in
    set start [string first "pin($::macro_clock_pin)" $text]
    if {$start < 0} { error "cts: $source has no pin $::macro_clock_pin" }
    set brace [expr {[string first "\{" $text $start] + 1}]
    set arcs ""
    foreach kind {max min} {
        append arcs "\n        timing() {\n            timing_type : ${kind}_clock_tree_path ;\n"
        append arcs "            timing_sense : positive_unate ;\n"
        foreach edge {cell_rise cell_fall} {
            append arcs "            $edge\(scalar) { values (\"[format %.4f [expr {$lead / 1000.0}]]\") ; }\n"
        }
        append arcs "        }\n"
    }
    file mkdir [file dirname $target]
    set out [open $target w]
    puts -nonewline $out [string range $text 0 [expr {$brace - 1}]]$arcs[string range $text $brace end]
    close $out
}

set lead_libs {}
foreach lib $macro_libs {
    set copy $build_dir/cts/[file tail $lib]
    lead_library $lib $copy $macro_clock_lead
    lappend lead_libs $copy
}
set macro_libs $lead_libs
load_corners place_detail $repair_corners 0
estimate_parasitics -placement

# Build one tree for flops and macros
clock_tree_synthesis -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size
estimate_parasitics -placement

# Time ports from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
clock_wires
estimate_parasitics -placement
report_clock_latency
write_clock_table $reports_dir/cts_tree.clocks.tsv

# Repair setup, then hold, at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [dict create]
foreach inst [[block] getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set added {}
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} { dict incr added [regsub {\d+$} [$inst getName] {}] }
}
puts "cts: hold repair added $added"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_clock_table $reports_dir/cts.clocks.tsv
report_clock_skew
report_stage cts
report_corners cts
report_design_area
save_stage cts
