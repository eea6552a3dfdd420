# Decap fill of the row gaps

# Fill every gap of every row that fits sg13g2_decap_4 with sg13g2_decap_8 and sg13g2_decap_4
# cells, choosing the mix that leaves the fewest sites, which is always under four.
proc insert_decaps {prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set large_master [$db findMaster sg13g2_decap_8]
    set small_master [$db findMaster sg13g2_decap_4]
    set large_sites [expr {[$large_master getWidth] / $site_width}]
    set small_sites [expr {[$small_master getWidth] / $site_width}]

    # Sort every placed cell and hard blockage into the rows that it covers
    set row_ys [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            lappend obstacles [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend obstacles [$blockage getBBox]
        }
    }
    set taken {}
    foreach box $obstacles {
        if {[$box yMax] - [$box yMin] == $row_height} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
            continue
        }
        foreach y $row_ys {
            if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Walk each row from west to east and fill the gaps
    set decap_count 0
    set gap_count 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        set busy {}
        if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
                lassign $span x0 x1
                if {$x1 > [$row_box xMin] && $x0 < [$row_box xMax]} {
                    lappend busy $span
                }
            }
        }
        lappend busy [list [$row_box xMax] [$row_box xMax]]
        set cursor [$row_box xMin]
        foreach span [lsort -integer -index 0 $busy] {
            lassign $span x0 x1
            set sites [expr {($x0 - $cursor) / $site_width}]
            if {$sites >= $small_sites} {
                incr gap_count
                set best {0 0}
                set best_left $sites
                for {set large [expr {$sites / $large_sites}]} {$large >= 0} {incr large -1} {
                    set small [expr {($sites - $large * $large_sites) / $small_sites}]
                    set left [expr {$sites - $large * $large_sites - $small * $small_sites}]
                    if {$left < $best_left} {
                        set best [list $large $small]
                        set best_left $left
                    }
                }
                set x $cursor
                foreach count $best master [list $large_master $small_master] {
                    for {set k 0} {$k < $count} {incr k} {
                        set inst [odb::dbInst_create $block $master "${prefix}_$decap_count"]
                        $inst setOrient [$row getOrient]
                        $inst setLocation $x $row_y
                        $inst setPlacementStatus FIRM
                        incr x [$master getWidth]
                        incr decap_count
                    }
                }
            }
            set cursor [expr {max($cursor, $x1)}]
        }
    }
    global_connect
    puts "decap: $decap_count decap cells in $gap_count row gaps"
    return $decap_count
}
