# tagus_prm clock tree and timing repair

source flow/common.tcl
source flow/corners.tcl
load_corners place_detail $repair_corners 0
estimate_parasitics -placement

proc ram_instances {} {
    set found {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $::ram_master} { lappend found $inst }
    }
    return $found
}

# The input that the tree drives for a macro: its clock gate's, else its own
proc ram_clock_input {inst} {
    set gate [macro_clock_gate $inst]
    if {$gate eq "NULL"} { return [$inst findITerm $::macro_clock_pin] }
    return [$gate findITerm CLK]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean of the early and late rising arrival at a pin, in ps
proc middle_arrival {pin corner} {
    set times [rise_arrival $pin $corner]
    if {$times eq ""} { return {} }
    return [mean $times]
}

# Take the descriptor macros off the clock
# The tree builder would put them on one macro tree with the partitions,
# which are clocked about 200 ps ahead of the flops.
foreach inst [ram_instances] {
    [ram_clock_input $inst] disconnect
}
puts "cts: [llength [ram_instances]] descriptor macros off the clock"

# Build the trees for flops and partitions
# The partitions' views carry their inside clock delay, which the builder
# balances against the top's flops.
clock_tree_synthesis -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size
set ::clock_tree_built 1
clock_wires
estimate_parasitics -placement

# Clock pins of the standard-cell flops of a clock that exchange data with
# the flops of another
proc partner_flops {clock other} {
    set found {}
    foreach pin [all_registers -clock $other -clock_pins] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        foreach end [get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -endpoints_only -flat] {
            set clock_pin [get_pins -quiet [get_full_name [$end instance]]/CLK]
            if {$clock_pin ne "" && [clock_name $clock_pin] eq $clock} { dict set found [get_full_name $clock_pin] 1 }
        }
        foreach start [get_fanin -to [get_pins -quiet $name/D] -startpoints_only -flat] {
            if {[flop_clock_pin $start] && [clock_name $start] eq $clock} { dict set found [get_full_name $start] 1 }
        }
    }
    return [dict keys $found]
}

proc clock_name {pin} {
    return [get_name [lindex [get_property $pin clocks] 0]]
}

# A register clock pin of a standard cell, not of a macro or partition
proc flop_clock_pin {pin} {
    if {![get_property $pin is_register_clock]} { return 0 }
    return [expr {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}]
}

proc mean_arrival {pins corner} {
    return [mean [lmap pin $pins { middle_arrival [get_pins $pin] $corner }]]
}

# Delay the control clock to the core flops it exchanges data with
# Its own tree is far shorter than the core tree behind the partitions, so
# buffers go between the port and the tree's root, one at a time, until the
# gap, averaged over the corners, comes down to the aim.
set control_flops [lmap pin [all_registers -clock ctl_clk -clock_pins] { get_full_name $pin }]
set core_partners [partner_flops clk ctl_clk]
set tail [[[block] findBTerm ctl_clk] getNet]
set root_box [[[lindex [$tail getITerms] 0] getInst] getBBox]
set delay_master [[ord::get_db] findMaster $control_delay_buffer]
set added 0
while {1} {
    set gaps [lmap corner $repair_corners { expr {[mean_arrival $core_partners $corner] - [mean_arrival $control_flops $corner]} }]
    if {[mean $gaps] < $control_delay_aim + $control_delay_step / 2.0 || $added >= $control_delay_max} break

    # Keep the port on its own net and move the loads behind the new buffer
    set head [odb::dbNet_create [block] ctl_clk_delay_$added]
    $head setSigType CLOCK
    set loads {}
    foreach iterm [$tail getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    set buffer [odb::dbInst_create [block] $delay_master ctl_clk_delay_buf_$added]
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $head
    foreach load $loads {
        $load disconnect
        $load connect $head
    }
    $buffer setLocation [$root_box xMin] [$root_box yMin]
    $buffer setPlacementStatus PLACED
    set tail $head
    incr added
    estimate_parasitics -placement
}
foreach corner $repair_corners {
    puts [format "cts: ctl_clk behind %d delay buffers, %.1f ps before %d core partners at %s" $added \
        [expr {[mean_arrival $core_partners $corner] - [mean_arrival $control_flops $corner]}] \
        [llength $core_partners] $corner]
}

# Flops that launch into a macro's inputs
proc ram_drivers {inst} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_name $pin] eq $::macro_clock_pin} continue
        lappend pins $pin
    }
    set found {}
    foreach pin [get_fanin -to $pins -startpoints_only -flat] {
        if {[flop_clock_pin $pin]} { dict set found [get_full_name $pin] 1 }
    }
    return [dict keys $found]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ungated core tree nets whose driver's output arrives inside a window at
# the slow corner, nearest a point first
proc tree_nets_near {x y early late count} {
    set found {}
    foreach inst [[block] getInsts] {
        set output [$inst findITerm Y]
        if {![string match clkbuf_* [$inst getName]] || $output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || ![string match clknet_*_clk [$net getName]]} continue
        set arrival [middle_arrival [get_pins [$inst getName]/Y] slow]
        if {$arrival eq "" || $arrival < $early || $arrival > $late} continue
        lassign [box_centre [$inst getBBox]] cx cy
        lappend found [list [expr {abs($cx - $x) + abs($cy - $y)}] [$net getName] $cx $cy]
    }
    return [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]]
}

proc place_near {inst x y} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}

proc ram_lead {name drivers corner} {
    return [expr {[mean_arrival $drivers $corner] - [middle_arrival [get_pins $name/$::macro_clock_pin] $corner]}]
}

# Hang each macro on the register tree
# Its clock pin sits at the macro's far corner, well away from the flops,
# so a chain of buffers runs from a tree net to a buffer beside the pin.
# Tree nets that arrive early enough are tried in turn, and the one that
# keeps the macro inside the lead window at both repair corners, or nearest
# to it, is kept.
lassign $ram_clock_lead lead_min lead_max
set lead_aim [expr {($lead_min + $lead_max) / 2.0}]
set ram_buffer_master [[ord::get_db] findMaster $ram_clock_buffer]
set index 0
foreach inst [ram_instances] {
    set name [$inst getName]
    set drivers [ram_drivers $inst]
    if {![llength $drivers]} { error "cts: no flop drives $name" }
    set target [mean_arrival $drivers slow]

    # The last buffer stands outside the macro's halo, level with the pin
    set iterm [$inst findITerm $macro_clock_pin]
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set macro_box [$inst getBBox]
    set beside [dbu [expr {$macro_halo + 1.5}]]
    set end_x [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? \
        [$macro_box xMax] + $beside : [$macro_box xMin] - $beside}]
    set end_y [expr {min($pin_y, [$macro_box yMax] - [dbu 1.0])}]

    # Size the gate for the macro's 25 fF clock pin, which the tree builder
    # would do on a net that it builds, since the gate's clock input is off the tree
    set gate [macro_clock_gate $inst]
    if {$gate ne "NULL"} { $gate swapMaster [[ord::get_db] findMaster $ram_clock_gate] }

    # Chain from the tap buffer to the pin, or to the pin's clock gate, one net a link
    set chain {}
    set net [odb::dbNet_create [block] ram_clock_$index]
    $net setSigType CLOCK
    [ram_clock_input $inst] connect $net
    for {set link 0} {$link <= $ram_clock_repeaters + 1} {incr link} {
        set buffer [odb::dbInst_create [block] $ram_buffer_master ram_clock_buf_${index}_$link]
        [$buffer findITerm Y] connect $net
        set net [odb::dbNet_create [block] ram_clock_${index}_$link]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $net
        lappend chain $buffer
    }
    set input [[lindex $chain end] findITerm A]
    odb::dbNet_destroy $net
    set steps [expr {[llength $chain] - 1}]

    set best {}
    set candidates [tree_nets_near $pin_x $pin_y [expr {$target - $lead_aim - $ram_clock_window}] \
        [expr {$target - $lead_aim}] $ram_clock_tries]
    foreach candidate [concat $candidates [list {}]] {
        if {$candidate eq ""} { set candidate [lindex $best 1] }
        lassign $candidate distance net_name tap_x tap_y
        for {set link 0} {$link <= $steps} {incr link} {
            set share [expr {double($link) / $steps}]
            place_near [lindex $chain $link] [expr {round($end_x + $share * ($tap_x - $end_x))}] \
                [expr {round($end_y + $share * ($tap_y - $end_y))}]
        }
        $input connect [[block] findNet $net_name]
        estimate_parasitics -placement
        if {$candidate eq [lindex $best 1]} break
        set miss 0.0
        foreach corner $repair_corners {
            set lead [ram_lead $name $drivers $corner]
            set miss [expr {$miss + max(0.0, $lead_min - $lead, $lead - $lead_max) + 0.01 * abs($lead - $lead_aim)}]
        }
        $input disconnect
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $candidate] }
    }
    if {$best eq ""} { error "cts: no tree net early enough for $name" }
    puts [format "cts: %s on %s through %d buffers, %s ps ahead of %d driving flops at %.1f ps (%d tried)" \
        $name $net_name [llength $chain] \
        [join [lmap corner $repair_corners { format %.1f [ram_lead $name $drivers $corner] }] /] \
        [llength $drivers] $target [llength $candidates]]
    incr index
}
estimate_parasitics -placement

# Time ports from the tree's mean arrival
read_constraints
clock_wires
estimate_parasitics -placement
report_clock_latency
write_clock_table $reports_dir/cts_tree.clocks.tsv
report_corners cts_tree

# Repair setup, then hold, at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin

# Delay the queue inputs once at each port, ahead of their fanout
# Each header and post data bit fans out to one flop in every queue slot,
# and the slots sit behind clock gates of their own, up to about 35 ps
# later than the mean arrival that the port budgets are timed from. Hold
# repair mended each slot's flop on its own, so one bit took several
# buffers (run tagus_prm-route-1). A chain at the port, sized for the
# latest slot, serves them all. A port gets one only if its setup slack at
# the slow corner keeps the setup margin with the chain's slow delay on
# top; what stays short goes to hold repair.
proc port_slack {port side corner} {
    set paths [find_timing_paths -from $port -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {} }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc chain_at_port {port master count} {
    set bterm [[block] findBTerm [get_full_name $port]]
    set tail [$bterm getNet]
    set loads [$tail getITerms]
    set held [$tail isDoNotTouch]
    $tail setDoNotTouch 0
    set box [$bterm getBBox]
    set x [expr {max([$box xMin], [[[block] getCoreArea] xMin])}]
    set y [$box yMin]
    set previous $tail
    for {set link 0} {$link < $count} {incr link} {
        set index [incr ::port_delay_cells]
        set buffer [odb::dbInst_create [block] $master port_delay_$index]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create [block] port_delay_net_$index]
        [$buffer findITerm Y] connect $previous
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    foreach load $loads {
        $load disconnect
        $load connect $previous
    }
    $tail setDoNotTouch $held
}

# Size each chain from the slack, then top it up where the estimate fell
# short, since each link's delay depends on its load
set port_delay_master [[ord::get_db] findMaster $port_delay_cell]
set port_delay_cells 0
set delayed [dict create]
for {set round 0} {$round < $port_delay_rounds} {incr round} {
    set added 0
    foreach port [get_ports $port_delay_inputs] {
        set hold [port_slack $port min fast]
        set setup [port_slack $port max slow]
        if {$hold eq "" || $setup eq "" || $hold >= $hold_margin} continue
        set count [expr {int(ceil(($hold_margin - $hold) / $port_delay_step_fast))}]
        set room [expr {int(floor(($setup - $setup_margin) / $port_delay_step_slow))}]
        set count [expr {min($count, $room)}]
        if {$count < 1} continue
        chain_at_port $port $port_delay_master $count
        dict set delayed [get_full_name $port] 1
        incr added $count
    }
    estimate_parasitics -placement
    puts "cts: port delay round $round added $added cells"
    if {!$added} break
}
puts "cts: $port_delay_cells port delay cells on [dict size $delayed] input ports"

set before [dict create]
foreach inst [[block] getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set hold_added {}
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} { dict incr hold_added [regsub {\d+$} [$inst getName] {}] }
}
puts "cts: hold repair added $hold_added"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_clock_table $reports_dir/cts.clocks.tsv
report_clock_skew
report_stage cts
report_corners cts
report_design_area
save_stage cts
