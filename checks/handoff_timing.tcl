# Hand-off kit timing in one corner and mode

proc fail {text} {
    puts "handoff_timing: ERROR: $text"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    return $path
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Refuse anything from the sign-off installation
rename source real_source
proc source {args} {
    if {[string match */opt/signoff* [lindex $args end]]} {
        fail "the constraints source [lindex $args end]"
    }
    uplevel 1 [list real_source {*}$args]
}

set platform [setting HANDOFF_PLATFORM]
set corner [setting HANDOFF_CORNER]
set macro_libs [setting HANDOFF_MACRO_LIBS]
set top [setting HANDOFF_TOP]
set netlist [need_file [setting HANDOFF_NETLIST]]
set sdc [need_file [setting HANDOFF_SDC]]
set spef [need_file [setting HANDOFF_SPEF]]
set work [setting HANDOFF_WORK]
puts "handoff_timing: $top at $corner with [file tail $sdc]"

# Copy a library with its clock gates' clock arcs free of their condition
# OpenSTA passes no rising edge through an ICG cell whose ENA or SE is held
# at 1, which would leave every gated register untimed in shift mode.
proc ungated_copy {lib} {
    set source [open $lib]
    set text [read $source]
    close $source
    set pattern {(timing_type : combinational\w*;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    set count [regsub -all $pattern $text {\1} text]
    if {$count == 0} {
        fail "no clock gate arc with an enable condition in $lib"
    }
    set copy $::work/[file tail $lib]
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    puts "handoff_timing: [file tail $lib]: $count clock gate arcs freed"
    return $copy
}

# Read the corner's cells and macro views
source flow/corners.tcl
file mkdir $work
foreach lib [corner_libraries $corner] {
    need_file $lib
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [ungated_copy $lib]
    }
    read_liberty $lib
}

# Link the netlist and read the constraints, then the parasitics
# The SPEF comes after the SDC, so that set_load reaches every net.
read_verilog $netlist
link_design $top
if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc: $message"
}
read_spef $spef

# Time recovery, removal and clock gates too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Check parasitic annotation of loaded nets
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
if {[llength $missing]} {
    fail "[llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 2]"
}

# Report worst setup and hold
if {[llength [find_timing_paths -path_delay max -group_path_count 1]] == 0} {
    fail "no timed path"
}
foreach side {max min} check {setup hold} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack > 1e20} {
        fail "no $check check"
    }
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set ends [expr {$path eq "" ? "-" : "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"}]
    puts "handoff_timing: result $check [ps $slack] $ends"
}
