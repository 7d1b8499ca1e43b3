# prm_part floorplan

source flow/common.tcl

# Read the netlist
read_physical
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints

# Size the core from the synthesized area
lassign [design_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# Hold the released die
if {[info exists released_die]} {
    lassign $released_die released_width released_height
    set core_width [expr {$released_width - 2 * $core_margin}]
    set core_height [expr {$released_height - 2 * $core_margin}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]

lassign [macro_size] macro_width macro_height
set macro_rows [llength $plane_rows]
if {$core_height < $macro_rows * ($macro_height + $macro_row_gap) + $south_strip_min} {
    error "floorplan: core height $core_height leaves no room below $macro_rows macro rows"
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# Stack the plane macros from the north edge, pin faces towards the spine
lassign [core_box] core_west core_south core_east core_north
set stack_top [expr {floor($core_north / $macro_y_grid) * $macro_y_grid}]

set placed 0
foreach inst [macro_instances] {
    set name [$inst getName]
    if {![regexp {g_plane\\?\[(\d+)\\?\]} $name -> plane]} {
        error "floorplan: macro $name belongs to no plane"
    }
    set slot -1
    for {set row 0} {$row < $macro_rows} {incr row} {
        set side [lsearch [lindex $plane_rows $row] $plane]
        if {$side >= 0} { set slot $row; break }
    }
    if {$slot < 0} { error "floorplan: plane $plane has no macro row" }

    set y [expr {$stack_top - ($slot + 1) * ($macro_height + $macro_row_gap)}]
    if {$side == 0} {
        set x $core_west
        set orient $macro_column_west
    } else {
        set x [expr {$core_east - $macro_width}]
        set orient $macro_column_east
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: plane %d at %.3f %.3f %s" $plane $x $y $orient]
    incr placed
}
if {$placed != $macro_rows * 2} { error "floorplan: placed $placed macros" }

# Keep cells off the macros' edges
set halo [dbu $macro_halo]
foreach inst [macro_instances] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Leave room for hold buffers in front of each pin face, clear of the endcaps
set tap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set face_near [expr {$macro_halo + 2 * $tap_width}]
set face_far [expr {$macro_halo + $pin_face_depth}]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {[$inst getOrient] eq $macro_column_west} {
        set x0 [expr {[microns [$box xMax]] + $face_near}]
        set x1 [expr {[microns [$box xMax]] + $face_far}]
    } else {
        set x0 [expr {[microns [$box xMin]] - $face_far}]
        set x1 [expr {[microns [$box xMin]] - $face_near}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_face_density
}

# Hold the candidate and result registers at the south end of the spine,
# where the partition pins are
lassign [core_box] core_west core_south core_east core_north
set spine_west [expr {$core_west + $macro_width + $macro_halo + $pin_face_depth}]
set spine_east [expr {$core_east - $macro_width - $macro_halo - $pin_face_depth}]
set region [odb::dbRegion_create [block] candidate]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $spine_west] [dbu $core_south] \
    [dbu $spine_east] [dbu [expr {$core_south + $candidate_depth}]]
set group [odb::dbGroup_create $region candidate]
set members 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    foreach pattern $candidate_registers {
        if {[string match $pattern $name]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
puts "floorplan: $members registers held at the south end"

# Rows, endcaps and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins on the south edge of the spine
constrain_pins
place_pins -hor_layers M4 -ver_layers $pin_layer

# Report
set util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.2f%%, aspect %.3f" $util [expr {$core_height / $core_width}]]
report_stage floorplan
save_stage floorplan
