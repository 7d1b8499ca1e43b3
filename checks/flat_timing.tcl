# Flat timing across the hierarchy

proc fail {text} {
    puts "flat_timing: ERROR: $text"
    exit 1
}

proc setting {name {default {}}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    fail "$name is not set"
}

proc optional {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    return $path
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

set platform [setting PLATFORM_DIR]
set corner [setting FLAT_CORNER]
set step [setting FLAT_STEP time]
set corner_codes {slow SS typical TT fast FF}
set cell_families {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz}
if {![dict exists $corner_codes $corner]} {
    fail "unknown corner $corner"
}

# Read corner libraries
proc read_corner_libraries {extra} {
    set code [dict get $::corner_codes $::corner]
    foreach vt {RVT LVT} {
        foreach family $::cell_families {
            lassign [split $family _] part stamp
            read_liberty [need_file $::platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${code}_nldm_$stamp]
        }
    }
    foreach lib [concat [setting FLAT_MACRO_LIBS] $extra] {
        read_liberty [need_file $lib]
    }
}

# Estimate placed parasitics
if {$step eq "estimate"} {
    set spef [setting FLAT_SPEF_OUT]
    read_corner_libraries [optional FLAT_VIEW_LIBS]
    read_db [need_file [setting FLAT_ODB]]
    source $platform/setRC.tcl
    file delete -force $spef
    estimate_parasitics -placement -spef_file $spef
    need_file $spef
    puts "flat_timing: estimated $spef from [setting FLAT_ODB] at $corner"
    exit 0
}
if {$step ne "time"} {
    fail "unknown step $step"
}

set mode [setting FLAT_MODE]
set top [setting FLAT_TOP]
set sdc [need_file [setting FLAT_SDC]]
set top_netlist [need_file [setting FLAT_TOP_NETLIST]]
set top_spef [need_file [setting FLAT_TOP_SPEF]]
set part_netlist [need_file [setting FLAT_PART_NETLIST]]
set part_spef [need_file [setting FLAT_PART_SPEF]]
set part_instances [setting FLAT_PART_INSTANCES]
set clock_kind [setting FLAT_CLOCKS propagated]
set report_dir [setting FLAT_REPORT_DIR]
set used_spares [optional FLAT_USED_SPARES]
set prefix $report_dir/$mode.$corner
file mkdir $report_dir
if {$clock_kind ni {propagated ideal}} {
    fail "FLAT_CLOCKS must be propagated or ideal, not $clock_kind"
}

# Limits in ps
set setup_limit [setting FLAT_SETUP_SLACK_PS 0]
set hold_limit [setting FLAT_HOLD_SLACK_PS 0]
set insertion_limits [setting FLAT_INSERTION_PS {clk 595 ctl_clk 714}]
set skew_limit [setting FLAT_SKEW_PS 100]
set port_limit [setting FLAT_PORT_SPREAD_PS 30]

set failures {}
set summary {}
proc record {key value} {
    lappend ::summary [list $key $value]
}
proc judge {item passed text} {
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    puts [format "flat_timing: %-4s %s: %s" $verdict $item $text]
    record "check.$item" "$verdict $text"
    if {!$passed} {
        lappend ::failures $item
    }
}

# Write summary and exit
proc write_summary {verdict} {
    set out [open $::prefix.summary.rpt w]
    puts $out "mode $::mode"
    puts $out "corner $::corner"
    puts $out "clocks $::clock_kind"
    foreach item $::summary {
        puts $out "[lindex $item 0] [lindex $item 1]"
    }
    puts $out "verdict $verdict"
    close $out
    set failed [expr {[llength $::failures] ? " ([join $::failures {, }])" : ""}]
    puts "flat_timing: $::mode $::corner $verdict$failed"
    exit [expr {$verdict eq "FAIL" ? 1 : 0}]
}

# Link both levels
puts "flat_timing: $mode mode at the $corner corner, $clock_kind clocks"
read_corner_libraries {}
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier $top
foreach instance $part_instances {
    if {[get_cells -quiet $instance] eq ""} {
        fail "no instance $instance in $top"
    }
    read_spef -path $instance $part_spef
}
read_spef $top_spef

# Check parasitic annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
        set listing [expr {$partial eq ""}]
        if {$partial ne "" && $count > 0} {
            lappend missing "$count partially annotated drivers"
        }
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
    }
}
judge parasitics [expr {[llength $missing] == 0}] \
    "[llength $missing] loaded drivers without parasitics[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"

# Read the constraints
# The port budgets follow the tree once it is built.
set ::clock_tree_built [expr {$clock_kind eq "propagated"}]
read_sdc $sdc
if {$clock_kind eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Report setup and hold
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $prefix.hold.rpt
set checked [llength [find_timing_paths -path_delay max -group_path_count 1]]
if {$checked == 0} {
    fail "no timed path in $mode mode"
}
set wns [ps [sta::worst_slack_cmd max]]
set tns [ps [sta::total_negative_slack_cmd max]]
set whs [ps [sta::worst_slack_cmd min]]
set ths [ps [sta::total_negative_slack_cmd min]]
record setup_wns_ps $wns
record setup_tns_ps $tns
record hold_wns_ps $whs
record hold_tns_ps $ths
judge setup [expr {$wns >= $setup_limit}] "worst $wns ps, total $tns ps, limit $setup_limit ps"
judge hold [expr {$whs >= $hold_limit}] "worst $whs ps, total $ths ps, limit $hold_limit ps"

# List worst endpoints
foreach side {max min} title {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 4] {
        set line [format "%9.1f ps  %s -> %s" [expr {[$path slack] * 1e12}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts "flat_timing: worst $title $line"
        record "worst.$title" $line
    }
}

# Record the worst slack between each pair of clocks
# A chip team needs these to know how much skew between the two clock pins
# the block takes.
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach from $clock_names {
    foreach to $clock_names {
        if {$from eq $to} continue
        foreach side {max min} title {setup hold} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
            if {![llength $paths]} {
                record "between.$from.$to.$title" "no path"
                continue
            }
            set path [lindex $paths 0]
            set line [format "%.1f ps  %s -> %s" [expr {[$path slack] * 1e12}] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            puts "flat_timing: $from to $to $title $line"
            record "between.$from.$to.$title" $line
        }
    }
}

# Name the level of a pin
proc level_of {name} {
    set head [lindex [split $name /] 0]
    return [expr {$head in $::part_instances ? $head : "top"}]
}

# Skip tree checks for ideal clocks
if {$clock_kind eq "ideal"} {
    puts "flat_timing: SKIP insertion, skew and port registers: ideal clocks"
    record check.clock_tree "SKIP ideal clocks"
    write_summary [expr {[llength $failures] ? "FAIL" : "PARTIAL"}]
}

# Table clock arrivals
set sinks {}
set unclocked {}
set spares_tied {}
set table [open $prefix.clocks.tsv w]
puts $table [join {pin level kind clock early_ps late_ps} \t]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        set owner [lindex [split $name /] end-1]
        if {[string match spare_* $owner] && $owner ni $used_spares} {
            lappend spares_tied $name
        } else {
            lappend unclocked $name
        }
        continue
    }
    set clock [lindex $clocks 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set kind [expr {[get_property [$pin instance] is_memory] ? "macro" : "flop"}]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    set entry [list $name [level_of $name] $kind [get_name $clock] $early $late]
    dict set sinks $name $entry
    puts $table [join [lreplace $entry 4 5 [format %.1f $early] [format %.1f $late]] \t]
}
close $table
judge clocked [expr {[llength $unclocked] == 0}] \
    "[dict size $sinks] flop and macro clock pins clocked, [llength $unclocked] without a clock, [llength $spares_tied] spare flops with tied clocks left out"

# Hold the spare flops that a fix uses as registers like the rest
if {[llength $used_spares]} {
    set lost {}
    foreach spare $used_spares {
        set pins [lsearch -all -inline -glob [dict keys $sinks] $spare/*]
        if {![llength $pins]} {
            lappend lost $spare
            continue
        }
        lassign [dict get $sinks [lindex $pins 0]] name - - domain early late
        set line [format "%s on %s, arrival %.1f to %.1f ps" $name $domain $early $late]
        foreach way {to from} {
            foreach side {max min} title {setup hold} {
                set paths [find_timing_paths -$way [get_cells $spare] -path_delay $side]
                append line [expr {[llength $paths] ? [format ", %s %s %.1f ps" $title $way \
                    [expr {[[lindex $paths 0] slack] * 1e12}]] : ", no $title path $way it"}]
            }
        }
        puts "flat_timing: used spare flop $line"
        record used_spare.$spare $line
    }
    judge used_spares [expr {[llength $lost] == 0}] \
        "[expr {[llength $used_spares] - [llength $lost]}] of [llength $used_spares] used spare flops clocked[expr {[llength $lost] ? ", not $lost" : ""}]"
}

# Check insertion and skew
foreach clock [lsort -unique [lmap entry [dict values $sinks] { lindex $entry 3 }]] {
    set worst {}
    set flop_late {}
    set all_late {}
    set levels {}
    foreach entry [dict values $sinks] {
        lassign $entry name level kind domain early late
        if {$domain ne $clock} continue
        lappend all_late $late
        if {$kind eq "flop"} {
            lappend flop_late [list $late $name]
        }
        if {$worst eq "" || $late > [lindex $worst 0]} {
            set worst [list $late $name]
        }
        set group [expr {$level eq "top" ? "top" : "partitions"}].$kind
        if {![dict exists $levels $group] || $late > [dict get $levels $group]} {
            dict set levels $group $late
        }
    }
    set insertion [format %.1f [lindex $worst 0]]
    record insertion.$clock.ps $insertion
    dict for {group late} $levels {
        record insertion.$clock.$group.ps [format %.1f $late]
    }
    if {[dict exists $insertion_limits $clock]} {
        set limit [dict get $insertion_limits $clock]
        judge insertion.$clock [expr {$insertion <= $limit}] \
            "latest $insertion ps at [lindex $worst 1], limit $limit ps"
    } else {
        puts "flat_timing: note: no insertion limit for $clock, latest $insertion ps"
    }
    set ordered [lsort -real -index 0 $flop_late]
    set skew [format %.1f [expr {[lindex $ordered end 0] - [lindex $ordered 0 0]}]]
    set spread [format %.1f [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]
    record skew.$clock.ps $skew
    record skew_with_macros.$clock.ps $spread
    judge skew.$clock [expr {$skew <= $skew_limit}] \
        "$skew ps over [llength $ordered] flops ([lindex $ordered 0 1] to [lindex $ordered end 1]), $spread ps with macros, limit $skew_limit ps"
}

# Find a register clock pin
proc clock_pin_of {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Collect port registers
# A register inside a partition that meets a top port directly, as the last
# flop of a scan chain does, belongs to that partition's group, not the top's.
proc note_port_register {group clock pin} {
    if {$clock eq "" || $pin eq ""} return
    if {$group eq "top" && [level_of [get_full_name $pin]] ne "top"} return
    dict set ::port_registers $group [get_name $clock] [get_full_name $pin] 1
}
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $path startpoint_clock] eq ""} continue
        note_port_register top [get_property $path endpoint_clock] [get_property $path endpoint_clock_pin]
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        note_port_register top [get_property $path startpoint_clock] [clock_pin_of [$start instance]]
    }
}
foreach instance $part_instances {
    foreach pin [get_pins $instance/*] {
        set inward [expr {[get_property $pin direction] eq "input"}]
        foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            if {$inward} {
                set clock_pin [get_property $path endpoint_clock_pin]
                set clock [get_property $path endpoint_clock]
            } else {
                set start [get_property $path startpoint]
                if {[get_property $start is_port]} continue
                set clock_pin [clock_pin_of [$start instance]]
                set clock [get_property $path startpoint_clock]
            }
            if {$clock_pin ne "" && [level_of [get_full_name $clock_pin]] eq $instance} {
                note_port_register $instance $clock $clock_pin
            }
        }
    }
}

# Check port register spread
dict for {group by_clock} $port_registers {
    dict for {clock pins} $by_clock {
        set middles {}
        foreach name [dict keys $pins] {
            if {![dict exists $sinks $name]} continue
            lassign [dict get $sinks $name] - - - - early late
            lappend middles [list [expr {($early + $late) / 2.0}] $name]
        }
        if {[llength $middles] == 0} continue
        set target [expr {[tcl::mathop::+ {*}[lmap item $middles { lindex $item 0 }]] / [llength $middles]}]
        set worst {0 {}}
        foreach item $middles {
            set off [expr {abs([lindex $item 0] - $target)}]
            if {$off >= [lindex $worst 0]} {
                set worst [list $off [lindex $item 1]]
            }
        }
        set off [format %.1f [lindex $worst 0]]
        record port.$group.$clock.ps "target [format %.1f $target], worst $off, [llength $middles] registers"
        judge port.$group.$clock [expr {$off <= $port_limit}] \
            "[llength $middles] registers within $off ps of [format %.1f $target] ps (worst [lindex $worst 1]), limit $port_limit ps"
    }
}
if {[dict size $port_registers] == 0} {
    fail "no port register found"
}

write_summary [expr {[llength $failures] ? "FAIL" : "PASS"}]
