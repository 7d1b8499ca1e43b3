# Spare cells

source flow/common.tcl
load_stage place_repair

# Legalize and polish first, so that the query reads the cells about where
# detailed placement will leave them
detailed_placement
improve_placement

set row_height_dbu [[lindex [[block] getRows] 0] getSite]
set row_height_dbu [$row_height_dbu getHeight]
set site_width_dbu [[[lindex [[block] getRows] 0] getSite] getWidth]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Group footprint: the cells in two rows of about equal width
set group_masters {}
foreach {name count} $spare_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    for {set i 0} {$i < $count} {incr i} { lappend group_masters $master }
}
set tie_master [[ord::get_db] findMaster $spare_tie]
lappend group_masters $tie_master
set row_widths {0 0}
set group_slots {}
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $group_masters] {
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lappend group_slots [list $master $row [lindex $row_widths $row]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [microns [tcl::mathfunc::max {*}$row_widths]]
set group_height [microns [expr {2 * $row_height_dbu}]]
puts [format "spares: a group is %d cells in %.2f x %.2f um" [llength $group_masters] $group_width $group_height]

# Places where no group may stand: macros with their halo, placement
# blockages (the pin faces too) and the plan's keep-outs. The legalizer
# does not know the keep-outs, so they get the legalization margin.
set blocked {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set pad [expr {$macro_halo + $spare_clearance}]
    lappend blocked [list [expr {[microns [$box xMin]] - $pad}] [expr {[microns [$box yMin]] - $pad}] \
        [expr {[microns [$box xMax]] + $pad}] [expr {[microns [$box yMax]] + $pad}]]
}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - $spare_clearance}] [expr {[microns [$box yMin]] - $spare_clearance}] \
        [expr {[microns [$box xMax]] + $spare_clearance}] [expr {[microns [$box yMax]] + $spare_clearance}]]
}
foreach {x0 y0 x1 y1} $spare_keepouts {
    set pad $spare_legal_margin
    lappend blocked [list [expr {$x0 - $pad}] [expr {$y0 - $pad}] [expr {$x1 + $pad}] [expr {$y1 + $pad}]]
}

# Cell area in bins, so that groups stand where the rows have room
set bin_size 4.0
set bins [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set key [list [expr {int([microns [$box xMin]] / $bin_size)}] [expr {int([microns [$box yMin]] / $bin_size)}]]
    dict incr bins $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc bin_density {x y} {
    set key [list [expr {int($x / $::bin_size)}] [expr {int($y / $::bin_size)}]]
    set used [expr {[dict exists $::bins $key] ? [dict get $::bins $key] : 0}]
    return [expr {[microns [microns $used]] / ($::bin_size * $::bin_size)}]
}

proc group_allowed {x y} {
    set x1 [expr {$x + $::group_width}]
    set y1 [expr {$y + $::group_height}]
    if {[bin_density $x $y] > $::density_limit || [bin_density $x1 $y1] > $::density_limit} { return 0 }
    if {$x < $::core_x0 + $::spare_clearance || $x1 > $::core_x1 - $::spare_clearance} { return 0 }
    if {$y < $::core_y0 + $::spare_clearance || $y1 > $::core_y1 - $::spare_clearance} { return 0 }
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# Nearest free group corner to a point, searched in rings of one micron
proc nearest_allowed {x y reach} {
    for {set ring 0} {$ring <= $reach} {incr ring} {
        set best {}
        set best_distance inf
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
                set px [expr {$x + $dx - $::group_width / 2}]
                set py [expr {$y + $dy - $::group_height / 2}]
                if {[group_allowed $px $py]} {
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {$distance < $best_distance} {
                        set best [list $px $py]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne {}} { return $best }
    }
    return {}
}

# Logic cells, south to north. Buffers, taps and ties are left out: they
# carry wires, and a fix changes gates and flops. SRAM clock gates move
# beside their SRAMs later and are left out too.
set logic {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set wiring 0
    foreach pattern {TAPCELL* BUF* HB* TIE* ICG*} {
        if {[string match $pattern [$master getName]]} { set wiring 1 }
    }
    if {$wiring} continue
    set box [$inst getBBox]
    lappend logic [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
}
set logic [lsort -real -index 1 [lsort -real -index 0 $logic]]
puts "spares: [llength $logic] logic cells"

proc region_of {x y} {
    foreach region $::spare_regions {
        foreach {x0 y0 x1 y1} [set ::spare_region_$region] {
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $region }
        }
    }
    return {}
}

proc group_distance {x y} {
    set nearest inf
    foreach group $::groups {
        lassign $group gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# Take a group's place and its area in the bin
proc add_group {x y} {
    lappend ::groups [list [expr {$x + $::group_width / 2}] [expr {$y + $::group_height / 2}]]
    set key [list [expr {int($x / $::bin_size)}] [expr {int($y / $::bin_size)}]]
    dict incr ::bins $key [dbu [dbu [expr {$::group_width * $::group_height}]]]
}

# Cover every logic cell within the reach, less a margin for legalization.
# A new group stands half the reach north of the first uncovered cell, since
# the cells to its south are covered already. Where the rows are full near
# the cell, denser bins are taken in turn and left to the legalizer.
set cover [expr {$spare_reach - $spare_legal_margin}]
set groups {}
set beyond_cover 0
foreach cell $logic {
    lassign $cell x y
    if {[group_distance $x $y] <= $cover} continue
    set found {}
    foreach density_limit [list $spare_bin_density [expr {($spare_bin_density + 1.0) / 2}] 1.0 100.0] {
        foreach target [list [list $x [expr {$y + $cover / 2}]] [list $x $y]] {
            set spot [nearest_allowed {*}$target [expr {int($cover)}]]
            if {$spot eq {}} continue
            lassign $spot px py
            if {abs($px + $group_width / 2 - $x) + abs($py + $group_height / 2 - $y) <= $cover} {
                set found $spot
                break
            }
        }
        if {$found ne {}} break
    }
    if {$found eq {}} {
        incr beyond_cover
        continue
    }
    add_group {*}$found
}
set density_limit $spare_bin_density
puts "spares: $beyond_cover logic cells have no room for a group within [format %.1f $cover] um, most beside keep-outs"
puts "spares: [llength $groups] groups cover the logic"

# Add groups where a region holds fewer than the plan gives it, each at the
# region's logic cell farthest from any group
foreach region $spare_regions {
    set minimum [set spare_groups_$region]
    while 1 {
        set count 0
        foreach group $groups {
            if {[region_of {*}$group] eq $region} { incr count }
        }
        if {$count >= $minimum} break
        set far {}
        set far_distance -1
        foreach cell $logic {
            lassign $cell x y
            if {[region_of $x $y] ne $region} continue
            set distance [group_distance $x $y]
            if {$distance > $far_distance} {
                set far [list $x $y]
                set far_distance $distance
            }
        }
        if {$far eq {}} { error "spares: region $region holds no logic" }
        set spot [nearest_allowed {*}$far [expr {int(2 * $cover)}]]
        if {$spot eq {} || [region_of {*}$spot] ne $region} {
            error "spares: no room for another group in region $region"
        }
        add_group {*}$spot
    }
}

# Clock net of the nearest flop that no clock gate drives
set flops {}
foreach cell $logic {
    set inst [lindex $cell 2]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
    }
    if {!$gated} { lappend flops [list [lindex $cell 0] [lindex $cell 1] $net] }
}

proc nearest_clock {x y} {
    set best NULL
    set best_distance inf
    foreach flop $::flops {
        lassign $flop fx fy net
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Groups inside a placement region join that region's group, because the
# detailed placer moves every other cell out of it
set fences {}
foreach region [[block] getRegions] {
    foreach group [$region getGroups] {
        foreach box [$region getBoundaries] {
            lappend fences [list $group [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
}

# Create each group: a tie cell on every input, outputs open. With the flop
# clock set to tree, a flop's clock pin joins its neighbours' clock instead.
set numbers [dict create]
set spare_area 0.0
foreach group [lsort -real -index 0 [lsort -real -index 1 $groups]] {
    lassign $group cx cy
    set region [region_of $cx $cy]
    if {$region eq {}} { error [format "spares: group at %.1f %.1f lies in no region" $cx $cy] }
    dict incr numbers $region
    set tag [format "%s%s_%02d" $spare_prefix $region [dict get $numbers $region]]
    set x0 [dbu [expr {$cx - $group_width / 2}]]
    set y0 [dbu [expr {$cy - $group_height / 2}]]
    set y0 [expr {round(double($y0 - [dbu $core_y0]) / $row_height_dbu) * $row_height_dbu + [dbu $core_y0]}]
    set tie [odb::dbInst_create [block] $tie_master ${tag}_tie]
    set tie_net [odb::dbNet_create [block] ${tag}_lo]
    [$tie findITerm L] connect $tie_net
    set kinds [dict create]
    foreach slot $group_slots {
        lassign $slot master row offset
        if {$master eq $tie_master} {
            set inst $tie
        } else {
            set kind [string tolower [lindex [split [$master getName] x] 0]]
            dict incr kinds $kind
            set inst [odb::dbInst_create [block] $master ${tag}_${kind}_[expr {[dict get $kinds $kind] - 1}]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK" && $spare_flop_clock eq "tree"} {
                    $iterm connect [nearest_clock $cx $cy]
                } else {
                    $iterm connect $tie_net
                }
            }
        }
        set x [expr {$x0 + $offset}]
        set x [expr {round(double($x - [dbu $core_x0]) / $site_width_dbu) * $site_width_dbu + [dbu $core_x0]}]
        $inst setLocation $x [expr {$y0 + $row * $row_height_dbu}]
        $inst setPlacementStatus PLACED
        foreach fence $fences {
            lassign $fence group fx0 fy0 fx1 fy1
            if {$cx >= $fx0 && $cx < $fx1 && $cy >= $fy0 && $cy < $fy1} { $group addInst $inst }
        }
        if {[$master findMTerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    $tie_net setDoNotTouch 1
}
global_connect

# Report the groups, their area and the distance from the logic
set out [open $reports_dir/spares.rpt w]
lassign [design_areas] cells macros
set core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $out [format "groups %d" [llength $groups]]
foreach region $spare_regions {
    puts $out [format "groups_%s %d" $region [expr {[dict exists $numbers $region] ? [dict get $numbers $region] : 0}]]
}
puts $out [format "cells_per_group %d" [llength $group_masters]]
puts $out [format "spare_area_um2 %.2f" $spare_area]
puts $out [format "cell_area_without_spares_um2 %.1f" [expr {$cells - $spare_area}]]
puts $out [format "spare_share_pct %.2f" [expr {100.0 * $spare_area / ($cells - $spare_area)}]]
puts $out [format "utilization_without_spares_pct %.2f" [expr {100.0 * ($cells - $spare_area + $macros) / $core}]]
puts $out [format "utilization_with_spares_pct %.2f" [expr {100.0 * ($cells + $macros) / $core}]]
set farthest 0.0
foreach cell $logic {
    set distance [group_distance {*}[lrange $cell 0 1]]
    if {$distance > $farthest} { set farthest $distance }
}
puts $out [format "reach_before_legalization_um %.1f" $farthest]
close $out
puts "spares: [llength $groups] groups, [format %.1f $spare_area] um2, farthest logic cell [format %.1f $farthest] um"

save_stage spares
