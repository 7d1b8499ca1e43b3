# SRAM clock gate report

source flow/common.tcl
source flow/corners.tcl
load_corners final {slow fast}
read_spef $build_dir/parasitics/final.spef

# Clock-gating setup at SS and hold at FF of each SRAM gate's enable
set pins [get_pins -hierarchical *ram_gate.u_cell/ENA]
if {![llength $pins]} { error "gate_report: no SRAM clock gate found" }
set out [open $reports_dir/final.gates.rpt w]
puts $out [join {gate check corner slack_ps} \t]
foreach {side check corner} {max setup slow min hold fast} {
    set worst {}
    foreach pin $pins {
        set paths [find_timing_paths -to $pin -path_delay $side -scene $corner -group_path_count 1]
        if {![llength $paths]} { error "gate_report: [get_full_name $pin] is not timed at $corner" }
        set slack [expr {[[lindex $paths 0] slack] * 1e12}]
        puts $out [join [list [get_full_name [$pin instance]] $check $corner [format %.1f $slack]] \t]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts [format "gate_report: %d gates, worst %s slack %.1f ps at %s" [llength $pins] $check $worst $corner]
}

# Lead of each gated SRAM's clock pin over the flops that drive its inputs
proc middle_arrival {pin corner} {
    set times [rise_arrival $pin $corner]
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

puts $out [join {sram corner lead_ps drivers} \t]
foreach corner {slow fast} {
    set leads {}
    foreach inst [macro_instances] {
        if {[info exists block_masters] && [[$inst getMaster] getName] in $block_masters} continue
        set name [$inst getName]
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set drivers {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $pin is_register_clock]} { lappend drivers [middle_arrival $pin $corner] }
        }
        set mean [expr {[tcl::mathop::+ {*}$drivers] / double([llength $drivers])}]
        set lead [expr {$mean - [middle_arrival [get_pins $name/$macro_clock_pin] $corner]}]
        puts $out [join [list $name $corner [format %.1f $lead] [llength $drivers]] \t]
        lappend leads $lead
    }
    puts [format "gate_report: SRAMs %.1f to %.1f ps ahead of their driving flops at %s" \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $corner]
}

# Paths that the lead serves: read data out of each SRAM at SS, and its
# inputs at SS (setup) and FF (hold)
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} { return {} }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

puts $out [join {sram read_setup_slow_ps input_setup_slow_ps input_hold_fast_ps} \t]
set worst [dict create read {} setup {} hold {}]
foreach inst [macro_instances] {
    if {[info exists block_masters] && [[$inst getMaster] getName] in $block_masters} continue
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set figures [dict create \
        read [worst_slack -from [get_pins $name/$macro_clock_pin] -path_delay max -scene slow] \
        setup [worst_slack -to $inputs -path_delay max -scene slow] \
        hold [worst_slack -to $inputs -path_delay min -scene fast]]
    dict for {key slack} $figures {
        if {$slack eq ""} { error "gate_report: $name has no $key path" }
        if {[dict get $worst $key] eq "" || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    puts $out [join [list $name {*}[lmap key {read setup hold} { format %.1f [dict get $figures $key] }]] \t]
}
puts [format "gate_report: SRAM read data setup %.1f ps at slow, inputs setup %.1f ps at slow and hold %.1f ps at fast (worst)" \
    [dict get $worst read] [dict get $worst setup] [dict get $worst hold]]
close $out
