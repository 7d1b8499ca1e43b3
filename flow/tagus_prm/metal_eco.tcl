# Post pause ECO on the routed release 1.4 top

source flow/common.tcl
source flow/corners.tcl
source flow/tagus_prm/eco_settings.tcl
source $build_dir/eco_taps.tcl
puts "metal_eco: start $eco_start"

# Read the released top at the repair corners
set ::clock_tree_built 1
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $eco_start
read_constraints
clock_wires
set_layers
set_extraction_rules_file $platform/rcx_patterns.rules

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "metal_eco: net $name not found" }
    return $net
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "metal_eco: instance $name not found" }
    return $inst
}

proc spare {group kind} {
    return [find_inst $::spare_prefix${group}_$kind]
}

# Nets whose pins change, for their wires to be routed again
set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# Tie nets and port nets are dont_touch: lift it for one edit only
proc held_edit {net command} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    {*}$command
    if {$held} { $net setDoNotTouch 1 }
}

# Move one pin onto a net, taking it off the net it was on
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        held_edit $old [list $iterm disconnect]
    }
    held_edit $net [list $iterm connect $net]
    touch $net
    puts "metal_eco: [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
    return $net
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    lassign [place_of $a] ax ay
    lassign [place_of $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each new path's slack, and the flop's clock against its partners
proc report_new_paths {file} {
    set out [open $file w]
    set paths [list \
        "write into POST_PAUSE" [list -to [get_pins [$::flop getName]/D]] \
        "POST_PAUSE to post_ready" [list -from [get_pins [$::flop getName]/CLK] -to [get_pins [$::post_ready_reg getName]/D]] \
        "POST_PAUSE read-back" [list -from [get_pins [$::flop getName]/CLK] -to [get_pins [$::rdata_reg getName]/D]] \
        "read select" [list -through [get_nets eco_read_control_n]] \
        "post_ready next state" [list -through [get_nets [$::ready_next_old getName]] -to [get_pins [$::post_ready_reg getName]/D]] \
        "chain out of the flop" [list -from [get_pins [$::flop getName]/CLK] -to [get_pins [$::following getName]/SI]] \
        "chain into the flop" [list -to [get_pins [$::flop getName]/SI]]]
    foreach {label options} $paths {
        foreach scene [sta::scenes] {
            foreach side {max min} {
                set path [lindex [find_timing_paths -path_delay $side -scene [$scene name] {*}$options] 0]
                set slack [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
                puts $out [format "%-26s %-5s %-6s slack %s ps" $label [$scene name] [expr {$side eq "max" ? "setup" : "hold"}] $slack]
            }
        }
    }
    foreach inst [list $::flop $::neighbour $::previous $::following $::rdata_reg [find_inst {u_regfile.w_data_q[1]$_DFFE_PP_}] \
            [find_inst {u_ctl_reset_sync.stage2_q$_DFF_P_}] $::post_ready_reg] {
        foreach scene [sta::scenes] {
            set arrival [rise_arrival [$inst getName]/CLK [$scene name]]
            puts $out [format "clock %-34s %-5s arrival %s ps" [$inst getName] [$scene name] $arrival]
        }
    }
    close $out
}

# Time the start on extracted parasitics, for the record
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set post_ready_reg [find_inst {u_ingress.post_ready_q$_DFF_P_}]
set rdata_reg [find_inst {u_regfile.rdata_q[1]$_DFFE_PP_}]
report_checks -path_delay max -through [$post_ready_reg findITerm D] -format full_clock_expanded > $reports_dir/eco_start.post_ready.rpt
report_checks -path_delay max -through [$rdata_reg findITerm D] -format full_clock_expanded > $reports_dir/eco_start.rdata1.rpt

# Open the routing session before any edit
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental

# Free the used spares from their dont_touch while they are rewired
set flop [spare $eco_write_group $eco_flop]
set used {}
foreach {group kind} [list $eco_write_group nand3_0 $eco_write_group inv_0 $eco_write_group ao22_0 \
        $eco_write_group nor2_0 $eco_write_group aoi21_0 $eco_write_group nor2_1 $eco_write_group $eco_flop \
        $eco_read_group nand3_0 $eco_read_group nor2_0 $eco_read_group nor2_1 $eco_read_group nand2_0 \
        $eco_read_group oai21_0 $eco_post_group nand2_0 $eco_post_group inv_0] {
    set inst [spare $group $kind]
    $inst setDoNotTouch 0
    lappend used $inst
}

# Build the POST_PAUSE register from the write group
# The flop holds POST_PAUSE; its QN gives the inverted value to every load.
set pause_n [new_net eco_pause_n]
set write_n [new_net eco_write_n]
set write [new_net eco_write]
set data1 [new_net eco_data1]
set keep [new_net eco_keep]
set next_n [new_net eco_pause_next_n]
set next [new_net eco_pause_next]

hook [spare $eco_write_group nand3_0] A [find_net $eco_tap(write_go)]
hook [spare $eco_write_group nand3_0] B [find_net $eco_tap(write_control)]
hook [spare $eco_write_group nand3_0] C [find_net $eco_tap(write_strobe0)]
hook [spare $eco_write_group nand3_0] Y $write_n
hook [spare $eco_write_group inv_0] A $write_n
hook [spare $eco_write_group inv_0] Y $write
hook [spare $eco_write_group ao22_0] A1 [find_net $eco_tap(data1_held_enable)]
hook [spare $eco_write_group ao22_0] A2 [find_net $eco_tap(data1_held)]
hook [spare $eco_write_group ao22_0] B1 [find_net $eco_tap(data1_port)]
hook [spare $eco_write_group ao22_0] B2 [find_net $eco_tap(data1_port_enable)]
hook [spare $eco_write_group ao22_0] Y $data1
hook [spare $eco_write_group nor2_0] A $write
hook [spare $eco_write_group nor2_0] B $pause_n
hook [spare $eco_write_group nor2_0] Y $keep
hook [spare $eco_write_group aoi21_0] A1 $write
hook [spare $eco_write_group aoi21_0] A2 $data1
hook [spare $eco_write_group aoi21_0] B $keep
hook [spare $eco_write_group aoi21_0] Y $next_n
hook [spare $eco_write_group nor2_1] A $next_n
hook [spare $eco_write_group nor2_1] B [find_net $eco_tap(control_reset)]
hook [spare $eco_write_group nor2_1] Y $next
hook $flop D $next
hook $flop QN $pause_n

# Clock the flop from the control clock leaf nearest to it
set leaf NULL
set best 1e9
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *ctl_clk* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set sink [$iterm getInst]
        if {[string match $spare_prefix* [$sink getName]]} continue
        set gap [distance $sink $flop]
        if {$gap < $best} {
            set best $gap
            set leaf $net
            set neighbour $sink
        }
    }
}
if {$leaf eq "NULL"} { error "metal_eco: no control clock leaf found" }
puts [format "metal_eco: clock leaf %s, nearest sink %s at %.1f um" [$leaf getName] [$neighbour getName] $best]
hook $flop CLK $leaf

# Stitch the flop into the chain after the nearest chain flop on its leaf
set previous NULL
set best 1e9
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[$sink getName] eq [$flop getName] || [$sink findITerm SI] eq "NULL"} continue
    set gap [distance $sink $flop]
    if {$gap < $best} {
        set best $gap
        set previous $sink
    }
}
if {$previous eq "NULL"} { error "metal_eco: no chain flop on [$leaf getName]" }

# Follow the chain from its QN, through any hold buffers, to the next SI
set chain_net [[$previous findITerm QN] getNet]
set following NULL
for {set step 0} {$step < 4 && $following eq "NULL"} {incr step} {
    set onward NULL
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set following $load
            break
        }
        if {[string match BUF* [[$load getMaster] getName]] || [string match HB* [[$load getMaster] getName]]} {
            set onward [[$load findITerm Y] getNet]
        }
    }
    if {$following eq "NULL"} {
        if {$onward eq "NULL"} { break }
        set chain_net $onward
    }
}
if {$following eq "NULL"} { error "metal_eco: no chain flop follows [$previous getName]" }
puts "metal_eco: chain [$previous getName] -> [$flop getName] -> [$following getName] on [$chain_net getName]"
hook $flop SI $chain_net
hook $following SI $pause_n
hook $flop SE [[$previous findITerm SE] getNet]

# Return POST_PAUSE on the read data, from the read group
# rdata_q[1] took the inverse of its next state through an inverter; the
# new gate takes that inverse and adds the CONTROL read of POST_PAUSE.
set rdata_inverter [[[$rdata_reg findITerm D] getNet] getITerms]
set rdata_next_n NULL
foreach iterm $rdata_inverter {
    if {[$iterm isOutputSignal]} {
        set inverter [$iterm getInst]
        if {![string match INV* [[$inverter getMaster] getName]]} { error "metal_eco: rdata_q\[1\] is not driven by an inverter" }
        set rdata_next_n [[$inverter findITerm A] getNet]
    }
}
if {$rdata_next_n eq "NULL"} { error "metal_eco: rdata_q\[1\] has no driver" }
set read_n [new_net eco_read_n]
set read_high [new_net eco_read_high]
set read_low [new_net eco_read_low]
set read_control_n [new_net eco_read_control_n]
set rdata_next [new_net eco_rdata1_next]

hook [spare $eco_read_group nand3_0] A [find_net $eco_tap(read_valid)]
hook [spare $eco_read_group nand3_0] B [find_net $eco_tap(read_ready)]
hook [spare $eco_read_group nand3_0] C [find_net $eco_tap(read_upper_zero)]
hook [spare $eco_read_group nand3_0] Y $read_n
hook [spare $eco_read_group nor2_0] A $read_n
hook [spare $eco_read_group nor2_0] B [find_net $eco_tap(read_address3_n)]
hook [spare $eco_read_group nor2_0] Y $read_high
hook [spare $eco_read_group nor2_1] A [find_net $eco_tap(read_aligned_n)]
hook [spare $eco_read_group nor2_1] B [find_net $eco_tap(read_address2)]
hook [spare $eco_read_group nor2_1] Y $read_low
hook [spare $eco_read_group nand2_0] A $read_high
hook [spare $eco_read_group nand2_0] B $read_low
hook [spare $eco_read_group nand2_0] Y $read_control_n
hook [spare $eco_read_group oai21_0] A1 $read_control_n
hook [spare $eco_read_group oai21_0] A2 $pause_n
hook [spare $eco_read_group oai21_0] B $rdata_next_n
hook [spare $eco_read_group oai21_0] Y $rdata_next
hook $rdata_reg D $rdata_next

# Hold post_ready low while paused, from the post group
set ready_next_old [[$post_ready_reg findITerm D] getNet]
set ready_n [new_net eco_ready_n]
set ready_next [new_net eco_ready_next]
hook [spare $eco_post_group nand2_0] A $ready_next_old
hook [spare $eco_post_group nand2_0] B $pause_n
hook [spare $eco_post_group nand2_0] Y $ready_n
hook [spare $eco_post_group inv_0] A $ready_n
hook [spare $eco_post_group inv_0] Y $ready_next
hook $post_ready_reg D $ready_next

# Keep the used spares as they are from here on
foreach inst $used {
    $inst setDoNotTouch 1
}

# Record each used spare's distance to the cells it joins
set out [open $reports_dir/eco_spares.rpt w]
foreach inst $used {
    set far 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set far [expr {max($far, [distance $inst [$other getInst]])}]
        }
    }
    lassign [place_of $inst] x y
    puts $out [format "%s %s at (%.2f, %.2f), farthest cell it joins %.1f um" [$inst getName] [[$inst getMaster] getName] $x $y $far]
}
close $out

# Estimate the new paths from placement before routing
estimate_parasitics -placement
report_checks -path_delay max -through $pause_n -format full_clock_expanded -fields {cap slew fanout} -group_path_count 4 > $reports_dir/eco_estimate.setup.rpt
report_checks -path_delay min -through $pause_n -format full_clock_expanded -fields {cap slew fanout} -group_path_count 4 > $reports_dir/eco_estimate.hold.rpt
foreach target [list [$flop findITerm D] [$rdata_reg findITerm D] [$post_ready_reg findITerm D] [$following findITerm SI]] {
    foreach side {max min} {
        report_checks -path_delay $side -to $target -format full_clock_expanded -fields {cap slew fanout} >> $reports_dir/eco_estimate.$side.rpt
    }
}
report_new_paths $reports_dir/eco_estimate.paths.rpt

# Route the changed nets again on the fix layers
foreach net $touched {
    if {[$net getSigType] ne "CLOCK"} {
        set_net_routing -layers $eco_layers [get_nets [$net getName]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal_eco: [llength $touched] nets to route again: [join [lmap net $touched {$net getName}] {, }]"
set out [open $reports_dir/eco_nets.txt w]
puts $out [join [lmap net $touched {$net getName}] "\n"]
close $out
global_route -end_incremental -congestion_report_file $reports_dir/eco.congestion.rpt
detailed_route -output_drc $reports_dir/metal_eco.drc.rpt -droute_time_limit $eco_route_limit -verbose 1
set faults [check_wiring]
puts "metal_eco: $faults wiring faults"

# Final files
global_connect
save_stage final
write_sdc $layout_dir/final.sdc

# Time every corner on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
file mkdir $build_dir/parasitics
write_spef $build_dir/parasitics/final.spef
write_clock_table $reports_dir/final.clocks.tsv
foreach target [list [$flop findITerm D] [$rdata_reg findITerm D] [$post_ready_reg findITerm D] [$following findITerm SI]] {
    foreach side {max min} {
        report_checks -path_delay $side -to $target -format full_clock_expanded -fields {cap slew fanout} >> $reports_dir/eco_routed.$side.rpt
    }
}
report_checks -path_delay max -through $pause_n -format full_clock_expanded -fields {cap slew fanout} -group_path_count 4 > $reports_dir/eco_routed.setup.rpt

report_new_paths $reports_dir/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final.electrical.rpt
report_stage final
report_corners final
