# Stand-alone constraints for the hand-off

source flow/common.tcl
source flow/corners.tcl
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set source_sdc constraints/$design.$mode.sdc
set target $handoff_dir/$design.$mode.sdc
set script flow/handoff_sdc.tcl
puts "handoff_sdc: $source_sdc into $target"

# Read the routed layout at every corner
# The port budgets then take the register nearest the mean clock arrival at
# all three corners at once.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
}
read_physical
read_def $layout_dir/final.def
foreach corner $corners {
    read_spef -corner $corner $handoff_dir/$design.spef
}

# Read the committed constraints behind the built tree
set ::clock_tree_built 1
read_sdc $source_sdc

# Write them back as the timer holds them
set raw $handoff_dir/$design.$mode.raw.sdc
write_sdc -no_timestamp -digits 4 $raw

# Collect the commands, without banners, repeats and library names
# Each corner's copy of a macro library repeats its derates, and the chip's
# own session may name the library differently. A command can run over
# several lines, so repeats are found on whole commands.
set lines {}
set seen {}
set references {}
set command ""
set source [open $raw]
while {[gets $source line] >= 0} {
    if {$command eq "" && ([string match "#*" $line] || [string trim $line] eq "")} continue
    set command [expr {$command eq "" ? $line : "$command\n$line"}]
    if {[string index $line end] eq "\\"} continue
    set line $command
    set command ""
    regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
    lappend lines $line
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $source
if {$command ne ""} {
    error "unfinished command at the end of $raw"
}
file delete $raw

# Count the other modes' budgets from the function mode's mean arrival
# With scan_en held at 1, the timer passes no edge through the clock gates,
# so the gated flops drop out of this mode's mean, which then lies a few ps
# from the mean that sign-off finds with every flop clocked. The tree is the
# same in every mode, so the budgets count from the register clocked here
# that lies nearest the function mode's mean at every corner.
proc rise_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2}]
}
set function_means {}
if {$mode ne "func"} {
    set function_sdc $handoff_dir/$design.func.sdc
    if {![file exists $function_sdc]} {
        error "write $function_sdc before the $mode constraints"
    }
    set clock ""
    set function [open $function_sdc]
    while {[gets $function line] >= 0} {
        if {[regexp {^# Port budgets of (\S+) count} $line -> clock]} continue
        if {$clock ne "" && [regexp {^#\s+(SS|TT|FF)\s+(-?[\d.]+)\s} $line -> code mean]} {
            dict set function_means $clock $code $mean
        }
    }
    close $function
    set replaced {}
    dict for {clock pins} $references {
        if {![dict exists $function_means $clock]} {
            error "$clock has no mean arrival in $function_sdc"
        }
        set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        set best {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            set name [get_full_name $pin]
            set worst 0.0
            foreach corner $corners {
                set at [rise_latency $name $corner]
                if {$at eq ""} {
                    set worst {}
                    break
                }
                set apart [expr {abs($at - $edge - [dict get $function_means $clock [dict get $corner_codes $corner]])}]
                set worst [expr {max($worst, $apart)}]
            }
            if {$worst eq ""} continue
            if {$best eq "" || $worst < [lindex $best 0]} { set best [list $worst $name] }
        }
        if {$best eq ""} {
            error "no register of $clock is clocked in mode $mode"
        }
        set new_pin [lindex $best 1]
        foreach old_pin [dict keys $pins] {
            set lines [lmap line $lines {
                if {[string first "-clock \[get_clocks \{$clock\}\]" $line] >= 0} {
                    string map [list "-reference_pin \[get_pins \{$old_pin\}\]" "-reference_pin \[get_pins \{$new_pin\}\]"] $line
                } else {
                    set line
                }
            }]
        }
        dict set replaced $clock [dict create $new_pin 1]
    }
    set references $replaced
}

# Measure each reference pin against the mean arrival
set notes {}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "$clock has several reference pins: [dict keys $pins]"
    }
    set pin [lindex [dict keys $pins] 0]
    lappend notes "# Port budgets of $clock count from the clock pin $pin,"
    if {[dict size $function_means]} {
        lappend notes "# the register clocked in this mode nearest the function mode's mean arrival at every corner (ps):"
    } else {
        lappend notes "# the register nearest the mean clock arrival at every corner (ps):"
    }
    lappend notes [format "#   %-8s %10s %10s %8s" corner mean pin apart]
    foreach corner $corners {
        set code [dict get $corner_codes $corner]
        set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        if {[dict size $function_means]} {
            set mean [dict get $function_means $clock $code]
        } else {
            set mean [mean_clock_arrival $clock $corner]
        }
        set at [rise_latency $pin $corner]
        if {$at eq ""} {
            error "no rising clock arrival at $pin at $corner"
        }
        set at [expr {$at - $edge}]
        lappend notes [format "#   %-8s %10.1f %10.1f %8.1f" $code $mean $at [expr {$at - $mean}]]
    }
}

# Check the result for calls outside plain SDC
foreach line $lines {
    if {[regexp {^source |/opt/|at_mean_arrival|mean_clock_arrival} $line]} {
        error "not plain SDC: $line"
    }
}

# Write the hand-off file
set out [open $target w]
puts $out "# Generated from $source_sdc by $script; edit the source, not this file"
puts $out "# Design $design, mode $mode, routed layout with propagated clocks"
puts $out "# Times in ps, capacitances in fF"
foreach note $notes {
    puts $out $note
}
puts $out ""
puts $out "set_units -time ps -capacitance fF"
foreach line $lines {
    puts $out $line
}
close $out
puts "handoff_sdc: wrote $target, [llength $lines] constraints, [dict size $references] reference pins"
