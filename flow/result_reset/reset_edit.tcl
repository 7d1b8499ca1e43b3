# Result reset ECO: gates, reset branch and placement

source flow/common.tcl
source flow/corners.tcl
source flow/result_reset/settings.tcl
load_corners start $repair_corners
set_extraction_rules_file $platform/rcx_patterns.rules

# Follow a net back through buffers and inverters to the cell that drives it,
# or to the port, and count the inversions on the way
proc source_pin {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            return [list "" $inverted $ports]
        }
        set master [[$driver getInst] getMaster]
        if {![regexp $::eco_repeater_pattern [$master getName]]} { return [list $driver $inverted] }
        if {[string match INV* [$master getName]]} { set inverted [expr {1 - $inverted}] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# Take the fill out, so that its sites can take the new cells, and follow
# the edits in the global router from here on
remove_fillers
global_route -start_incremental
set start_status {}
foreach inst [[block] getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "reset_edit: [dict size $start_status] start cells without fill"

# Find the port registers behind the result data outputs
set registers {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getBTerms]] {
    if {![regexp $eco_output_pattern [$bterm getName]]} continue
    lassign [source_pin [$bterm getNet]] driver inverted
    if {$driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
        error "reset_edit: [$bterm getName] does not come from a scan flop"
    }
    if {([[$driver getMTerm] getName] eq "QN") == !$inverted} {
        error "reset_edit: [$bterm getName] shows its register's value inverted"
    }
    lappend registers [$driver getInst]
}
set registers [lsort -unique $registers]
puts "reset_edit: [llength $registers] port registers"

# Stop where a register's clock passes a gate, whose enable would need the reset
foreach register $registers {
    lassign [source_pin [[$register findITerm CLK] getNet]] driver inverted ports
    if {$driver ne "" || $ports ne "clk"} {
        error "reset_edit: [$register getName] is not clocked from clk through buffers and inverters alone"
    }
}
puts "reset_edit: every port register is clocked from clk through buffers and inverters alone"

# Work out the polarity at the synchronizer's output
set sync_last [[block] findInst $eco_reset_flop]
set sync_first [[block] findInst $eco_reset_first_flop]
lassign [source_pin [[$sync_last findITerm D] getNet]] driver inverted_second
if {$driver eq "" || [$driver getInst] ne $sync_first} { error "reset_edit: the synchronizer's flops are not joined" }
lassign [source_pin [[$sync_first findITerm D] getNet]] driver inverted_first ports
if {$driver ne "" || $ports ne "rst_n"} { error "reset_edit: the synchronizer's first flop is not fed from rst_n" }
set root_polarity [expr {($inverted_first + $inverted_second) % 2 ? "high" : "low"}]
puts "reset_edit: the synchronizer's QN is active $root_polarity"

# Collect every net of the reset tree that carries the active-low reset
set tree {}
set queue [list [list [[$sync_last findITerm QN] getNet] [expr {$root_polarity eq "low" ? 0 : 1}]]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {!$inverted} { lappend tree $net }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp $eco_repeater_pattern [$master getName]]} {
            set flip [expr {[string match INV* [$master getName]] ? 1 - $inverted : $inverted}]
            lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $flip]
        }
    }
}

# Group the registers by halving the longer side until each group fits a leaf buffer
proc split_group {group} {
    if {[llength $group] <= $::eco_leaf_fanout} { return [list $group] }
    set xs [lmap inst $group { lindex [location $inst] 0 }]
    set ys [lmap inst $group { lindex [location $inst] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [location $a] $axis] < [lindex [location $b] $axis] ? -1 :
              [lindex [location $a] $axis] > [lindex [location $b] $axis] ? 1 :
              [string compare [$a getName] [$b getName]]}
    }} $axis] $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}
set groups [split_group $registers]
puts "reset_edit: [llength $groups] leaf groups"

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [location $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc add_cell {master name at} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    lassign $at x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Tap the reset tree net nearest the registers' centre
lassign [centre $registers] centre_x centre_y
set tap ""
set best 1e9
foreach net $tree {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [location [$iterm getInst]] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best} {
            set best $distance
            set tap $net
        }
    }
}
puts [format "reset_edit: tap %s, driver %.1f um from the registers' centre" [$tap getName] $best]

# Add the trunk buffer on the tap and one leaf buffer a group
set touched [list $tap]
set leaf_insts {}
set index 0
foreach group $groups {
    lappend leaf_insts [add_cell $eco_leaf_buffer result_reset_leaf_$index [centre $group]]
    incr index
}
set trunk [add_cell $eco_trunk_buffer result_reset_trunk [centre $leaf_insts]]
[$trunk findITerm A] connect $tap
set trunk_net [odb::dbNet_create [block] result_reset_root]
[$trunk findITerm Y] connect $trunk_net
lappend touched $trunk_net

# Gate each register's data input with the reset
set index 0
set gate_count 0
foreach group $groups leaf $leaf_insts {
    [$leaf findITerm A] connect $trunk_net
    set leaf_net [odb::dbNet_create [block] result_reset_branch_$index]
    [$leaf findITerm Y] connect $leaf_net
    lappend touched $leaf_net
    foreach register $group {
        set data [$register findITerm D]
        set data_net [$data getNet]
        lassign [location $register] x y
        set gate [add_cell $eco_gate result_reset_gate_$gate_count [list $x $y]]
        set gated_net [odb::dbNet_create [block] result_reset_data_$gate_count]
        $data disconnect
        [$gate findITerm A] connect $data_net
        [$gate findITerm B] connect $leaf_net
        [$gate findITerm Y] connect $gated_net
        $data connect $gated_net
        lappend touched $data_net $gated_net
        incr gate_count
    }
    incr index
}
puts "reset_edit: added $gate_count gates, [llength $leaf_insts] leaf buffers and one trunk buffer"
global_connect

# Legalize the new cells with every start cell locked
foreach inst [[block] getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

# Reroute only the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports_dir/reset_edit.congestion.rpt
set out [open $reports_dir/reset_edit.nets.txt w]
foreach net $touched { puts $out [$net getName] }
close $out
puts "reset_edit: [llength $touched] nets to reroute"

# Time the change on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins result_reset_gate_*/B] -format full_clock_expanded \
    > $reports_dir/reset_edit.reset_path.rpt
report_checks -path_delay min -through [get_pins result_reset_gate_*/B] > $reports_dir/reset_edit.reset_hold.rpt
report_stage reset_edit
report_corners reset_edit
save_stage reset_edit
