# Layout stage helpers

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set layout_dir $build_dir/layout
set reports_dir $build_dir/reports
set sdc_file constraints/$design.func.sdc
file mkdir $layout_dir $reports_dir

source flow/$design/settings.tcl

set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]

# SLVT, cells the router finds crowded, and flops without a scan twin
set dont_use {
    *_ASAP7_75t_SL
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
}

proc cell_libraries {} {
    set libs {}
    foreach vt {RVT LVT} {
        foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
            if {![string match *FAKE* $lib]} { lappend libs $lib }
        }
    }
    return $libs
}

proc read_libraries {} {
    foreach lib [concat [cell_libraries] $::macro_libs] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use $::dont_use

    # Free scan_en during layout, so that repair builds its buffer tree and
    # shift paths are timed. Sign-off holds it in each mode by case analysis.
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk 0 [get_ports scan_en]

    # Behind a long tree, hold from the ideal edge would pad scan_en with
    # hundreds of buffers that no mode needs, so a design can waive it.
    if {[info exists ::scan_enable_hold_free] && $::scan_enable_hold_free} {
        set_false_path -hold -from [get_ports scan_en]
    }
}

proc set_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
}

proc load_stage {stage} {
    puts "load: $stage"
    read_libraries
    read_db $::layout_dir/$stage.odb
    read_constraints
    set_layers
}

proc save_stage {stage} {
    puts "save: $stage"
    write_db $::layout_dir/$stage.odb
    write_def $::layout_dir/$stage.def
    write_verilog $::layout_dir/$stage.v
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Clock gate that drives a macro's clock pin, or NULL
proc macro_clock_gate {inst} {
    set net [[$inst findITerm $::macro_clock_pin] getNet]
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} { return $driver }
    }
    return NULL
}

# Area of placeable cells and of macros, in um2
proc design_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc macro_size {} {
    set master [[ord::get_db] findMaster [lindex $::macro_masters 0]]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc core_box {} {
    set core [[block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# Every partition pin on the south edge, inside the spine
proc constrain_pins {} {
    lassign [core_box] x0 y0 x1 y1
    lassign [macro_size] macro_width macro_height
    set west [expr {$x0 + $macro_width + $::macro_halo}]
    set east [expr {$x1 - $macro_width - $::macro_halo}]
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lappend names [$bterm getName]
    }
    set_io_pin_constraint -pin_names $names -region $::pin_edge:$west-$east
}

proc report_stage {stage} {
    set prefix $::reports_dir/$stage
    puts "report: $stage"
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 > $prefix.hold.rpt
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set out [open $prefix.summary.rpt w]
    lassign [design_areas] cells macros
    lassign [core_box] x0 y0 x1 y1
    set core [expr {($x1 - $x0) * ($y1 - $y0)}]
    set count 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} { incr count }
    }
    puts $out "stage $stage"
    puts $out [format "cells %d" $count]
    puts $out [format "cell_area_um2 %.1f" $cells]
    puts $out [format "macro_area_um2 %.1f" $macros]
    puts $out [format "core_um %.3f x %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cells + $macros) / $core}]]
    puts $out [format "wns_ps %.1f" [expr {$wns * 1e12}]]
    puts $out [format "tns_ps %.1f" [expr {$tns * 1e12}]]
    close $out
    puts [format "report: %s wns %.1f ps, tns %.1f ps" $stage [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
}
