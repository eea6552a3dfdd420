# Lherzolite-VTL floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the views and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $design_top

# Size the core as a square of whole rows
set rows [expr {int(ceil($core_side / $row_height))}]
set sites [expr {int(round($rows * $row_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Size the die around it: seal ring space, bond pads, pads and the ring channel
set pad_offset [expr {$seal_ring_space + $bondpad_size}]
set margin [expr {$pad_offset + $pad_height + $core_to_pad}]
set die [expr {ceil(max($core_width, $core_height) + 2 * $margin)}]
set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]
puts "floorplan: core $core_width x $core_height um at ($core_x, $core_y), die $die um"
initialize_floorplan -site $site -die_area [list 0 0 $die $die] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Lay tracks on the cells' grid for the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Connect the supplies of pads, cells and macros
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make the pad rows on sites of the pads' own pitch, which the platform's pad view lacks
make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name pad_corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $pad_offset

# Find the pad of a port, or the next supply pad of a kind, preferring those named for the side
proc pad_of {name side} {
    global pad_masters used_pads
    set block [ord::get_db_block]
    if {[dict exists $pad_masters $name]} {
        set master [dict get $pad_masters $name]
        set free {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && ![info exists used_pads([$inst getName])]} {
                lappend free [$inst getName]
            }
        }
        set free [lsort $free]
        set named [lsearch -all -inline -regexp $free "_[string index $side 0]\[0-9\]+_"]
        set pick [lindex [concat $named $free] 0]
    } else {
        set pick ""
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad"} {
                set pick [[$iterm getInst] getName]
            }
        }
    }
    if {$pick eq ""} {
        error "floorplan: no pad left for $name on the $side side"
    }
    set used_pads($pick) 1
    return $pick
}

# Spread the pads of each side evenly along their row, in the order of the pinout. On the
# north side clk_core is centred on the channel at the strip block's west end, so that the
# core clock enters over that channel, and the pads on each side of it are spread evenly.
set db [ord::get_db]
set strip_width [expr {[[$db findMaster $sram_1p] getWidth] / double([$db getDbuPerMicron])}]
set strip_block [expr {2 * $strip_width + $strip_gap}]
set anchor [expr {$core_x + $core_width - $macro_channel - $strip_block - $macro_channel / 2}]
set row_start [expr {$pad_offset + $pad_height}]
set row_end [expr {$die - $pad_offset - $pad_height}]
foreach side {north east south west} row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    set order [set pads_$side]
    set count [llength $order]
    set split [expr {$side eq "north" ? [lsearch -exact $order $clock_pad] : -1}]
    for {set index 0} {$index < $count} {incr index} {
        if {$split < 0} {
            set centre [expr {$row_start + ($index + 0.5) * ($row_end - $row_start) / $count}]
        } elseif {$index <= $split} {
            set centre [expr {$row_start + ($index + 0.5) * ($anchor - $row_start) / ($split + 0.5)}]
        } else {
            set centre [expr {$anchor + ($index - $split) * ($row_end - $anchor) / ($count - $split - 0.5)}]
        }
        place_pad -row $row -location [expr {$centre - $pad_width / 2}] [pad_of [lindex $order $index] $side]
    }
}

# Close the ring with corners and fillers, and join the pads' supply rails
place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment

# Put a bond pad against the outer edge of each pad, over its pad pin
place_bondpad -bond bondpad_70x70 [get_cells -filter "ref_name =~ sg13g2_IOPad*"] -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# Swap every flop for its scan twin now, because a swap once the grid is built crashes
source [file join [file dirname [info script]] scan_swap.tcl]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
