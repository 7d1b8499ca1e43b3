# tagus_prm floorplan

source flow/common.tcl

# Read the netlist
read_physical
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints

# Find the macros
set db [ord::get_db]
set parts {}
set rams {}
foreach inst [macro_instances] {
    switch [[$inst getMaster] getName] {
        prm_part { lappend parts [$inst getName] }
        fakeram_256x128 { lappend rams [$inst getName] }
    }
}
set parts [lsort -dictionary $parts]
set rams [lsort -dictionary $rams]
if {[llength $parts] != 4 || [llength $rams] != 4} {
    error "floorplan: expected four prm_part and four fakeram_256x128, found $parts $rams"
}

set part_master [$db findMaster prm_part]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set ram_master [$db findMaster fakeram_256x128]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
puts [format "floorplan: prm_part %.3f x %.3f, fakeram_256x128 %.3f x %.3f" \
    $part_width $part_height $ram_width $ram_height]

# Size the die around the partition array
set die_width [expr {$west_strip + 2 * $part_width + $channel + $ram_gap + $ram_width + $result_strip}]
set die_height [expr {2 * $part_height + $channel + 2 * $core_margin + 2 * $macro_halo}]
set die_width [expr {ceil($die_width / $die_x_grid) * $die_x_grid}]
set die_height [expr {ceil($die_height / $die_y_grid) * $die_y_grid}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_layers
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Place the partitions in a 2 x 2 array
# The south row is mirrored so that every partition pin faces the centre
# channel. Blocks 0 and 1 form the north row.
set centre_y [expr {$die_height / 2}]
set west_x $west_strip
set east_x [expr {$west_strip + $part_width + $channel}]
set north_y [expr {$centre_y + $channel / 2}]
set south_y [expr {$centre_y - $channel / 2 - $part_height}]
foreach name $parts x [list $west_x $east_x $west_x $east_x] \
        y [list $north_y $north_y $south_y $south_y] orient {R0 R0 MX MX} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orient]
}

# Place the descriptor macros east of the array
# The column is mirrored so that its pins face the result stage, and it parts
# at the centre channel so that block select sits at the channel mouth.
set ram_x [expr {$east_x + $part_width + $ram_gap}]
set ram_ys [list \
    [expr {$centre_y + $ram_mouth / 2 + $ram_height + $ram_row_gap}] \
    [expr {$centre_y + $ram_mouth / 2}] \
    [expr {$centre_y - $ram_mouth / 2 - $ram_height}] \
    [expr {$centre_y - $ram_mouth / 2 - 2 * $ram_height - $ram_row_gap}]]
foreach name $rams y $ram_ys {
    place_macro -macro_name $name -location [list $ram_x $y] -orientation MY
    puts [format "floorplan: %s at %.3f %.3f MY" $name $ram_x $y]
}

# Fix the macros and keep cells off their edges
set halo [dbu $macro_halo]
foreach inst [macro_instances] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Measure the channels as placed
set north_west [[[block] findInst [lindex $parts 0]] getBBox]
set north_east [[[block] findInst [lindex $parts 1]] getBBox]
set south_west [[[block] findInst [lindex $parts 2]] getBBox]
puts [format "floorplan: centre channel %.3f um, column channel %.3f um" \
    [microns [expr {[$north_west yMin] - [$south_west yMax]}]] \
    [microns [expr {[$north_east xMin] - [$north_west xMax]}]]]

# Insert taps
# The row pieces in the column channel take an endcap tap at each end, so
# they are kept for the buffers of the scan nets that run down the channel.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# Place the pins
# Headers and posts enter on the west edge and results leave on the east
# edge. The core clock and reset enter at the centre channel, the control
# clock and reset beside the AXI pins under the register file, and scan at
# the south mouth of the column channel.
set axi_end [expr {$west_strip + $axi_pin_reach}]
set scan_begin [expr {$west_x + $part_width - $scan_pin_reach}]
set scan_end [expr {$east_x + $scan_pin_reach}]
set clock_begin [expr {$centre_y - $clock_pin_reach}]
set clock_end [expr {$centre_y + $clock_pin_reach}]
set west_begin [expr {$centre_y - $west_pin_reach}]
set west_end [expr {$centre_y + $west_pin_reach}]
set_io_pin_constraint -pin_names [get_ports {hdr_* post_*}] -region left:$west_begin-$west_end
set_io_pin_constraint -pin_names [get_ports res_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {axi_* ctl_clk ctl_rst_n}] -region bottom:$core_margin-$axi_end
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:$scan_begin-$scan_end
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region left:$clock_begin-$clock_end
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $core_margin -min_distance 2 -min_distance_in_tracks

report_stage floorplan
save_stage floorplan
