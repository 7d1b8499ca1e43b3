# Timing corners after placement

set corner_codes {slow SS typical TT fast FF}
set cell_families {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz}

# A design with per-corner macro views names them in macro_corner_libs
proc corner_libraries {corner} {
    set code [dict get $::corner_codes $corner]
    set libs {}
    foreach vt {RVT LVT} {
        foreach family $::cell_families {
            lassign [split $family _] part stamp
            lappend libs $::platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${code}_nldm_$stamp
        }
    }
    set macros $::macro_libs
    if {[info exists ::macro_corner_libs]} { set macros [dict get $::macro_corner_libs $corner] }
    return [concat $libs $macros]
}

# Read a stage with several corners, constraints, wire values and layers
proc load_corners {stage corners {tree_built 1}} {
    puts "load: $stage at [join $corners {, }]"
    set ::clock_tree_built $tree_built
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::layout_dir/$stage.odb
    read_constraints
    clock_wires
    set_layers
}

# Clock wires are estimated on the layer that carries the tree's trunks,
# because the platform's blended value is about three times M5's resistance.
proc clock_wires {} {
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Slack figures of every loaded corner, in ps
proc corner_slacks {} {
    set found {}
    foreach corner [sta::scenes] {
        set name [$corner name]
        foreach side {max min} {
            dict set found $name $side [expr {[sta::worst_slack_corner $corner $side] * 1e12}]
        }
    }
    return $found
}

# Early and late clock arrival of a rising edge at a pin, in ps
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

# Register clock pins that ports reach or that drive ports, leaving out scan_en,
# which case analysis holds in both modes at sign-off
proc port_register_pins {} {
    set found {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk scan_en}} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set clock [get_pins -quiet [get_full_name [$pin instance]]/CLK]
            if {$clock ne ""} { dict set found [get_full_name $clock] 1 }
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            dict set found [get_full_name $pin] 1
        }
    }
    return $found
}

proc sink_clock {pin} {
    set clocks [get_property $pin clocks]
    return [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "-"}]
}

# Write every clock sink's arrival at each corner: register flops, the clock
# gate and the macros. Hardened blocks named in block_masters are listed as
# blocks, whose own flops come later by their inside clock delay.
proc write_clock_table {file} {
    set ports [port_register_pins]
    set out [open $file w]
    puts $out [join {corner pin kind port early_ps late_ps clock} \t]
    set corners [lmap scene [sta::scenes] { $scene name }]
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        set name [get_full_name $pin]
        set master [get_name [$inst liberty_cell]]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        set kind [expr {[string match ICG* $master] ? "gate" : "flop"}]
        set port [dict exists $ports $name]
        set clock [sink_clock $pin]
        foreach corner $corners {
            set times [rise_arrival $pin $corner]
            if {$times eq ""} continue
            puts $out [join [list $corner $name $kind $port {*}$times $clock] \t]
        }
    }
    set blocks [expr {[info exists ::block_masters] ? $::block_masters : {}}]
    foreach inst [macro_instances] {
        set pin [get_pins [$inst getName]/$::macro_clock_pin]
        set kind [expr {[[$inst getMaster] getName] in $blocks ? "block" : "macro"}]
        set clock [sink_clock $pin]
        foreach corner $corners {
            set times [rise_arrival $pin $corner]
            if {$times eq ""} continue
            puts $out [join [list $corner [get_full_name $pin] $kind 0 {*}$times $clock] \t]
        }
    }
    close $out
}

# Worst setup and hold slack and setup TNS of each corner, printed and kept
# beside the stage summary
proc report_corners {stage} {
    set out [open $::reports_dir/$stage.corners.rpt w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
        set line [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $name $setup $tns $hold]
        puts $out $line
        puts "report: $stage $line"
    }
    close $out
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::reports_dir/$stage.hold_paths.rpt
}
