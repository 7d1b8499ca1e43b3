# Scan flop swap

source flow/common.tcl
load_stage pdn

set scan_enable [[[block] findBTerm scan_en] getNet]
set db [ord::get_db]

# Swap each plain flop for the scan flop of its Vt, keeping its name
set swapped 0
set skipped 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} $master -> vt]} continue

    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr skipped
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set flop [odb::dbInst_create [block] $scan_master $name]
    foreach pin {D CLK QN} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $flop }

    # The scan input follows D until the chains are stitched after placement.
    [$flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, $skipped left out"

report_stage scan_swap
save_stage scan_swap
