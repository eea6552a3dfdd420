# Lherzolite-VTL spare cells

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/6_cts.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents: each kind twice, all inputs tied low
# A spare flop has its clock and reset tied low as well, so it holds 0 and needs no tree.
set group_cells {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv sg13g2_inv_2
    mux2 sg13g2_mux2_1
    flop sg13g2_sdfrbpq_1
}
set copies 2
set tie_fanout 8
set spare_pitch 250.0
set reach_limit 200.0
set macro_clearance 10.0

# Collect the macro outlines with their clearance, in microns
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[$box xMin] / double($dbu) - $macro_clearance}] [expr {[$box yMin] / double($dbu) - $macro_clearance}] \
            [expr {[$box xMax] / double($dbu) + $macro_clearance}] [expr {[$box yMax] / double($dbu) + $macro_clearance}]]
    }
}
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Move a point out of any macro to the nearest side that lies in the core
proc free_point {x y} {
    global keepouts core_x0 core_y0 core_x1 core_y1
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set choices {}
        if {$x0 - 30 > $core_x0} { lappend choices [list [expr {$x - $x0}] $x0 $y] }
        if {$x1 + 30 < $core_x1} { lappend choices [list [expr {$x1 - $x}] $x1 $y] }
        if {$y0 - 30 > $core_y0} { lappend choices [list [expr {$y - $y0}] $x $y0] }
        if {$y1 + 30 < $core_y1} { lappend choices [list [expr {$y1 - $y}] $x $y1] }
        lassign [lindex [lsort -real -index 0 $choices] 0] - x y
    }
    list $x $y
}

# Place one group around a point, cells side by side, for the legalizer to settle
proc add_group {name x y} {
    global block db dbu group_cells copies tie_fanout
    set cells {}
    dict for {kind master} $group_cells {
        for {set copy 0} {$copy < $copies} {incr copy} {
            lappend cells "${name}_${kind}_$copy" $master
        }
    }
    set width 0.0
    dict for {cell master} $cells {
        set width [expr {$width + [[$db findMaster $master] getWidth] / double($dbu)}]
    }
    set left [expr {$x - $width / 4}]
    set row 0
    set offset 0.0
    set tied {}
    dict for {cell master} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] $cell]
        set cell_x [expr {$left + $offset}]
        set cell_y [expr {$y + $row * 3.78}]
        $inst setOrient R0
        $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
        if {$offset > $width / 2} {
            set offset 0.0
            incr row
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend tied $iterm
            }
        }
    }
    set ties 0
    for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${name}_tie_$ties"]
        $tie setOrient R0
        $tie setLocation [expr {round(($x + 2.0 * $ties) * $dbu)}] [expr {round(($y - 3.78) * $dbu)}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_low_$ties"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr ties
    }

    # Keep the gates and ties from later repairs, but not the flops
    foreach inst [$block getInsts] {
        if {[string match "${name}_*" [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Find the centre of each group from its placed cells
proc group_centres {} {
    global block dbu
    set sums {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend sums $group [list $x $y]
    }
    set centres {}
    dict for {group points} $sums {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        lappend centres [list $group \
            [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
            [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
    }
    return $centres
}

# Find the core point farthest from every group, on a 10 um grid
proc farthest_point {centres} {
    global core_x0 core_y0 core_x1 core_y1
    set worst {0 0 0}
    for {set x $core_x0} {$x <= $core_x1 + 0.01} {set x [expr {min($x + 10.0, $core_x1 + 0.02)}]} {
        for {set y $core_y0} {$y <= $core_y1 + 0.01} {set y [expr {min($y + 10.0, $core_y1 + 0.02)}]} {
            set nearest 1e30
            foreach centre $centres {
                lassign $centre - cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > [lindex $worst 0]} {
                set worst [list $nearest $x $y]
            }
            if {$y >= $core_y1} break
        }
        if {$x >= $core_x1} break
    }
    return $worst
}

# Lay the groups on a grid of about 250 um, moved out of the macros
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set group_count 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lassign [free_point [expr {$core_x0 + ($column + 0.5) * $pitch_x}] [expr {$core_y0 + ($row + 0.5) * $pitch_y}]] x y
        add_group "spare_$group_count" $x $y
        incr group_count
    }
}
puts "spares: $group_count groups on a $columns x $rows grid of [format %.1f $pitch_x] x [format %.1f $pitch_y] um"

# Settle them into free rows, and add a group where a core point is still out of reach
# A margin of 10 um is kept under the limit for the legalizer's later moves.
global_connect
detailed_placement
for {set round 0} {$round < 8} {incr round} {
    lassign [farthest_point [group_centres]] distance x y
    puts "spares: farthest core point ([format %.1f $x], [format %.1f $y]) lies [format %.1f $distance] um from a group"
    if {$distance <= $reach_limit - 10.0} {
        break
    }
    lassign [free_point $x $y] x y
    add_group "spare_$group_count" $x $y
    incr group_count
    global_connect
    detailed_placement
}
if {$distance > $reach_limit} {
    error "spares: a core point lies [format %.1f $distance] um from every group"
}
check_placement
puts "spares: $group_count groups"

write_db $results/7_spares.odb
write_def $results/7_spares.def
