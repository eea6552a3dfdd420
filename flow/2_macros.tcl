# Lherzolite-VTL macro placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $results/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Find a memory instance by the name of its wrapper
proc memory {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "macros: expected one macro under $name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Place a macro by its lower-left corner in core coordinates, on the manufacturing grid
proc put {name x y orientation} {
    global core_x core_y
    set location [list [expr {round(($core_x + $x) * 200) / 200.0}] [expr {round(($core_y + $y) * 200) / 200.0}]]
    place_macro -macro_name [memory $name] -location $location -orientation $orientation -exact
    puts "macros: $name at $location $orientation"
}

set width_1p [expr {[[$db findMaster $sram_1p] getWidth] / double($dbu)}]
set height_1p [expr {[[$db findMaster $sram_1p] getHeight] / double($dbu)}]

# Strip block against the north edge: covariance banks on top with pins south,
# F*P banks below with pins north, the covariance band between the pairs
set strip_east [expr {$core_width - $macro_channel}]
set strip_west [expr {$strip_east - 2 * $width_1p - $strip_gap}]
set strip_right [expr {$strip_west + $width_1p + $strip_gap}]
set cov_y [expr {$core_height - $height_1p}]
set fp_y [expr {$cov_y - $strip_band - $height_1p}]
put u_mem_cov0 $strip_west $cov_y R0
put u_mem_cov1 $strip_right $cov_y R0
put u_mem_fp0 $strip_west $fp_y MX
put u_mem_fp1 $strip_right $fp_y MX

# Dump buffer on the south edge of the west half, pins north to the lanes
put u_mem_dump $macro_channel 0 MX

# Host-side column in the south-east corner, pins north, pin channels between
set column_x [expr {$core_width - $macro_channel - $width_1p}]
put u_mem_meas $column_x 0 MX
put u_mem_chan $column_x [expr {$height_1p + $pin_channel}] MX
put u_mem_filt $column_x [expr {2 * ($height_1p + $pin_channel)}] MX

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep cells a halo away from the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep logic out of the strips' side channels and their mouths, so that routes can pass
proc keep_open {x1 y1 x2 y2} {
    global core_x core_y core_width core_height
    set x1 [expr {max($x1, 0)}]
    set y1 [expr {max($y1, 0)}]
    set x2 [expr {min($x2, $core_width)}]
    set y2 [expr {min($y2, $core_height)}]
    create_blockage -soft -region [list [expr {$core_x + $x1}] [expr {$core_y + $y1}] [expr {$core_x + $x2}] [expr {$core_y + $y2}]]
}
set mouth $macro_channel
keep_open [expr {$strip_west - $macro_channel}] [expr {$fp_y - $mouth}] $strip_west $core_height
keep_open $strip_east [expr {$fp_y - $mouth}] $core_width $core_height
keep_open [expr {$strip_west + $width_1p}] [expr {$cov_y - $mouth}] $strip_right $core_height
keep_open [expr {$strip_west + $width_1p}] [expr {$fp_y - $mouth}] $strip_right [expr {$fp_y + $height_1p + $mouth}]

write_db $results/2_macros.odb
write_def $results/2_macros.def
