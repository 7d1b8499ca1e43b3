# tagus_prm scan chain stitching

source flow/common.tcl
load_stage place_global

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sorted_by {flops axis} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [centre $inst] $axis] [$inst getName] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]
}

# Order flops in bands along y, snaking across each band
proc snake {flops band north} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        if {!$north} { set row [expr {-$row}] }
        set across [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $across [$inst getName] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }]
}

# Keep the flops of one clock net together along a chain
# Every queue slot has its own clock gate, and the tree gives each gate a
# subtree of its own, up to about 35 ps apart at the fast corner. A link
# between two subtrees then needs a hold buffer, and a chain in location
# order crossed between them at almost every link: about 1,900 of the 2,934
# hold cells of run tagus_prm-route-1 sat on scan links. The flops of each
# clock net stay in location order, and the nets follow one another in the
# mean order of their flops, so only the few links between nets cross.
proc by_clock_net {order} {
    set members [dict create]
    set rank [dict create]
    set position 0
    foreach inst $order {
        set net [[$inst findITerm CLK] getNet]
        set key [expr {$net eq "NULL" ? "" : [$net getName]}]
        dict lappend members $key $inst
        dict set rank $key [expr {[dict exists $rank $key] ? [dict get $rank $key] + $position : $position}]
        incr position
    }
    set keyed {}
    dict for {key insts} $members {
        lappend keyed [list [expr {double([dict get $rank $key]) / [llength $insts]}] $key]
    }
    set result {}
    foreach item [lsort -real -index 0 [lsort -index 1 $keyed]] {
        lappend result {*}[dict get $members [lindex $item 1]]
    }
    return $result
}

# Collect the top's own scan flops
# The partitions' chains already run from scan_in to scan_out through their
# own pins, as the RTL connects them.
set flops {}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set count [llength $flops]
puts "scan_stitch: $count scan flops in the top"

# Split the die into vertical slices, one chain each, of equal length
set by_x [sorted_by $flops 0]
set band [dbu $scan_band]
set start 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [expr {$scan_first_chain + $index}]
    set length [expr {($count - $start) / ($scan_chains - $index)}]
    set members [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length

    # Run north on the slice's west half and back south on its east half
    set half [expr {[llength $members] / 2}]
    set order [by_clock_net [concat \
        [snake [lrange $members 0 [expr {$half - 1}]] $band 1] \
        [snake [lrange $members $half end] $band 0]]]

    # Hang the first flop on scan_in
    set scan_in [[block] findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    # Link each flop to the one before, giving unread outputs a net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set link [odb::dbNet_create [block] "scan_link_[$inst getId]"]
            $qn connect $link
        }
        set previous [$qn getNet]
    }

    # Move scan_out from its tie cell to the last flop
    set scan_out [[block] findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous
    set nets [llength [lsort -unique [lmap inst $order { [[$inst findITerm CLK] getNet] getName }]]]
    puts "scan_stitch: chain $chain, [llength $order] flops on $nets clock nets, scan_in\[$chain\] -> scan_out\[$chain\]"
}

estimate_parasitics -placement
report_stage scan_stitch
save_stage scan_stitch
