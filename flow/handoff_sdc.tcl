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

# Measure each reference pin against the mean arrival
proc rise_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin at $corner"
    }
    return [expr {($early + $late) / 2}]
}
set notes {}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "$clock has several reference pins: [dict keys $pins]"
    }
    set pin [lindex [dict keys $pins] 0]
    lappend notes "# Port budgets of $clock count from the clock pin $pin,"
    lappend notes "# the register nearest the mean clock arrival at every corner (ps):"
    lappend notes [format "#   %-8s %10s %10s %8s" corner mean pin apart]
    foreach corner $corners {
        set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        set mean [mean_clock_arrival $clock $corner]
        set at [expr {[rise_latency $pin $corner] - $edge}]
        lappend notes [format "#   %-8s %10.1f %10.1f %8.1f" [dict get $corner_codes $corner] $mean $at [expr {$at - $mean}]]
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
